# Shapinsay-FGX clock tree sizing on global routes

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set ::clock_tree_built 1
load_stage $results/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]

# Keep one shape for each chip pin
# The floorplan leaves each chip pin with a shape on its bond pad and one on its pad cell's edge,
# and the router takes no pin of two shapes (DRT-0302). The bond pad's shape stays.
set trimmed 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] < 2} continue
  set largest ""
  set largest_area -1
  foreach pin $pins {
    set area 0
    foreach box [$pin getBoxes] { set area [expr {$area + double([$box getDX]) * [$box getDY]}] }
    if {$area > $largest_area} {
      set largest $pin
      set largest_area $area
    }
  }
  foreach pin $pins {
    if {$pin ne $largest} {
      odb::dbBPin_destroy $pin
      incr trimmed
    }
  }
}
puts "removed $trimmed second shapes of chip pins"

# Route
set_routing_resources
pin_access
set start [clock seconds]
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_clock.rpt} message]} {
  utl::error FLW 62 "grt_clock: global routing left overflow: $message"
}
puts "global routing took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing

# Find the clock buffers and the worst slew among their loads
# The tree stage sized the buffers on placement estimates. A few nets that reach far sinks or
# macro clock pins detour round the macros here, and their loads see up to 0.5 ns at the slow
# corner, so the buffers are sized again on these routes.
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set load_slew_bound 0.17
set buffer_slew_bound 0.25
proc clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::clock_sizes [[$inst getMaster] getName]] < 0} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    lappend found $inst
  }
  return $found
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    # Hold the buffers inside the tree to a looser bound, since their input slew costs only delay
    if {[lsearch -exact $::clock_sizes [[[$iterm getInst] getMaster] getName]] >= 0} {
      set slew [expr {$slew * $::load_slew_bound / $::buffer_slew_bound}]
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
proc clock_summary {label} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} { lappend arrivals $value }
  }
  set worst 0.0
  foreach inst [clock_buffers] {
    set worst [expr {max($worst, [worst_load_slew [[$inst findITerm X] getNet]])}]
  }
  set line [format "%s: core_clk register arrivals %.3f to %.3f ns, worst clock load slew %.3f ns" $label \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst]
  puts $line
  return $line
}
set summary [list [clock_summary "on global routes"]]

# Size up every buffer whose loads see more than the bound, a step a round
for {set round 0} {$round < 4} {incr round} {
  set resized {}
  foreach inst [clock_buffers] {
    set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
    if {$size == [llength $clock_sizes] - 1} continue
    set output [[$inst findITerm X] getNet]
    set slew [worst_load_slew $output]
    if {$slew <= $load_slew_bound} continue
    set larger [lindex $clock_sizes [expr {$size + 1}]]
    puts [format "round %d: %s (%s) drives %s with %.3f ns at its loads, sized to %s" $round [$inst getName] \
      [[$inst getMaster] getName] [$output getName] $slew $larger]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    lappend resized $inst
  }
  puts "sizing round $round: [llength $resized] clock buffers sized up"
  lappend summary "sizing round $round: [llength $resized] clock buffers sized up"
  if {![llength $resized]} break
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_clock_$round.rpt
  estimate_parasitics -global_routing
}

