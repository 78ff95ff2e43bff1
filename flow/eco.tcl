# Shapinsay-FGX repair on the routed database

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read one mode's database and constraints
# The functional pass reads the routed database and the shift pass the functional pass's result,
# each with its own extraction, because OpenSTA keeps one set of constraints a session.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
set ::clock_tree_built 1
load_views
read_db $results/$input.odb

# Hold the routed repair to the flow's slew bound
# Sign-off holds the core clock's data to it, and repair_design reads only the design-wide limit of
# the repair constraints, not the sign-off constraints' limit on the clock.
read_sdc $::env(PROJECT_ROOT)/flow/shapinsay_$mode.sdc
keep_pad_nets
read_sdc $::env(PROJECT_ROOT)/flow/shapinsay_repair.sdc
source $::env(PROJECT_ROOT)/flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]
set_routing_resources

# Time the routed wires as sign-off does
foreach scene {slow fast} {
  read_spef -corner $scene $results/${input}_$scene.spef
}

# Read the slew misses of the mode's own constraints, listed by flow/slew_misses.tcl
set misses {}
if {[info exists ::env(ECO_SIZE_MISSES)]} {
  set stream [open $::env(ECO_SIZE_MISSES)]
  set misses [split [string trim [read $stream]] \n]
  close $stream
  puts "slew misses of the $mode constraints before repair: [llength $misses]"
}

# Leave the transmit outputs and their delay cells out of repair
# With both corners loaded, the forwarded clock's latency mixes them, and the clock report judges
# them one corner a session. In shift mode the data outputs are scan outputs and stay in.
set tx_outputs [get_ports [expr {$mode eq "shift" ? "tx_frame" : "tx_data[*] tx_frame"}]]
set_false_path -to $tx_outputs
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
# Count slew and capacitance misses; the fanout count crashes this OpenSTA (CheckFanouts)
proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set summary [report_slacks "routed, before repair"]
lappend summary "slew and capacitance misses before repair: [electrical_count]"

# Keep every cell's place and size, to find what a repair adds, moves or resizes
proc places {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $found
}

# Legalize the new, moved and resized cells, and free their neighbours to make room
# With every other cell locked, a buffer at a macro pin was pushed hundreds of microns away and
# its wire broke the slew limit, so cells within 15 um across and two rows up or down may move too.
proc legalize_changes {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set across [expr {15 * $dbu}]
  set rows [expr {8 * $dbu}]
  set areas {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $across}] [expr {[$box yMin] - $rows}] [expr {[$box xMax] + $across}] [expr {[$box yMax] + $rows}]]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    set box [$inst getBBox]
    set free 0
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set free 1
        break
      }
    }
    if {!$free} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# Drop the wires of every net on a new, moved or resized cell, and on the cells in the same row beside it
# A cell placed against a routed neighbour can leave that neighbour's pin without an access point
# (DRT-1231) unless the neighbour's nets are routed again too.
proc drop_changed_wires {before} {
  set block [ord::get_db_block]
  set reach 3000
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  set boxes [lmap inst $changed {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]
  }]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [list [llength $changed] [dict size $touched]]
}

