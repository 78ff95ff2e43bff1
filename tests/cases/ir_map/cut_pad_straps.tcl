# Shapinsay-FGX grid fed at one pad pair

read_db $::env(IR_MAP_GOOD)
set block [ord::get_db_block]

# Drop the grid pins, which repeat the straps as pin shapes
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[llength [$bpin getBoxes]] > 1} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Find the stretch beside the west supply pads
set low 1e12
set high 0
foreach name {u_pads.u_pad_vdd_4 u_pads.u_pad_vss_4} {
  set bbox [[$block findInst $name] getBBox]
  set low [expr {min($low, [$bbox yMin] - 30000)}]
  set high [expr {max($high, [$bbox yMax] + 30000)}]
}
puts "keeping the straps to the pads between y = [expr {$low / 1000.0}] and [expr {$high / 1000.0}] um on the west side"

# Cut every other strap between the core ring and the pads
set ring [$block getCoreArea]
set ring_x0 [expr {[$ring xMin] - 30000}]
set ring_y0 [expr {[$ring yMin] - 30000}]
set ring_x1 [expr {[$ring xMax] + 30000}]
set ring_y1 [expr {[$ring yMax] + 30000}]
set cut 0
set kept 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] >= $ring_x0 && [$box yMin] >= $ring_y0 && [$box xMax] <= $ring_x1 && [$box yMax] <= $ring_y1} {
        continue
      }
      if {[$box xMax] < [$ring xMin] && [$box yMin] >= $low && [$box yMax] <= $high} {
        incr kept
        continue
      }
      odb::dbSBox_destroy $box
      incr cut
    }
  }
}
puts "cut $cut straps to the pads and kept $kept"
if {$kept == 0 || $cut < 100} {
  utl::error FLW 107 "cut_pad_straps: the straps to the pads were not found"
}
write_db $::env(IR_MAP_BAD)
