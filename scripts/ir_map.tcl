# Shapinsay-FGX static IR map

source $::env(PROJECT_ROOT)/flow/load.tcl
set out $::env(IR_MAP_OUT)
set supply 1.2
set scale 1.25
set limit_pct 2.0

# Read the typical views
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(ADDITIONAL_TYP_LIBS) {
  read_liberty $lib
}

# Read the design with its extracted parasitics, or else with placement estimates
puts "ir_map: reading $::env(IR_MAP_DB)"
read_db $::env(IR_MAP_DB)
read_stage_sdc
set spef [file rootname $::env(IR_MAP_DB)].spef
if {[file exists $spef]} {
  puts "ir_map: reading $spef"
  read_spef $spef
} else {
  puts "ir_map: no $spef, so the wire loads are estimated from placement"
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Annotate the workload's activity
# At least 99% of the pins must take their activity from the trace, so that a wrong scope or the
# trace of another netlist cannot pass on default activities. In a good run only the bond pads,
# which the simulated netlist leaves out, are missing.
read_saif -scope dut $::env(IR_MAP_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
  utl::error FLW 100 "ir_map: no pin took its activity from $::env(IR_MAP_SAIF)"
}
set unannotated 0
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "ir_map: %d pins annotated from the workload, %d not (%.1f%%)" $annotated $unannotated $coverage]
if {$coverage < 99.0} {
  utl::error FLW 101 "ir_map: only [format %.1f $coverage]% of the pins carry the workload's activity"
}

# Report the power
report_power > $out/power.rpt
lassign [sta::design_power [sta::cmd_scene]] \
  - - - total_w - - - sequential_w - - - combinational_w - - - clock_w - - - macro_w - - - pad_w
set core_w [expr {$total_w - $pad_w}]
puts [format "ir_map: power %.2f mW in all, %.2f mW in the core (sequential %.2f, combinational %.2f, clock %.2f, macros %.2f), %.2f mW in the pads" \
  [expr {$total_w * 1e3}] [expr {$core_w * 1e3}] [expr {$sequential_w * 1e3}] [expr {$combinational_w * 1e3}] \
  [expr {$clock_w * 1e3}] [expr {$macro_w * 1e3}] [expr {$pad_w * 1e3}]]

# Use the kit's sheet and via resistances
# The flow's databases carry the wire-load correlation values of setRC.tcl in their layer
# resistances (Metal1 ten times its sheet value, vias a tenth), which are meant for signal nets.
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer_name ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> layer_name]} {
    continue
  }
  if {$layer_name eq ""} {
    continue
  }
  if {[regexp {^END } $line]} {
    set layer_name ""
  } elseif {[regexp {^\s*RESISTANCE RPERSQ ([0-9.eE+-]+)} $line -> per_square]} {
    set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / 1000.0}]
    set_layer_rc -layer $layer_name -resistance [expr {$per_square / $width / 1000.0}]
    puts "ir_map: $layer_name $per_square ohm a square"
  } elseif {[regexp {^\s*RESISTANCE ([0-9.eE+-]+)} $line -> per_cut] && $layer_name ne "Cont"} {
    set_layer_rc -via $layer_name -resistance [expr {$per_cut / 1000.0}]
    puts "ir_map: $layer_name $per_cut ohm a cut"
  }
}
close $lef

