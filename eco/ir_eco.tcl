# Shapinsay-FGX IR ECO

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::pdn_procs_only 1
source $::env(PROJECT_ROOT)/flow/pdn.tcl
source $::env(PROJECT_ROOT)/eco/ir_straps.tcl

set base $::env(IR_ECO_BASE)
set out $::env(IR_ECO_DIR)
set reports $out/reports
file mkdir $reports

# Regions for rail taps, in um. None in release 1.2: taps on the rows along u_abuf1's south edge,
# {990 1140 1700 1245}, took the VSS map 0.6 mV further down, but the 321 signal nets that their
# stacks blocked had to be rerouted, and the detour of rx_data_core[8] broke its antenna ratio
# (315 against 200) even after the one tap on its way was taken out again, with no cell allowed
# to mend it (Shapinsay-FGX release record, Release 1.2, attempts).
set tap_regions {}

load_views
read_db $base
set block [ord::get_db_block]

# Keep every cell's master, place and orientation
proc cell_places {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $found
}
set before [cell_places]

# Add the straps beside the core grid's own and the rail taps
set straps [eco_add_straps 25 4 100]
set taps [eco_add_rail_taps $straps $tap_regions]

# Write the new shapes below TopMetal1 for the blocked-net search
set boxes [open $out/ir_eco_boxes.txt w]
foreach box $::eco_lower_boxes { puts $boxes [join $box " "] }
close $boxes

# Find the signal nets that the new stacks block, from the start database's routing
if {[catch {exec python3 $::env(PROJECT_ROOT)/eco/blocked_nets.py [file rootname $base].def $out/ir_eco_boxes.txt \
      --margin 500 --tags $out/ir_eco_blocked_tags.txt > $out/ir_eco_blocked.txt 2> $out/ir_eco_blocked.log} message]} {
  utl::error FLW 131 "ir eco: the blocked-net search failed: $message"
}
# The rail taps that block each net
set stream [open $out/ir_eco_blocked_tags.txt]
foreach line [split [string trim [read $stream]] \n] {
  if {[llength $line]} { set blocking([lindex $line 0]) [lrange $line 1 end] }
}
close $stream
set blocked {}
set stream [open $out/ir_eco_blocked.txt]
foreach name [split [string trim [read $stream]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} {
    utl::error FLW 132 "ir eco: the blocked net $name is not in the database"
  }
  lappend blocked $net
}
close $stream
puts "ir eco: [llength $blocked] signal nets to reroute"

# Reroute them: global routing keeps every other net's guides, and the detailed router keeps every
# other net's wires. With no net blocked, no wire is touched and the routers do not run.
set violations 0
set antennas 0
set round 0
set jumpered {}
set taps_dropped {}
if {[llength $blocked]} {
  set_routing_resources
  global_route -start_incremental
  foreach net $blocked {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/ir_eco_congestion.rpt

  set_thread_count 8
  proc route {label} {
    global out reports
    set start [clock seconds]
    if {[catch {detailed_route -output_drc $reports/ir_eco_drc_$label.rpt -drc_report_iter_step 10 -verbose 1} message]} {
      save_stage $out/ir_eco_failed.odb
      utl::error FLW 133 "ir eco: detailed routing ($label) stopped: $message"
    }
    puts "ir eco: detailed routing ($label) took [expr {[clock seconds] - $start}] s"
    set violations 0
    if {[file exists $reports/ir_eco_drc_$label.rpt]} {
      set stream [open $reports/ir_eco_drc_$label.rpt]
      set violations [regexp -all -line {^\s*violation type:} [read $stream]]
      close $stream
    }
    return $violations
  }
  set violations [route first]
  set antennas [check_antennas -report_file $reports/ir_eco_antennas.rpt]

  # Mend the antennas of the rerouted nets with wire alone
  # A diode would be a new cell. A net that its detour takes over the antenna ratio gets its way back
  # instead: the rail taps that blocked it are taken out again, and it is routed anew, with jumpers
  # where global routing finds a long run.
  while {$antennas > 0 && $round < 3} {
    incr round
    set stream [open $reports/ir_eco_antennas.rpt]
    set names [lsort -unique [regexp -all -inline -line {^Net: (\S+)} [read $stream]]]
    close $stream
    set nets {}
    foreach {- name} $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net ne "NULL"} { lappend nets $net }
    }
    if {![llength $nets]} {
      utl::error FLW 136 "ir eco: no net named in $reports/ir_eco_antennas.rpt"
    }
    puts "ir eco: antenna round $round, routing [llength $nets] nets again with jumpers"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend jumpered [$net getName]
      foreach key [list [$net getName] [string map {\\ {}} [$net getName]]] {
        if {![info exists blocking($key)]} continue
        foreach index $blocking($key) {
          if {$index in $taps_dropped} continue
          foreach sbox $::eco_stack_sboxes($index) { odb::dbSBox_destroy $sbox }
          lappend taps_dropped $index
        }
      }
    }
    global_route -end_incremental
    repair_antennas sg13g2_antennanp -jumper_only -iterations 1 -ratio_margin 30
    set violations [route antenna_$round]
    set antennas [check_antennas -report_file $reports/ir_eco_antennas.rpt]
  }
}

# No cell may change
set after [cell_places]
set changed {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $after $name] ne $place} {
    lappend changed "$name [dict get $after $name], was $place"
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} { lappend changed "$name added" }
}

set summary [open $reports/ir_eco.rpt w]
foreach line [list \
    "start: $base" \
    "straps added: [llength $straps], rail taps added: [expr {[llength $taps] - [llength $taps_dropped]}] ([llength $taps_dropped] of [llength $taps] taken out again for antenna reasons)" \
    "signal nets rerouted: [llength $blocked]" \
    "router violations: $violations, nets over the antenna ratio: $antennas, antenna rounds: $round (nets routed again: [join [lsort -unique $jumpered] { }])" \
    "cells added, removed, moved or resized: [llength $changed]"] {
  puts $summary $line
  puts "ir eco: $line"
}
foreach line [lrange $changed 0 19] { puts $summary "  $line" }
close $summary
if {[llength $changed]} {
  utl::error FLW 134 "ir eco: [llength $changed] cells changed, see $reports/ir_eco.rpt"
}
if {$violations} {
  save_stage $out/ir_eco_failed.odb
  utl::error FLW 135 "ir eco: $violations router violations are left, see $reports/ir_eco_drc.rpt"
}
save_stage $out/5_3_eco.odb
