# Shapinsay-FGX placement

source $::env(PROJECT_ROOT)/flow/load.tcl
set reports $::env(REPORTS_DIR)
set failures {}

# Read the grid database and its constraints, keeping every warning of the SDC
load_views
read_db $::env(RESULTS_DIR)/2_pdn.odb
tee -variable sdc_log {read_stage_sdc}
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-0(366|367|368|369|370|371|372|391)|not found} $line]} {
    lappend failures "constraint that matches nothing: $line"
  }
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 1 -right 1

# Global placement, timing and routability driven
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1 -force_center_initial_place
puts "global placement took [expr {[clock seconds] - $start}] s"

# Stitch the scan chains by location
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# Free the test pins meanwhile, because the resizer leaves a net under case analysis unbuffered,
# and scan_en drives every scan flop while scan_mode drives the reset bypasses and the scan gates.
set start [clock seconds]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "design repair took [expr {[clock seconds] - $start}] s"

# Move each macro's tie cells beside the pins they hold
# Global placement left many ties hundreds of microns from their macro pins, and a tie cell's weak
# output then broke the slew limit on the long wire (4.2 ns at the slow corner).
set block [ord::get_db_block]
set moved_ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  set net [[$inst findITerm [expr {[string match *tiehi* $master] ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr moved_ties
      break
    }
  }
}
puts "moved $moved_ties tie cells to their macro pins"

# Legalize, then repair setup as the ORFS placement step does
detailed_placement
optimize_mirroring
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
puts "timing repair took [expr {[clock seconds] - $start}] s"

# Check the placement and the grid, with the new cells on the supplies
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/3_place_check.rpt} message]} {
  lappend failures "illegal placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/place_grid_$net.rpt} message]} {
    lappend failures "supply $net is not in one piece: $message"
  }
}
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} {
  lappend failures "$open supply pins are not on a supply net"
}

# Check that every endpoint is constrained
# Leave out rst_n, which a set_max_delay bounds with no input delay, and the forwarded clock's
# port tx_clk, which is the source of a generated clock and no data endpoint.
set exempt {rst_n tx_clk}
tee -variable setup_log {check_setup -verbose}
set heading ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)} $line -> heading]} continue
  set name [string trim $line]
  if {$name eq "" || $name in $exempt} continue
  lappend failures "check_setup: $heading $name"
}

# Timing at the slow corner in functional mode
proc slack {scene side} {
  return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
}
proc negative_slack {scene} {
  return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]]
}
set timing [open $reports/3_place_timing.rpt w]
puts $timing "Functional mode after placement, 5% derates and the SDC's uncertainty"
foreach scene {slow fast} {
  puts $timing "$scene: setup wns [slack $scene max] ns, tns [negative_slack $scene] ns, hold wns [slack $scene min] ns"
  puts "$scene: setup wns [slack $scene max] ns, tns [negative_slack $scene] ns, hold wns [slack $scene min] ns"
}
close $timing
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 >> $reports/3_place_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $reports/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_timing.rpt
report_design_area

# Keep a failed database under its own name, so that make runs the stage again
if {[llength $failures]} {
  save_stage $::env(RESULTS_DIR)/3_place_failed.odb
  foreach failure $failures { puts "place check failed: $failure" }
  utl::error FLW 30 "place: [llength $failures] checks failed"
}
puts "place checks passed"
save_stage $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