# Collect the core clock's sinks with their arrivals, the macros' clock pins included
proc core_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && "core_clk" in [get_full_name [get_property $pin clocks]]} { dict set sinks [get_full_name $pin] $pin }
    }
  }
  set arrivals {}
  dict for {name pin} $sinks {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} { lappend arrivals [list $pin $value] }
  }
  return [lsort -real -index 1 $arrivals]
}
proc pin_arrival {inst name} {
  return [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
}
proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Feed the latest sinks' buffers from higher up the tree
# A buffer whose net detours round a macro to a few far sinks, most often the macros' BIST clock
# pins, clocks them up to 0.4 ns after the rest. Such a buffer takes a new buffer of its own,
# driven from the stage above its driver that brings its sinks nearest to the rest, so that the
# detour is paid for by the stages it skips.
set lift_tolerance 0.05
set lift_buffer sg13g2_buf_8
set lifted 0
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < 3} {incr round} {
  set arrivals [core_sinks]
  set target [lindex $arrivals [expr {int(0.99 * [llength $arrivals])}] 1]
  puts [format "lift round %d: %d sinks, 99th percentile %.3f ns, latest %.3f ns (%s)" $round [llength $arrivals] $target \
    [lindex $arrivals end 1] [get_full_name [lindex $arrivals end 0]]]
  set moved {}
  global_route -start_incremental
  foreach entry [lreverse $arrivals] {
    lassign $entry pin arrival
    if {$arrival <= $target + $lift_tolerance} break
    set sink_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set buffer [net_driver $sink_net]
    if {$buffer eq "NULL" || [lsearch -exact $clock_sizes [[$buffer getMaster] getName]] < 0} {
      puts "  [get_full_name $pin]: driven by [expr {$buffer eq "NULL" ? "nothing" : [$buffer getName]}], not a clock buffer"
      continue
    }
    if {[lsearch -exact $moved $buffer] >= 0} continue
    lappend moved $buffer

    # Walk up from the buffer's driver while the skipped stages bring the sinks nearer the target
    set excess [expr {$arrival - $target}]
    set net [input_net $buffer]
    set gain 0.0
    set best ""
    set best_gain 0.0
    for {set level 0} {$level < 8} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [input_net $driver] eq "NULL"} break
      set gain [expr {$gain + [pin_arrival $driver X] - [pin_arrival $driver A]}]
      set net [input_net $driver]
      if {$gain > $excess + 0.1} break
      set loads 0
      foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
      if {$loads < 8} {
        set best $net
        set best_gain $gain
        set best_driver $driver
      }
    }
    if {$best eq "" || $best_gain < 0.1} {
      puts [format "  %s: no stage above %s to skip (gain %.3f ns)" [get_full_name $pin] [$buffer getName] $best_gain]
      continue
    }

    # Insert the new buffer beside the stage it skips, ahead of the late buffer
    lassign [$best_driver getLocation] x y
    set name clk_lift_$lifted
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $lift_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set iterm [$buffer findITerm A]
    $iterm disconnect
    [$inst findITerm A] connect $best
    [$inst findITerm X] connect $output
    $iterm connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr lifted
    set line [format "lift round %d: %s (%.3f ns, target %.3f ns) behind %s, fed from %s, skipping %.3f ns" $round \
      [get_full_name $pin] $arrival $target $name [$best getName] $best_gain]
    puts $line
    lappend summary $line
  }
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_lift_$round.rpt
  if {![llength $moved]} break
  estimate_parasitics -global_routing
}
lappend summary "late buffers fed from higher up: $lifted"

# Delay the earliest leaves
# The tree stage balanced each tap's latest sink, so the spread inside a tap stays. A leaf buffer
# whose sinks all arrive more than the skew target before the latest takes a small buffer ahead of
# it, a stage a round.
set skew_target 0.40
set delay_buffer sg13g2_buf_2
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [core_sinks]
  set late [lindex $arrivals [expr {int(0.99 * [llength $arrivals])}] 1]
  set floor [expr {$late - $skew_target}]
  set leaves [dict create]
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival >= $floor} break
    set buffer [net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
    if {$buffer eq "NULL" || [lsearch -exact $clock_sizes [[$buffer getMaster] getName]] < 0} continue
    dict set leaves [$buffer getName] $buffer
  }
  set count 0
  global_route -start_incremental
  foreach buffer [dict values $leaves] {
    set latest 0.0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set latest [expr {max($latest, $value)}]
    }
    if {$latest + 0.12 > $late} continue
    lassign [$buffer getLocation] x y
    set name clk_delay_$delayed
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set iterm [$buffer findITerm A]
    set input [$iterm getNet]
    $iterm disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $iterm connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr delayed
    incr count
  }
  set line [format "delay round %d: 99th percentile %.3f ns, floor %.3f ns, %d leaves with early sinks, %d delayed" \
    $round $late $floor [dict size $leaves] $count]
  puts $line
  lappend summary $line
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_delay_$round.rpt
  estimate_parasitics -global_routing
  if {!$count} break
}
lappend summary "early leaves delayed: $delayed"

# List the loads still over the bound
foreach inst [clock_buffers] {
  set output [[$inst findITerm X] getNet]
  set slew [worst_load_slew $output]
  if {$slew > $load_slew_bound} {
    lappend summary [format "left over the bound: %s (%s) on %s, %.3f ns" [$inst getName] [[$inst getMaster] getName] [$output getName] $slew]
  }
}
lappend summary [clock_summary "after sizing"]
check_placement -verbose -report_file_name $reports/5_0_clock_check.rpt
set file [open $reports/5_0_clock.rpt w]
foreach line $summary { puts $file $line }
close $file
foreach line $summary { puts $line }

save_stage $results/5_0_clock.odb
