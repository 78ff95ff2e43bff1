# Shapinsay-FGX wire RC fit

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/load.tcl
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/shapinsay"}]
set design [expr {[info exists ::env(FIT_DESIGN)] ? $::env(FIT_DESIGN) : "$results/final/6_final.odb"}]
set spef [expr {[info exists ::env(FIT_SPEF)] ? $::env(FIT_SPEF) : "$results/final/6_final.spef"}]
set work [expr {[info exists ::env(FIT_WORK)] ? $::env(FIT_WORK) : "$results/wire_rc"}]
set output [expr {[info exists ::env(FIT_OUTPUT)] ? $::env(FIT_OUTPUT) : "$root/flow/wire_rc.tcl"}]
file mkdir $work

# Read the routed design with its clocks
foreach file [list $design $spef] {
  if {![file readable $file]} {
    utl::error FLW 120 "fit_wire_rc: cannot read $file"
  }
}
puts "reading $design"
set ::clock_tree_built 1
load_views
read_db $design
read_sdc $root/flow/shapinsay_func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([$tech getDbUnitsPerMicron])}]

# List the routing and cut layers
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { lappend metals [$layer getName] }
    CUT { lappend cuts [$layer getName] }
  }
}

# Sum each routed net's wire per layer and its vias per cut layer
# The estimator calls a net a clock net when its driver carries a clock, so the same test is used here.
proc cut_layer {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  return [[[$via getBottomLayer] getUpperLayer] getName]
}

set table [open $work/routed_nets.tsv w]
puts $table [join [concat net kind $metals $cuts] \t]
set counted 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set names [list [$driver getName]]
  } else {
    set names [lmap bterm [$net getBTerms] {$bterm getName}]
  }
  set kind signal
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [sta::is_clock $pin]} { set kind clock }
  }
  set length [dict create]
  set vias [dict create]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        dict incr vias [cut_layer $box]
      } else {
        set metal [[$shape cget -layer] getName]
        dict set length $metal [expr {([dict exists $length $metal] ? [dict get $length $metal] : 0) + [$box getLength]}]
      }
    }
  }
  set row [list [$net getName] $kind]
  foreach metal $metals {
    lappend row [format %.3f [expr {([dict exists $length $metal] ? [dict get $length $metal] : 0) / $um}]]
  }
  foreach cut $cuts { lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}] }
  puts $table [join $row \t]
  incr counted
}
close $table
puts "wrote $counted routed nets to $work/routed_nets.tsv"

# Write the placement estimate at one unit per micron
# With the wire at 1 pF and 1 kohm per micron, each net's estimated total reads back as its Steiner length.
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement -spef_file $work/steiner.spef
puts "wrote $work/steiner_slow.spef and $work/steiner_fast.spef"

# Fit the layers and write the wire models
set command [list python3 $root/scripts/fit_wire_rc.py --routed $work/routed_nets.tsv --extracted $spef \
  --steiner $work/steiner_slow.spef --output $output --root $root]
if {[info exists ::env(FIT_BASIS)]} {
  lappend command --wire-basis $::env(FIT_BASIS)
}
if {[info exists ::env(FIT_REPORT)]} {
  lappend command --report $::env(FIT_REPORT)
}
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
  utl::error FLW 121 "fit_wire_rc: the fit failed: $message"
}
