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

# A what-if, when one is named: a Tcl file that changes the grid's copy or its resistances before
# the solve. Its figures are those of the changed copy, and the log says so.
if {[info exists ::env(IR_MAP_WHAT_IF)] && $::env(IR_MAP_WHAT_IF) ne ""} {
  puts "ir_map: what-if $::env(IR_MAP_WHAT_IF), so these figures are not the design's"
  source $::env(IR_MAP_WHAT_IF)
}

# Feed each rail at its five supply pads
# The source is a square the width of the pad's core-side supply band, where the pad ring's bus
# runs and the core ring's straps (on the neighbouring pads for VDD, on the pad itself for VSS)
# land. psm takes the TopMetal2 nodes inside it.
set nets {VDD VSS}
set sources {}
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
    dict lappend sources $net [$inst getName]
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

# Sort the core instances by kind and place
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set cells {}
foreach entry $core_insts {
  lassign $entry name inst_w
  set db_inst [$block findInst $name]
  set master [[$db_inst getMaster] getName]
  set bbox [$db_inst getBBox]
  if {[[$db_inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^clk_(trunk|split)_} $name]} {
    set kind trunk
  } elseif {[regexp {^clk(buf|load)} $name]} {
    set kind clock_tree
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    set kind register
  } else {
    set kind logic
  }
  lappend cells [list $name $kind [expr {$scale * $inst_w / $supply}] \
    [expr {[$bbox xMin] / 1000.0}] [expr {[$bbox yMin] / 1000.0}] [expr {[$bbox xMax] / 1000.0}] [expr {[$bbox yMax] / 1000.0}]]
}

# Distance from a point to a box, zero inside it
proc box_distance {x y x0 y0 x1 y1} {
  return [expr {hypot(max($x0 - $x, 0.0, $x - $x1), max($y0 - $y, 0.0, $y - $y1))}]
}

# Collect each rail's straps on the top two layers
# TopMetal1 runs north and TopMetal2 east, so a box's long side tells a strap from a via landing.
foreach net $nets {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / 1000.0}]
      set y0 [expr {[$box yMin] / 1000.0}]
      set x1 [expr {[$box xMax] / 1000.0}]
      set y1 [expr {[$box yMax] / 1000.0}]
      if {($layer eq "TopMetal1" && $y1 - $y0 > $x1 - $x0) || ($layer eq "TopMetal2" && $x1 - $x0 > $y1 - $y0)} {
        lappend straps($net) [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }
}

