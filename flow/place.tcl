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

# Find a spot just outside the macro edge that holds a pin, past the halo
# The cells placed there are held during global placement, whose timing-driven passes keep the
# buffers they add, and are legalized with the rest afterwards.
proc beside_pin {iterm} {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set out [expr {round(($::env(MACRO_HALO) + 2.0) * 1000)}]
  set edges [list \
    west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
    south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
  set nearest ""
  foreach {edge distance} $edges {
    if {$nearest eq "" || $distance < $best} { set nearest $edge; set best $distance }
  }
  switch $nearest {
    west  { set x [expr {[$macro xMin] - $out}] }
    east  { set x [expr {[$macro xMax] + $out}] }
    south { set y [expr {[$macro yMin] - $out}] }
    north { set y [expr {[$macro yMax] + $out}] }
  }
  return [list $x $y]
}

# Give every macro its own buffers on each BIST control net
# One BIST register drives the same pin of all eight macros across the die, and the macro pins
# allow 0.595 ns of slew at the slow corner. A buffer beside each run of up to eight neighbouring
# pins of one macro (the fanout limit) takes that share, and the resizer repairs the net from the
# register to the buffers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set bist_buffers 0
set pinned {}
foreach inst [$block getInsts] {
  if {![string match u_core.u_bist.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [set net [$q getNet]] eq "NULL"} continue
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![[$load getMaster] isBlock]} continue
    dict lappend groups [$load getName] $iterm
  }
  if {[dict size $groups] < 2} continue
  set chunks {}
  dict for {macro pins} $groups {
    set along [lmap pin $pins {
      set box [$pin getBBox]
      list $pin [expr {[$box xMin] + [$box yMin]}]
    }]
    set pins [lmap item [lsort -integer -index 1 $along] {lindex $item 0}]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      lappend chunks [lrange $pins $first [expr {$first + 7}]]
    }
  }
  foreach pins $chunks {
    set name "bist_buffer_$bist_buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[beside_pin [lindex $pins [expr {[llength $pins] / 2}]]]
    $buffer setPlacementStatus FIRM
    lappend pinned $buffer
    incr bist_buffers
  }
}
puts "placed $bist_buffers BIST control buffers at their macros"

# Move each macro read register beside its pin
# The read data pins allow 64 fF and the macro's clock-to-output leaves under a nanosecond for the
# wire, so each data bit's one register, which the datapath and the BIST share, sits at its pin.
set moved_reads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1} {
      utl::error FLW 32 "place: [$inst getName]/[[$iterm getMTerm] getName] has [llength $loads] loads, not one register"
    }
    set register [[lindex $loads 0] getInst]
    if {![[$register getMaster] isSequential]} {
      utl::error FLW 33 "place: [$inst getName]/[[$iterm getMTerm] getName] drives [$register getName], which is no register"
    }
    $register setLocation {*}[beside_pin $iterm]
    $register setPlacementStatus FIRM
    lappend pinned $register
    incr moved_reads
  }
}
puts "moved $moved_reads macro read registers to their pins"

# Global placement, timing and routability driven
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1 -force_center_initial_place
puts "global placement took [expr {[clock seconds] - $start}] s"

foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# Stitch the scan chains by location
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# Move each scan output mux and its gate beside the tx_data pad that they drive
# In shift mode the gate drives the pad's net, which the functional repair sees as a constant.
set core [$block getCoreArea]
set inset [expr {round(5.0 * 1000)}]
set moved_muxes 0
for {set number 0} {$number < 16} {incr number} {
  set pad_pin [pad_iterm tx_data_$number c2p]
  set mux [$block findInst "u_core.u_scan_out.g_bit\\\[$number\\\].u_mux"]
  set gate [$block findInst scan_out_gate_$number]
  if {$mux eq "NULL" || $gate eq "NULL"} {
    utl::error FLW 31 "place: tx_data\[$number\] has no scan output mux and gate"
  }
  set box [$pad_pin getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $mux setLocation $x $y
  $gate setLocation $x $y
  [[driver_of [$pad_pin getNet]] getInst] setLocation $x $y
  incr moved_muxes
}
puts "moved $moved_muxes scan output muxes to their pads"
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


# Buffer the macro input pins whose driver lies far away
# The macro inputs allow 0.595 ns of slew at the slow corner, and the extraction of the first
# layout of this flow found pins 300 to 500 um from their drivers that global routing had seen
# under the limit. Each macro's pins on such a net get a buffer beside them, up to eight a buffer.
set far [expr {round(100.0 * 1000)}]
set pin_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} continue
  set driver ""
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]
              && ![string match *CLK* [[$iterm getMTerm] getName]]} {
      dict lappend groups [[$iterm getInst] getName] $iterm
    }
  }
  if {$driver eq "" || ![dict size $groups] || [[[$driver getInst] getMaster] isBlock]} continue
  set source [$driver getBBox]
  dict for {macro pins} $groups {
    set near 0
    foreach pin $pins {
      set box [$pin getBBox]
      if {abs([$box xMin] - [$source xMin]) + abs([$box yMin] - [$source yMin]) <= $far} { set near 1 }
    }
    if {$near} continue
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set chunk [lrange $pins $first [expr {$first + 7}]]
      set name "pin_buffer_$pin_buffers"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach pin $chunk {
        $pin disconnect
        $pin connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation {*}[beside_pin [lindex $chunk [expr {[llength $chunk] / 2}]]]
      $buffer setPlacementStatus PLACED
      incr pin_buffers
    }
  }
}
puts "placed $pin_buffers buffers beside far macro input pins"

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
