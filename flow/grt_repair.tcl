# Shapinsay-FGX repair after the antenna diodes

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set ::clock_tree_built 1
load_stage $results/5_1_grt_first.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 1 -right 1
set_routing_resources
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 71 "grt_repair: 5_1_grt_first.odb holds no global routes"
}

# Leave the transmit outputs and their delay cells out of repair and these figures
set_false_path -to [get_ports {tx_data[*] tx_frame}]
set tx_delays [get_cells -quiet tx_delay_*]
if {[llength $tx_delays]} {
  set_dont_touch $tx_delays
}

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
proc instance_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# Repair again on the routes that the diodes changed
estimate_parasitics -global_routing
set summary [report_slacks "after antenna repair"]
set before [instance_count]
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
# Repair once more, because the fanout repair can leave its own new buffer over the slew limit
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_2.rpt
puts "second repair took [expr {[clock seconds] - $start}] s and added [expr {[instance_count] - $before}] cells"
lappend summary "cells added by the second repair: [expr {[instance_count] - $before}]"

# Protect the gates of the added cells
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_antennas_2.rpt
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
}
lappend summary "antenna diodes: $diodes"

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