# Feed each rail at its five supply pads
# The source is a square the width of the pad's core-side supply band, where the pad ring's bus
# runs and the core ring's straps (on the neighbouring pads for VDD, on the pad itself for VSS)
# land. psm takes the TopMetal2 nodes inside it.
set nets {VDD VSS}
foreach net $nets {
  set pin [string tolower $net]
  set file [open $out/$net.vsrc w]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "u_pads.u_pad_${pin}_*" [$inst getName]]} {
      continue
    }
    set band ""
    set band_area 0
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "TopMetal1" && [$rect area] > $band_area} {
        set band $rect
        set band_area [$rect area]
      }
    }
    if {$band eq ""} {
      utl::error FLW 106 "ir_map: [$inst getName] has no TopMetal1 supply band"
    }
    set x [expr {([$band xMin] + [$band xMax]) / 2000.0}]
    set y [expr {([$band yMin] + [$band yMax]) / 2000.0}]
    set size [expr {min([$band dx], [$band dy]) / 1000.0}]
    puts $file "$x,$y,$size,[expr {$net eq "VDD" ? $supply : 0.0}]"
    puts "ir_map: $net source at [$inst getName] ($x, $y), $size um"
    incr count
  }
  close $file
  if {$count != 5} {
    utl::error FLW 102 "ir_map: $net has $count supply pads, not 5"
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Read a psm voltage file into drop per instance terminal
proc read_drops {net file_name} {
  global supply
  set file [open $file_name]
  gets $file
  set drops {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    lappend drops [list $drop $x $y $inst]
  }
  close $file
  if {[llength $drops] == 0} {
    utl::error FLW 103 "ir_map: $file_name holds no nodes"
  }
  return [lsort -real -decreasing -index 0 $drops]
}

# Take the pads' own power off the core grid
# set_pdnsim_inst_power adds to the power that OpenSTA gives an instance, so the pads get their
# negative. Their power goes mostly into the 10 pF board loads from IOVDD.
set pad_count 0
set core_insts {}
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] - - - inst_w
  if {$inst_w == 0.0} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[string match "PAD*" [[$db_inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {-$inst_w}]
    incr pad_count
  } else {
    lappend core_insts [list [$db_inst getName] $inst_w $inst]
  }
}
set core_insts [lsort -real -decreasing -index 1 $core_insts]
report_power -instances [lmap entry [lrange $core_insts 0 19] {lindex $entry 2}] > $out/power_instances.rpt
puts "ir_map: power of $pad_count pads left out of the grid, [llength $core_insts] core instances draw current"
puts "ir_map: psm's Total power line below adds up only the powers set here, not the currents it solves with"

# Solve both rails at the workload's power
foreach net $nets {
  puts "ir_map: solving $net at the workload's power"
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/${net}_1x.csv
  set worst_1x($net) [lindex [read_drops $net $out/${net}_1x.csv] 0 0]
}

# Scale every core instance to 1.25 times its power
# Each gets a quarter of its own power on top, by the same addition.
foreach entry $core_insts {
  lassign $entry name inst_w
  set_pdnsim_inst_power -inst $name -power [expr {($scale - 1.0) * $inst_w}]
}

# Solve again at 1.25 times the power
# Static drop is linear in the currents, so the ratio of the two solutions must be the scale.
# Anything else means psm no longer adds the set power to OpenSTA's.
foreach net $nets {
  puts "ir_map: solving $net at $scale times the workload's power"
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.csv
  set drops($net) [read_drops $net $out/$net.csv]
  set worst($net) [lindex $drops($net) 0 0]
  set ratio [expr {$worst($net) / $worst_1x($net)}]
  if {abs($ratio - $scale) > 0.005 * $scale} {
    utl::error FLW 104 "ir_map: $net drop grew by [format %.4f $ratio] times, not $scale"
  }
}

