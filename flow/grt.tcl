# Shapinsay-FGX global routing

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set ::clock_tree_built 1
load_stage $results/5_0_clock.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]

# Leave the transmit outputs and their delay cells out of repair and these figures
# With both corners loaded, the forwarded clock's latency mixes them. The clock tree stage sets
# their delay, and the clock report judges them one corner a session.
set tx_outputs [get_ports {tx_data[*] tx_frame}]
set_false_path -to $tx_outputs
set tx_delays [get_cells -quiet tx_delay_*]
if {[llength $tx_delays]} {
  set_dont_touch $tx_delays
}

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

set_routing_resources

proc route_or_stop {label args} {
  global results reports
  if {[catch {global_route {*}$args -congestion_report_file $reports/congestion_$label.rpt -verbose} message]} {
    save_stage $results/5_1_grt_failed.odb
    utl::error FLW 60 "grt: global routing ($label) left overflow: $message"
  }
}

# Route
set start [clock seconds]
pin_access
route_or_stop first -congestion_iterations 50
puts "global routing took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing

proc slack {scene side} {
  return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
}
proc negative_slack {scene side} {
  return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]]
}
proc report_slacks {label} {
  set lines {}
  foreach scene {slow fast} {
    lappend lines "$label $scene: setup wns [slack $scene max] ns, tns [negative_slack $scene max] ns, hold wns [slack $scene min] ns, tns [negative_slack $scene min] ns"
  }
  foreach line $lines { puts $line }
  return $lines
}
set summary [report_slacks "at global route"]

# Repair with the routed wires
# Keep a tenth of each slew and capacitance limit in hand, because detailed routing and the
# macros' tighter input limits at the typical corner come after.
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
# Repair once more, because the fanout repair can leave its own new buffer over the slew limit
repair_design -slew_margin 10 -cap_margin 10
proc instance_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}
set before [instance_count]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
# Keep 0.1 ns of hold margin, because extraction after the first route read 0.11 ns less hold at
# the macro data inputs than global routing did.
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
set added [expr {[instance_count] - $before}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
puts "repair at global route took [expr {[clock seconds] - $start}] s and added $added cells"
set summary [concat $summary [report_slacks "after repair"]]
lappend summary "cells added by repair at global route: $added"

# Protect the gates from long wires
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_antennas.rpt
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
}
puts "antenna repair took [expr {[clock seconds] - $start}] s, $diodes diodes"
lappend summary "antenna diodes: $diodes"

# Save the routed database for the second repair
# Legalizing the diodes moves cells and reroutes their nets, so the repair runs once more, in a
# session of its own (flow/grt_repair.tcl): within this one, a repair after incremental routing
# stops with EST-0104.
estimate_parasitics -global_routing
set summary [concat $summary [report_slacks "after antenna repair"]]
set timing [open $reports/5_1_grt_first.rpt w]
foreach line $summary { puts $timing $line }
close $timing
save_stage $results/5_1_grt_first.odb
