# Shapinsay-FGX detailed routing

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set ::clock_tree_built 1
load_stage $results/5_1_grt.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 70 "drt: 5_1_grt.odb holds no global routes"
}

# Route signals on Metal2 to Metal5 and the clock tree on Metal4 and Metal5, as in global routing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Pin the router's threads
# The router's result depends on its thread count, so a run keeps exactly 8 threads whatever the
# machine has.
set threads 8
set_thread_count $threads
puts "detailed routing on $threads threads"

proc route {label} {
  global reports results
  set start [clock seconds]
  detailed_route -output_drc $reports/5_2_route_drc_$label.rpt -output_maze $results/maze.log \
    -drc_report_iter_step 10 -verbose 1
  puts "detailed routing ($label) took [expr {[clock seconds] - $start}] s"
}

proc violation_count {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc antenna_count {} {
  return [check_antennas -report_file $::reports/5_2_route_antennas.rpt]
}

# Route
route first
set violations [violation_count $reports/5_2_route_drc_first.rpt]
set antennas [antenna_count]
puts "after the first route: $violations violations, $antennas nets over the antenna ratio"

# Repair the antennas that are left
# The rows are filled already, so the fill cells come out to make room for the diodes and go
# back in afterwards.
set round 0
while {$antennas > 0 && $round < 4} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  route antenna_$round
  set violations [violation_count $reports/5_2_route_drc_antenna_$round.rpt]
  set antennas [antenna_count]
  puts "after antenna round $round: $violations violations, $antennas nets over the antenna ratio"
}

# Check the result
check_placement -verbose -report_file_name $reports/5_2_route_check.rpt
if {![design_is_routed -verbose]} {
  puts "drt: some nets are not routed"
}
set summary [open $reports/5_2_route.rpt w]
puts $summary "router violations: $violations"
puts $summary "nets over the antenna ratio: $antennas"
puts $summary "antenna rounds after the first route: $round"
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
}
puts $summary "antenna diodes: $diodes"
close $summary
puts "router violations $violations, antenna nets $antennas, diodes $diodes"

save_stage $results/5_2_route.odb