# Repair slew and capacitance, then resize on the extracted wires
# Buffers that setup repair added here took new wires that detoured through the routed channels,
# and the extracted setup came out worse than before, so the setup repair only resizes cells and
# swaps pins. Buffers go in only where a slew or capacitance limit fails, and hold repair adds them
# only where hold fails. The shift pass repairs hold alone.
set before [places]
remove_fillers
global_route -start_incremental
set start [clock seconds]
if {$mode eq "func"} {
  # Size up the drivers of the listed misses
  # The design repair leaves a few nets of weak drivers over the bound (RSZ-0034 with no change), so
  # each of their drivers takes the next drive strength of its cell before the design repair looks
  # at the net. A driver that has none left takes a buffer beside it that drives all its loads.
  set dbu [$block getDbUnitsPerMicron]
  set sized [dict create]
  set buffered 0
  set drivers {}
  foreach name $misses {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $name]]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[lsearch -exact [lmap entry $drivers {lindex $entry 0}] $inst] < 0} { lappend drivers [list $inst $net $name] }
    }
  }
  foreach entry $drivers {
    lassign $entry inst net name
    if {[$inst isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      puts "left [$inst getName] for $name, since it or its net is kept"
      continue
    }
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> base size]} continue
    dict set sized [$inst getName] [[$inst getMaster] getName]
    set larger ""
    foreach next {2 4 8 16} {
      if {$next > $size && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
        set larger ${base}_$next
        break
      }
    }
    if {$larger ne ""} {
      puts "sized [$inst getName] from [[$inst getMaster] getName] to $larger for $name"
      $inst swapMaster [[ord::get_db] findMaster $larger]
      continue
    }
    set loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {get_full_name $pin}]
    lassign [$inst getLocation] x y
    set buffer slew_buffer_$buffered
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]} message]} {
      puts "could not buffer [get_full_name $net] for $name: $message"
      continue
    }
    puts "buffered [get_full_name $net] beside [$inst getName] ([[$inst getMaster] getName]) for $name"
    incr buffered
  }
  puts "drivers of slew misses sized up or buffered: [dict size $sized], buffers $buffered"

  # Keep the antenna diodes out of the fanout repair
  # The kit's Liberty counts every diode pin as one fanout load against its limit of 8, while
  # sign-off leaves diodes out of the count. The fanout buffers that the design repair put on such
  # nets were sized without wires, and their routed nets reached 1.55 ns. A net over the limit only
  # through its diodes is made dont_touch for the design repair if it meets slew and capacitance
  # with the repair margin, and is released right after.
  set margin 5
  set diode_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
    }
    if {$loads <= 8 || $loads - $diodes > 8} continue
    set sta_net [get_nets [$net getName]]
    sta::redirect_string_begin
    report_check_types -net $sta_net -max_slew -max_capacitance -verbose -digits 4
    set checks [sta::redirect_string_end]
    set within 1
    foreach {match kind limit value} [regexp -all -inline {max (slew|capacitance)\s+([0-9.]+)\s+\S+\s+([0-9.]+)} $checks] {
      if {$value > $limit * (1 - $margin / 100.0)} { set within 0 }
    }
    set state [expr {$within ? "kept from the design repair" : "left to the design repair, over the margin"}]
    puts "[$net getName]: $loads loads, [expr {$loads - $diodes}] without diodes, $state"
    if {$within} { lappend diode_nets $sta_net }
  }
  if {[llength $diode_nets]} {
    set_dont_touch $diode_nets
  }
  repair_design -slew_margin $margin -cap_margin $margin
  if {[llength $diode_nets]} {
    unset_dont_touch $diode_nets
  }
  lappend summary "nets over the fanout limit only through antenna diodes, kept from the design repair: [llength $diode_nets]"

  # Resize every path within 0.45 ns of a miss, because the release aims at 0.30 ns of setup at slow
  repair_timing -setup -setup_margin 0.45 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
} else {
  # Delay each hold miss of the test mode at its endpoint
  # Here repair_timing stops on the receive pads' nets (RSZ-3009), where the scan chains start, so
  # every endpoint within the margin takes a delay cell ahead of its pin instead.
  set dbu [$block getDbUnitsPerMicron]
  set delayed 0
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0.05] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      puts [format "%s hold: port %s left at a slack of %.3f ns" $mode [get_full_name $pin] [get_property $path slack]]
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set name ${mode}_hold_$delayed
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_full_name $pin]] -buffer_name $name \
      -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "%s: %s took a delay cell for a hold slack of %.3f ns" $name [get_full_name $pin] [get_property $path slack]]
    incr delayed
  }
  puts "$mode hold: $delayed endpoints delayed"
}
puts "repair on the routed wires took [expr {[clock seconds] - $start}] s"
set summary [concat $summary [report_slacks "after repair, estimated"]]
lappend summary "slew and capacitance misses after repair, estimated: [electrical_count]"
legalize_changes $before
lassign [drop_changed_wires $before] changed rerouted
puts "repair changed $changed cells, rerouting $rerouted nets"
lappend summary "cells added or moved by the repair: $changed, nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_$output.rpt

# Route the changed nets on the router's pinned 8 threads
set_thread_count 8
proc route {label} {
  global reports results output
  set start [clock seconds]
  if {[catch {detailed_route -output_drc $reports/${output}_drc_$label.rpt -drc_report_iter_step 10 -verbose 1} message]} {
    save_stage $results/${output}_failed.odb
    utl::error FLW 96 "eco: detailed routing ($label) stopped: $message"
  }
  puts "detailed routing ($label) took [expr {[clock seconds] - $start}] s"
}
proc violation_count {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
route first
set violations [violation_count $reports/${output}_drc_first.rpt]
set antennas [check_antennas -report_file $reports/${output}_antennas.rpt]

# Repair the antennas of the rerouted nets
# The router's wires are the source here, so each round takes one iteration.
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  set before [places]
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  legalize_changes $before
  lassign [drop_changed_wires $before] changed rerouted
  puts "antenna round $round: $changed cells added or moved, rerouting $rerouted nets"
  global_route -end_incremental
  route antenna_$round
  set violations [violation_count $reports/${output}_drc_antenna_$round.rpt]
  set antennas [check_antennas -report_file $reports/${output}_antennas.rpt]
}
lappend summary "router violations: $violations, nets over the antenna ratio: $antennas, antenna rounds: $round"

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/${output}_check.rpt

set file [open $reports/$output.rpt w]
foreach line $summary { puts $file $line }
close $file
foreach line $summary { puts $line }
if {$violations} {
  utl::error FLW 95 "eco: $violations router violations are left, see $reports/${output}_drc_*.rpt"
}
save_stage $results/$output.odb

# Keep the input database if the repair left a negative slack
# The repair is taken even where it costs setup, because it alone mends the sign-off slew bound on
# the core clock's data, which the routed database can miss.
extract_corners $results/$output
set_false_path -to $tx_outputs
set after [report_slacks "routed, after repair"]
set before_setup [lindex [regexp -inline {setup wns (\S+)} [lindex $summary 0]] 1]
set after_setup [lindex [regexp -inline {setup wns (\S+)} [lindex $after 0]] 1]
set after_hold [tcl::mathfunc::min {*}[lmap line $after {lindex [regexp -inline {hold wns (\S+)} $line] 1}]]
set file [open $reports/$output.rpt a]
foreach line $after { puts $file $line }
if {$after_setup < 0 || $after_hold < 0} {
  # Date the copies now, because file copy keeps the input's older time and make would then run
  # this stage again at every call
  foreach suffix {.odb .spef _slow.spef _fast.spef} {
    file copy -force $results/$input$suffix $results/$output$suffix
    file mtime $results/$output$suffix [clock seconds]
  }
  puts $file "the repair left setup $after_setup ns and hold $after_hold ns, so $output.odb is $input.odb unchanged"
  puts "eco: kept $input.odb, since the repair left setup $after_setup ns and hold $after_hold ns (setup $before_setup ns before it)"
} else {
  puts "eco: took the repair, setup $after_setup ns against $before_setup ns before it, hold $after_hold ns"
}
close $file
