# Shapinsay-FGX hold repair in the test modes

source $::env(PROJECT_ROOT)/flow/load.tcl
set mode $::env(REPAIR_MODE)
set reports $::env(REPORTS_DIR)

# Read the tree in one test mode
# OpenSTA keeps one set of constraints a session, so each mode is repaired in a session of its own
# and the functional figures are taken again afterwards.
load_views
read_db $::env(REPAIR_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/shapinsay_$mode.sdc
keep_pad_nets
read_sdc $::env(PROJECT_ROOT)/flow/shapinsay_repair.sdc
source $::env(PROJECT_ROOT)/flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

# Leave the transmit outputs to the clock report
set tx_delays [get_cells -quiet tx_delay_*]
if {[llength $tx_delays]} {
  set_dont_touch $tx_delays
}
if {$mode eq "shift"} {
  set_false_path -to [get_ports tx_frame]
} else {
  set_false_path -to [get_ports {tx_data[*] tx_frame}]
}

proc slack {scene side} {
  return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
}
proc report_slacks {label} {
  global mode
  set lines {}
  foreach scene {slow fast} {
    lappend lines "$mode $label $scene: setup wns [slack $scene max] ns, hold wns [slack $scene min] ns"
  }
  foreach line $lines { puts $line }
  return $lines
}
set summary [report_slacks "before repair"]

# Repair setup, then hold
# In shift mode rst_n reaches every register through the reset bypass, so its buffer tree must
# meet the 5 ns bound on asynchronous inputs there too.
set before [llength [[ord::get_db_block] getInsts]]
# Shift mode keeps 0.8 ns of margin on the reset bound, which lost 0.64 ns from placement
# estimates to extraction in the first route.
set margin [expr {$mode eq "shift" ? 0.8 : $::env(SETUP_SLACK_MARGIN)}]
repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
set names [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]]
repair_timing -hold -hold_margin 0.03 -verbose

# Keep this mode's hold cells as they are
# The functional repairs after the tree see a test-mode hold cell only as a slow driver, and one
# of them resized a shift-mode delay cell on a scan input into a buffer, which lost 0.33 ns of
# shift hold at sign-off.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact -sorted $names [$inst getName]] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "$mode: [llength $held] hold cells kept from later repairs"
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
detailed_placement
check_placement -verbose -report_file_name $reports/4_cts_${mode}_check.rpt

# Put the kept hold cells on the supplies too, which global_connect skips on a dont_touch cell
foreach inst $held { $inst setDoNotTouch 0 }
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
estimate_parasitics -placement
set summary [concat $summary [report_slacks "after repair"]]
lappend summary "$mode cells added by repair: $added"

set timing [open $reports/4_cts_$mode.rpt w]
foreach line $summary { puts $timing $line }
close $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $reports/4_cts_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 >> $reports/4_cts_$mode.rpt

save_stage $::env(REPAIR_OUTPUT)
