# Shapinsay-FGX clock latency and skew

source $::env(PROJECT_ROOT)/flow/load.tcl
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read one corner alone
# With both corners in one session, the forwarded clock tx_clk takes its latency from both, so
# its output checks are judged here, one corner a session, as sign-off does.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_stage_sdc

# Extract the routed design, estimate the others
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Read the extraction back, since the timer sees it only through a SPEF
  extract_corners $reports/clock_$stage [list $corner]
} else {
  estimate_parasitics -placement
}

# Sum up the arrivals at a list of clock pins
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} { lappend values $value }
  }
  if {![llength $values]} { return {} }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

set report [open $reports/clock_${stage}_$corner.rpt w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}
say "Clock arrivals at $corner after $stage, [expr {$routed ? {extracted} : {estimated}}] parasitics, ns from the clock's pad"
say [format "%-10s %-10s %6s %7s %7s %7s %7s" clock sinks count min max mean skew]

# Report each clock's registers and macro pins
set failures {}
foreach clock {core_clk line_clk spi_clk} {
  set register_pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]] && ![string match *BIST* [[$iterm getMTerm] getName]]} {
        lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set groups [list registers $register_pins]
  if {$clock eq "core_clk"} { lappend groups macros $macro_pins all [concat $register_pins $macro_pins] }
  foreach {label pins} $groups {
    set figures [arrivals $pins]
    if {![llength $figures]} continue
    lassign $figures count low high mean
    say [format "%-10s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $clock $label $count $low $high $mean [expr {$high - $low}]]
  }
}

# Check the core clock against its budget
set figures [arrivals [concat [all_registers -clock [get_clocks core_clk] -clock_pins] $macro_pins]]
lassign $figures count low high mean
set insertion_limit 3.5
set skew_limit 0.7
if {$high > $insertion_limit} { lappend failures [format "core_clk insertion %.3f ns over %.1f ns" $high $insertion_limit] }
if {$high - $low > $skew_limit} { lappend failures [format "core_clk skew %.3f ns over %.1f ns" [expr {$high - $low}] $skew_limit] }

# Report the transmit outputs against the forwarded clock
set tx_outputs [get_ports {tx_data[*] tx_frame}]
foreach side {max min} {
  set worst Inf
  foreach port $tx_outputs {
    set value [get_property $port slack_$side]
    if {$value ne "" && $value < $worst} { set worst $value }
  }
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  say [format "tx outputs against tx_clk, %s: worst slack %.3f ns" $label $worst]
  if {$worst < 0} { lappend failures [format "tx outputs miss %s by %.3f ns" $label [expr {-$worst}]] }
}
say [format "whole design at %s: setup wns %.3f ns, hold wns %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach failure $failures { say "over budget: $failure" }
close $report
report_checks -path_delay min -to $tx_outputs -digits 3 >> $reports/clock_${stage}_$corner.rpt
if {[llength $failures]} {
  utl::error FLW 90 "clock report: [llength $failures] figures over budget at $corner"
}
