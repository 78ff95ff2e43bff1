# Shapinsay-FGX BIST clock skew at the memories

set root [file normalize [file join [file dirname [info script]] ..]]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/shapinsay"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$results/final/6_final.odb"}]
set corner [expr {[info exists ::env(BIST_SKEW_CORNER)] ? $::env(BIST_SKEW_CORNER) : ""}]
if {$corner ni {slow fast}} {
  utl::error FLW 140 "bist_clock_skew: BIST_SKEW_CORNER must be slow or fast, not '$corner'"
}

# Read one corner alone
# With both corners loaded, each arrival would be the later of the two.
puts "bist_clock_skew: $design at the $corner corner"
source $root/flow/load.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $design

# Find the corner's SPEF beside the database or one folder up
# The final folder holds only the unscaled SPEF, and the corner copies stay with the stage
# databases. The capacitance unit tells the copies apart, so it is checked.
set base [file rootname [file tail $design]]
set spef ""
foreach folder [list [file dirname $design] [file dirname [file dirname $design]]] {
  if {[file readable $folder/${base}_$corner.spef]} {
    set spef $folder/${base}_$corner.spef
    break
  }
}
if {$spef eq ""} {
  utl::error FLW 141 "bist_clock_skew: no ${base}_$corner.spef beside $design or one folder up"
}
set scale [dict get {slow 1.12 fast 0.88} $corner]
set stream [open $spef]
set unit ""
while {[gets $stream line] >= 0 && $unit eq ""} {
  regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit
}
close $stream
if {$unit ne $scale} {
  utl::error FLW 142 "bist_clock_skew: $spef has a capacitance unit of '$unit' PF, not $scale PF as at $corner"
}
read_spef $spef
puts "read $spef"

# Time the BIST mode with propagated clocks
set ::clock_tree_built 1
read_sdc $root/flow/shapinsay_bist.sdc

# Time the whole design first
# A pin property read before the timing graph exists crashes this OpenSTA (Graph::pinVertices).
puts [format "BIST mode at %s: worst setup %.3f ns, worst hold %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Collect the memories
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_core.*.u_sram [$inst getName]]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort $memories]
puts "[llength $memories] memories found"
if {[llength $memories] < 8} {
  utl::error FLW 143 "bist_clock_skew: [llength $memories] memories found, expected 8"
}

# Take the launch edge of each check
# Setup at slow launches on the late rising arrival, hold at fast on the early one.
if {$corner eq "slow"} {
  set arrival arrival_max_rise
  set check setup
  set slack slack_max
} else {
  set arrival arrival_min_rise
  set check hold
  set slack slack_min
}

# Read both clock pins and the read data slack of every port
set rows {}
set unclocked {}
set untimed {}
foreach name $memories {
  set ports A
  if {[llength [get_pins -quiet $name/B_CLK]]} { lappend ports B }
  foreach port $ports {
    set times {}
    foreach clock_pin [list ${port}_CLK ${port}_BIST_CLK] {
      set pin [get_pins $name/$clock_pin]
      set value [get_property $pin $arrival]
      if {![llength [get_property $pin clocks]] || $value in {"" INF -INF}} {
        lappend unclocked $name/$clock_pin
        set value {}
      }
      lappend times $value
    }
    set worst {}
    foreach pin [get_pins $name/${port}_DOUT*] {
      set value [get_property $pin $slack]
      if {$value ni {"" INF -INF} && ($worst eq "" || $value < $worst)} { set worst $value }
    }
    if {$worst eq ""} { lappend untimed $name/${port}_DOUT }
    lappend rows [list $name $port {*}$times $worst]
  }
}

# Report the arrivals in ns from the core_clk edge
proc figure {value} {
  if {$value eq ""} { return none }
  return [format %.3f $value]
}
puts [format "%-24s %-4s %8s %8s %8s %8s" memory port CLK BIST_CLK diff $check]
foreach row $rows {
  lassign $row name port functional bist worst
  set difference [expr {$functional eq "" || $bist eq "" ? "" : $bist - $functional}]
  puts [format "%-24s %-4s %8s %8s %8s %8s" $name $port [figure $functional] [figure $bist] \
    [figure $difference] [figure $worst]]
}

# Stop on a clock pin that the core clock never reaches, or read data that nothing times
if {[llength $unclocked]} {
  utl::error FLW 144 "bist_clock_skew: no clock arrival at $corner on [join $unclocked {, }]"
}
if {[llength $untimed]} {
  utl::error FLW 145 "bist_clock_skew: no $check check at $corner through [join $untimed {, }]"
}
puts "bist_clock_skew $corner: [llength $rows] ports reported"
