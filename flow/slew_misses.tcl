# Shapinsay-FGX slew misses of the sign-off constraints

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)
set input $::env(ECO_INPUT)

# Read the routed database with the functional constraints alone
# The repair constraints bound every net, and the sign-off constraints only the core clock's data,
# so the misses that sign-off will see are listed here, in a session without the repair bound.
set ::clock_tree_built 1
load_views
read_db $results/$input.odb
read_sdc $::env(PROJECT_ROOT)/flow/shapinsay_func.sdc
foreach scene {slow fast} {
  read_spef -corner $scene $results/${input}_$scene.spef
}

# Write every pin over its limit, the pad pins that face the board aside
set report $results/${input}_slew_misses.rpt
report_check_types -max_slew -violators > $report
set stream [open $report]
set misses {}
set rows 0
foreach line [split [read $stream] \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
  incr rows
  if {![string match u_pads.* $pin]} { lappend misses $pin }
}
close $stream
set out [open $results/${input}_slew_misses.txt w]
puts $out [join $misses \n]
close $out
puts "slew misses of $input: $rows pins over their limit, [llength $misses] of them off the pads"