# Find the hot spots on a 100 um grid
# A box is a hot spot when its worst drop is at least half the rail's worst and the highest among
# its eight neighbours. Of two equal neighbours the one with the lower key is taken. The cells
# named are the three in the box that draw the most current.
set box 100.0
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
proc nearest_macro {x y} {
  global macros
  set best ""
  set best_distance 1e9
  foreach inst $macros {
    set bbox [$inst getBBox]
    set dx [expr {max([$bbox xMin] / 1000.0 - $x, 0.0, $x - [$bbox xMax] / 1000.0)}]
    set dy [expr {max([$bbox yMin] / 1000.0 - $y, 0.0, $y - [$bbox yMax] / 1000.0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

foreach entry $core_insts {
  set draws([lindex $entry 0]) [lindex $entry 1]
}
set report [open $out/hotspots.csv w]
puts $report "rail,rank,x_um,y_um,drop_mv,drop_pct,nearest_macro,macro_distance_um,largest_loads"
foreach net $nets {
  array unset box_drop
  array unset box_nodes
  foreach node $drops($net) {
    lassign $node drop x y inst
    set key "[expr {int(floor($x / $box))}],[expr {int(floor($y / $box))}]"
    if {![info exists box_drop($key)]} {
      set box_drop($key) $node
      set box_nodes($key) {}
    }
    if {[info exists draws($inst)]} {
      lappend box_nodes($key) [list $inst $draws($inst)]
    }
  }
  set peaks {}
  foreach key [array names box_drop] {
    lassign [split $key ,] column row
    set drop [lindex $box_drop($key) 0]
    set peak 1
    foreach dc {-1 0 1} {
      foreach dr {-1 0 1} {
        set other "[expr {$column + $dc}],[expr {$row + $dr}]"
        if {$other eq $key || ![info exists box_drop($other)]} {
          continue
        }
        set other_drop [lindex $box_drop($other) 0]
        if {$other_drop > $drop || ($other_drop == $drop && $other < $key)} {
          set peak 0
        }
      }
    }
    if {$peak && $drop >= 0.5 * $worst($net)} {
      lappend peaks $box_drop($key)
    }
  }
  set rank 0
  foreach node [lrange [lsort -real -decreasing -index 0 $peaks] 0 7] {
    lassign $node drop x y inst
    incr rank
    set key "[expr {int(floor($x / $box))}],[expr {int(floor($y / $box))}]"
    lassign [nearest_macro $x $y] macro distance
    set names [join [lmap entry [lrange [lsort -real -decreasing -index 1 [lsort -unique $box_nodes($key)]] 0 2] {
      lindex $entry 0
    }] " "]
    puts $report [format "%s,%d,%.1f,%.1f,%.2f,%.3f,%s,%.0f,%s" $net $rank $x $y [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply}] $macro $distance $names]
    puts [format "ir_map: %s hot spot %d at (%.0f, %.0f) um, %.2f mV, %.0f um from %s, largest loads %s" \
      $net $rank $x $y [expr {$drop * 1e3}] $distance $macro $names]
  }
}
close $report

# Write the outlines for the picture
set outline [open $out/outline.csv w]
puts $outline "kind,name,x0_um,y0_um,x1_um,y1_um"
foreach {kind name rect} [list die die [$block getDieArea] core core [$block getCoreArea]] {
  puts $outline [format "%s,%s,%.2f,%.2f,%.2f,%.2f" $kind $name [expr {[$rect xMin] / 1000.0}] \
    [expr {[$rect yMin] / 1000.0}] [expr {[$rect xMax] / 1000.0}] [expr {[$rect yMax] / 1000.0}]]
}
foreach inst $macros {
  set bbox [$inst getBBox]
  puts $outline [format "macro,%s,%.2f,%.2f,%.2f,%.2f" [$inst getName] [expr {[$bbox xMin] / 1000.0}] \
    [expr {[$bbox yMin] / 1000.0}] [expr {[$bbox xMax] / 1000.0}] [expr {[$bbox yMax] / 1000.0}]]
}
close $outline

# Hold each rail to 2% of the supply at 1.25 times the power
set failed 0
set summary [open $out/summary.txt w]
puts $summary "supply_v $supply\nscale $scale\nlimit_pct $limit_pct"
puts $summary [format "power_mw %.3f\ncore_power_mw %.3f\npad_power_mw %.3f" \
  [expr {$total_w * 1e3}] [expr {$core_w * 1e3}] [expr {$pad_w * 1e3}]]
foreach net $nets {
  set limit [expr {$limit_pct / 100.0 * $supply}]
  set text [format "%s worst drop %.2f mV (%.3f%%) at %.2f times the workload's power, %.2f mV (%.3f%%) at its own, limit %.1f mV (%.1f%%)" \
    $net [expr {$worst($net) * 1e3}] [expr {100.0 * $worst($net) / $supply}] $scale \
    [expr {$worst_1x($net) * 1e3}] [expr {100.0 * $worst_1x($net) / $supply}] [expr {$limit * 1e3}] $limit_pct]
  puts $summary [format "%s_drop_mv %.3f\n%s_drop_1x_mv %.3f" $net [expr {$worst($net) * 1e3}] $net [expr {$worst_1x($net) * 1e3}]]
  if {$worst($net) > $limit} {
    puts "FAIL: $text"
    incr failed
  } else {
    puts "pass: $text"
  }
}
close $summary
if {$failed} {
  utl::error FLW 105 "ir_map: $failed rails over the limit"
}
puts "ir_map: both rails within $limit_pct% of $supply V"
