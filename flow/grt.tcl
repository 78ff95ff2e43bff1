# Shapinsay-FGX global routing

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set ::clock_tree_built 1
load_stage $results/4_cts.odb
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

# Routing layers
# Signals stay on Metal2 to Metal5, and the clock tree on Metal4 and Metal5 (vertical and
# horizontal runs). TopMetal1 and TopMetal2 belong to the grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Keep part of Metal2 and Metal3 for pin access
# The kit's usual 0.65 and 0.5 left overflow in the gcells over the upright macros, where the
# grid's via stacks leave Metal5 little room and nets detour through the narrow channels at
# the macros' ends, so those channels get the horizontal layers whole.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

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

# Repair again on the routes that the diodes changed
# Legalizing the diodes moved cells and their nets were routed again, which took the third and
# fourth passes' setup from -0.14 to -0.88 ns here, so the repair runs once more and the
# antennas of what it adds are repaired after it.
estimate_parasitics -global_routing
set summary [concat $summary [report_slacks "after antenna repair"]]
set before [instance_count]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_2.rpt
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_antennas_2.rpt
lappend summary "cells added by the second repair: [expr {[instance_count] - $before}]"

# Fill the rows
# Use plain fill cells only, because the decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/5_1_grt_check.rpt

# Report congestion and timing
estimate_parasitics -global_routing
set summary [concat $summary [report_slacks "final"]]
set timing [open $reports/5_1_grt_timing.rpt w]
foreach line $summary { puts $timing $line }
close $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 >> $reports/5_1_grt_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $reports/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_1_grt_timing.rpt
report_design_area

save_stage $results/5_1_grt.odb