# Find the hot spots
# A hot spot is the worst node not within 100 um of a worse hot spot, with at least half of the
# rail's worst drop. The cells named are those whose centres lie within 50 um of it (macros by
# their outline), by current at 1.25 times the power.
set spacing 100.0
set reach 50.0
set spot_count 5
set kinds {trunk clock_tree macro register logic}
set report [open $out/hotspots.csv w]
puts $report "rail,rank,x_um,y_um,drop_mv,drop_pct,nearest_macro,macro_distance_um,[join [lmap kind $kinds {string cat $kind _ma}] ,],largest_loads,pad,pad_distance_um,topmetal1_strap_um,topmetal1_width_um,topmetal2_strap_um,topmetal2_width_um"
set text [open $out/hotspots.txt w]
foreach net $nets {
  set spots {}
  foreach node $drops($net) {
    lassign $node drop x y
    if {$drop < 0.5 * $worst($net) || [llength $spots] == $spot_count} {
      break
    }
    set apart 1
    foreach spot $spots {
      if {hypot($x - [lindex $spot 1], $y - [lindex $spot 2]) < $spacing} {
        set apart 0
        break
      }
    }
    if {$apart} {
      lappend spots $node
    }
  }

  set rank 0
  foreach spot $spots {
    lassign $spot drop x y
    incr rank

    # Add up the current nearby by kind
    foreach kind $kinds {
      set kind_amps($kind) 0.0
    }
    set near {}
    set macro ""
    set macro_distance 1e9
    foreach cell $cells {
      lassign $cell name kind amps x0 y0 x1 y1
      if {$kind eq "macro"} {
        set distance [box_distance $x $y $x0 $y0 $x1 $y1]
        if {$distance < $macro_distance} {
          set macro $name
          set macro_distance $distance
        }
      } else {
        set distance [expr {hypot(($x0 + $x1) / 2.0 - $x, ($y0 + $y1) / 2.0 - $y)}]
      }
      if {$distance <= $reach} {
        set kind_amps($kind) [expr {$kind_amps($kind) + $amps}]
        lappend near [list $name $kind $amps]
      }
    }
    set near [lsort -real -decreasing -index 2 $near]

    # Find the nearest pad and the straps over the spot
    set pad ""
    set pad_distance 1e9
    set file [open $out/$net.vsrc]
    set index 0
    foreach source [split [string trim [read $file]] \n] {
      lassign [split $source ,] pad_x pad_y
      set distance [expr {abs($pad_x - $x) + abs($pad_y - $y)}]
      if {$distance < $pad_distance} {
        set pad [lindex [dict get $sources $net] $index]
        set pad_distance $distance
      }
      incr index
    }
    close $file
    foreach layer {TopMetal1 TopMetal2} {
      set strap($layer) {- - 1e9}
    }
    foreach box $straps($net) {
      lassign $box layer x0 y0 x1 y1
      if {$layer eq "TopMetal1" && $y >= $y0 && $y <= $y1} {
        set offset [expr {abs(($x0 + $x1) / 2.0 - $x)}]
        set place [expr {($x0 + $x1) / 2.0}]
        set width [expr {$x1 - $x0}]
      } elseif {$layer eq "TopMetal2" && $x >= $x0 && $x <= $x1} {
        set offset [expr {abs(($y0 + $y1) / 2.0 - $y)}]
        set place [expr {($y0 + $y1) / 2.0}]
        set width [expr {$y1 - $y0}]
      } else {
        continue
      }
      if {$offset < [lindex $strap($layer) 2]} {
        set strap($layer) [list $place $width $offset]
      }
    }

    set names [join [lmap entry [lrange $near 0 2] {lindex $entry 0}] " "]
    set strap_fields {}
    foreach layer {TopMetal1 TopMetal2} {
      lassign $strap($layer) place width
      lappend strap_fields [expr {$place eq "-" ? "-,-" : [format "%.1f,%.1f" $place $width]}]
    }
    puts $report [format "%s,%d,%.1f,%.1f,%.2f,%.3f,%s,%.0f,%s,%s,%s,%.0f,%s" $net $rank $x $y \
      [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $macro $macro_distance \
      [join [lmap kind $kinds {format %.3f [expr {$kind_amps($kind) * 1e3}]}] ,] $names $pad $pad_distance \
      [join $strap_fields ,]]
    puts [format "ir_map: %s hot spot %d at (%.0f, %.0f) um, %.2f mV, %.0f um from %s, largest loads %s" \
      $net $rank $x $y [expr {$drop * 1e3}] $macro_distance $macro $names]
    puts $text [format "%s hot spot %d at (%.1f, %.1f) um: %.2f mV (%.3f%%)" $net $rank $x $y [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply}]]
    puts $text [format "  current within %.0f um at %.2f times the power: %s" $reach $scale \
      [join [lmap kind $kinds {format "%s %.2f mA" $kind [expr {$kind_amps($kind) * 1e3}]}] ", "]]
    foreach kind $kinds {
      set members [lsearch -all -inline -index 1 $near $kind]
      if {[llength $members] > 0} {
        puts $text [format "  %-10s %4d cells, largest %s" $kind [llength $members] [join [lmap entry [lrange $members 0 2] {
          format "%s %.3f mA" [lindex $entry 0] [expr {[lindex $entry 2] * 1e3}]
        }] ", "]]
      }
    }
    puts $text [format "  nearest macro %s at %.0f um, nearest pad %s at %.0f um along x and y" $macro $macro_distance $pad $pad_distance]
    foreach layer {TopMetal1 TopMetal2} {
      lassign $strap($layer) place width offset
      if {$place eq "-"} {
        puts $text "  no $layer strap of $net crosses the spot"
      } else {
        puts $text [format "  %s strap at %s = %.1f um, %.1f um wide, %.1f um away" $layer \
          [expr {$layer eq "TopMetal1" ? "x" : "y"}] $place $width $offset]
      }
    }
  }
}

# Give the drop at every trunk buffer
puts $text "\nclock trunk buffers, drop at their own supply pins at $scale times the power"
foreach net $nets {
  foreach node $drops($net) {
    set node_drop($net,[lindex $node 3]) [lindex $node 0]
  }
}
foreach cell [lsort -index 0 -dictionary [lsearch -all -inline -index 1 $cells trunk]] {
  lassign $cell name kind amps x0 y0 x1 y1
  set vdd_drop [expr {[info exists node_drop(VDD,$name)] ? $node_drop(VDD,$name) * 1e3 : -1}]
  set vss_drop [expr {[info exists node_drop(VSS,$name)] ? $node_drop(VSS,$name) * 1e3 : -1}]
  puts $text [format "  %-14s at (%6.1f, %6.1f) um, %.3f mA, VDD %.2f mV, VSS %.2f mV" $name \
    [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {$amps * 1e3}] $vdd_drop $vss_drop]
}
close $report
close $text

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

# Hold each rail to its goal when one is given
# IR_MAP_GOALS="VDD=4.28 VSS=5.83" gives the goals in mV at 1.25 times the power, as make signoff
# does. Without it only the limit of 2% of the supply applies.
if {[info exists ::env(IR_MAP_GOALS)] && [string trim $::env(IR_MAP_GOALS)] ne ""} {
  foreach goal $::env(IR_MAP_GOALS) {
    if {![regexp {^(VDD|VSS)=([0-9.]+)$} $goal -> net goal_mv]} {
      utl::error FLW 107 "ir_map: IR_MAP_GOALS entry '$goal' is not RAIL=MV"
    }
    set text [format "%s worst drop %.2f mV at %.2f times the workload's power, goal %.2f mV" \
      $net [expr {$worst($net) * 1e3}] $scale $goal_mv]
    puts $summary [format "%s_goal_mv %.3f" $net $goal_mv]
    if {$worst($net) * 1e3 > $goal_mv} {
      puts "FAIL: $text"
      incr failed
    } else {
      puts "pass: $text"
    }
  }
}
close $summary
if {$failed} {
  utl::error FLW 105 "ir_map: $failed rails over the limit or their goal"
}
puts "ir_map: both rails within $limit_pct% of $supply V"
