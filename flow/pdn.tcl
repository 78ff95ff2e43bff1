# Shapinsay-FGX power grid

# Collect the supply shapes and pad pins on the top metals
# Shapes inside the core are left out unless asked for.
proc top_metal_shapes {block {inside 0}} {
  set core [$block getCoreArea]
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {!$inside && [$sbox xMin] > [$core xMin] && [$sbox yMin] > [$core yMin] &&
            [$sbox xMax] < [$core xMax] && [$sbox yMax] < [$core yMax]} continue
        if {![$sbox isVia]} {
          set layer [[$sbox getTechLayer] getName]
          if {$layer in {TopMetal1 TopMetal2}} {
            lappend shapes [list [$net getName] $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
              [$sbox getWireShapeType] $sbox]
          }
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in {TopMetal1 TopMetal2}} {
            lappend shapes [list [$net getName] $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] VIA $sbox]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    foreach iterm [$inst getITerms] {
      set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] in {TopMetal1 TopMetal2}} {
          lappend shapes [list $net [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] PIN $iterm]
        }
      }
    }
  }
  return $shapes
}

# List the boxes that a new shape of a net must keep clear of
# Same-net pins and same-net shapes lying within an anchor box are left out, because the new shape
# is meant to overlap them.
proc obstacles {shapes layer net anchors window} {
  lassign $window wx0 wy0 wx1 wy1
  set boxes {}
  foreach shape $shapes {
    lassign $shape owner on x0 y0 x1 y1 type
    if {$on ne $layer || $x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} continue
    if {$owner eq $net} {
      if {$type eq "PIN"} continue
      set inside 0
      foreach anchor $anchors {
        lassign $anchor ax0 ay0 ax1 ay1
        if {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1} { set inside 1 }
      }
      if {$inside} continue
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

# Find the left edge between lo and hi, nearest to preferred, where an upright box stays clear
# The wide rule, if given, is a line width, a side-by-side run and the space needed beyond both.
proc clear_spot {boxes width y0 y1 lo hi preferred space {wide {}}} {
  lassign $wide wide_width wide_run wide_space
  set blocked {}
  foreach box $boxes {
    lassign $box ox0 oy0 ox1 oy1
    set run [expr {min($y1, $oy1) - max($y0, $oy0)}]
    set need $space
    if {$wide ne "" && $run > $wide_run && max($width, min($ox1 - $ox0, $oy1 - $oy0)) > $wide_width} {
      set need [expr {max($space, $wide_space)}]
    }
    if {-$run >= $need} continue
    lappend blocked [list [expr {$ox0 - $need - $width}] [expr {$ox1 + $need}]]
  }
  set best ""
  foreach x [concat $preferred $lo $hi {*}$blocked] {
    if {$x < $lo || $x > $hi} continue
    set free 1
    foreach span $blocked {
      lassign $span a b
      if {$x > $a && $x < $b} { set free 0 }
    }
    if {$free && ($best eq "" || abs($x - $preferred) < abs($best - $preferred))} { set best $x }
  }
  return $best
}

# Swap x and y of a box when asked
proc turn {box flip} {
  lassign $box x0 y0 x1 y1
  return [expr {$flip ? [list $y0 $x0 $y1 $x1] : $box}]
}

# Find a TopMetal1 to TopMetal2 via of the grid by the height of its TopMetal2 box
# With a TopMetal1 width, the via must match it, otherwise the narrowest is taken.
proc top_via {block tm2_height {tm1_width 0}} {
  set um [$block getDbUnitsPerMicron]
  set found ""
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
    foreach box [$via getBoxes] {
      set size([[$box getTechLayer] getName]) [list [$box getDX] [$box getDY]]
    }
    set width [lindex $size(TopMetal1) 0]
    if {[lindex $size(TopMetal2) 1] != $tm2_height || ($tm1_width && $width != $tm1_width)} continue
    if {$found eq "" || $width < $found_width} {
      set found $via
      set found_width $width
    }
  }
  if {$found eq ""} {
    utl::error FLW 21 "pdn: the grid has no TopMetal1 to TopMetal2 via [expr {$tm2_height / double($um)}] um high"
  }
  return $found
}

# Join the pad straps to the core ring
# On the north and south sides pdngen stops every pad strap 2 um short of the ring on its own layer,
# so these straps reach no ring. Each VDD strap is lengthened onto the VDD ring, and each VSS strap
# gets a TopMetal1 bridge from its pad rail, under the VDD ring, to a via on the VSS ring. pdngen
# also leaves the VDD pads on every side without a VDD strap of their own, so one is added.
proc join_pad_straps {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tm1 [$tech findLayer TopMetal1]
  set tm2 [$tech findLayer TopMetal2]
  set tm1_space [$tm1 getSpacing]
  set tm2_space [$tm2 getSpacing]

  # Take TM2.bR from the kit's layout rules, because the LEF leaves it out
  # TopMetal2 lines wider than 5 um that run side by side for more than 50 um need 5 um.
  set um [$block getDbUnitsPerMicron]
  set tm2_wide_space [expr {5 * $um}]
  set tm2_wide [list [expr {5 * $um}] [expr {50 * $um}] $tm2_wide_space]

  # Find the rings, TopMetal2 across and TopMetal1 upright
  foreach net {VDD VSS} {
    set swire($net) [lindex [[$block findNet $net] getSWires] 0]
    set across {}
    set upright {}
    foreach sbox [$swire($net) getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} continue
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[[$sbox getTechLayer] getName] eq "TopMetal2"} { lappend across $box } else { lappend upright $box }
    }
    set across [lsort -integer -index 1 $across]
    set upright [lsort -integer -index 0 $upright]
    set ring($net,south) [lindex $across 0]
    set ring($net,north) [lindex $across end]
    set ring($net,west) [lindex $upright 0]
    set ring($net,east) [lindex $upright end]
  }
  set ring_x0 [lindex $ring(VDD,south) 0]
  set ring_x1 [lindex $ring(VDD,south) 2]
  set ring_width [expr {[lindex $ring(VSS,south) 3] - [lindex $ring(VSS,south) 1]}]
  set bridge_via [top_via $block $ring_width]
  foreach box [$bridge_via getBoxes] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} { set bridge_width [$box getDX] }
  }
  puts "pad strap bridges: [expr {$bridge_width / double($um)}] um TopMetal1 with [$bridge_via getName]"

  # Lengthen the VDD straps onto the VDD ring
  set shapes [top_metal_shapes $block]
  foreach side {south north} {
    lassign $ring(VDD,$side) rx0 ry0 rx1 ry1
    set extended($side) 0
    set skipped($side) 0
    foreach shape $shapes {
      lassign $shape net layer x0 y0 x1 y1 type sbox
      if {$net ne "VDD" || $layer ne "TopMetal2" || $type ne "STRIPE" || $x0 < $ring_x0 || $x1 > $ring_x1} continue
      if {$side eq "south" ? $y1 >= $ry0 || $y0 >= $ry0 : $y0 <= $ry1 || $y1 <= $ry1} continue
      set piece [expr {$side eq "south" ? [list $y1 $ry1] : [list $ry0 $y0]}]
      set boxes [obstacles $shapes TopMetal2 VDD [list $ring(VDD,$side) [lrange $shape 2 5]] \
        [list [expr {$x0 - $tm2_wide_space}] [expr {[lindex $piece 0] - $tm2_wide_space}] \
              [expr {$x1 + $tm2_wide_space}] [expr {[lindex $piece 1] + $tm2_wide_space}]]]
      if {[clear_spot $boxes [expr {$x1 - $x0}] {*}$piece $x0 $x0 $x0 $tm2_space $tm2_wide] eq ""} {
        puts "pad strap skipped: VDD TopMetal2 x [expr {$x0 / double($um)}]-[expr {$x1 / double($um)}] $side, no room to reach the ring"
        incr skipped($side)
        continue
      }
      odb::dbSBox_destroy $sbox
      if {$side eq "south"} {
        odb::dbSBox_create $swire(VDD) $tm2 $x0 $y0 $x1 $ry1 STRIPE
      } else {
        odb::dbSBox_create $swire(VDD) $tm2 $x0 $ry0 $x1 $y1 STRIPE
      }
      incr extended($side)
    }
  }

  # Add a VDD strap for each VDD pad that has none of its own
  # pdngen puts a VSS strap in the middle of these pads, so the new strap goes beside it. The work
  # is done as if the strap ran upright, turning the east and west sides by swapping x and y.
  set shapes [top_metal_shapes $block]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} continue
    set pad [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    if {[lindex $pad 3] <= [lindex $ring(VDD,south) 1]} {
      set side south
    } elseif {[lindex $pad 1] >= [lindex $ring(VDD,north) 3]} {
      set side north
    } elseif {[lindex $pad 2] <= [lindex $ring(VDD,west) 0]} {
      set side west
    } else {
      set side east
    }
    set flip [expr {$side in {west east}}]
    set outward [expr {$side in {south west}}]
    lassign [turn $pad $flip] pad_x0 - pad_x1
    lassign [turn $ring(VDD,$side) $flip] rx0 ry0 rx1 ry1
    set own 0
    set rail ""
    foreach shape $shapes {
      lassign $shape net layer
      lassign [turn [lrange $shape 2 5] $flip] x0 y0 x1 y1
      set type [lindex $shape 6]
      if {$net ne "VDD" || $layer ne "TopMetal2" || min($x1, $pad_x1) <= max($x0, $pad_x0)} continue
      if {$type eq "STRIPE" && ($outward ? $y0 < $ry0 : $y1 > $ry1)} { set own 1 }
      if {$type eq "PIN" && [[lindex $shape 7] getInst] eq $inst &&
          ($rail eq "" || ($outward ? $y1 > [lindex $rail 3] : $y0 < [lindex $rail 1]))} {
        set rail [list $x0 $y0 $x1 $y1]
      }
    }
    if {$own || $rail eq ""} continue
    lassign $rail px0 py0 px1 py1
    set width $ring_width
    set span [expr {$outward ? [list $py0 $ry1] : [list $ry0 $py1]}]
    set window [list [expr {$px0 - $tm2_wide_space - $width}] [expr {[lindex $span 0] - $tm2_wide_space}] \
      [expr {$px1 + $tm2_wide_space}] [expr {[lindex $span 1] + $tm2_wide_space}]]
    set boxes {}
    foreach box [obstacles $shapes TopMetal2 VDD [list $ring(VDD,$side)] [turn $window $flip]] {
      lappend boxes [turn $box $flip]
    }
    set x [clear_spot $boxes $width {*}$span $px0 [expr {$px1 - $width}] \
      [expr {($pad_x0 + $pad_x1 - $width) / 2}] $tm2_space $tm2_wide]
    if {$x eq ""} {
      puts "pad strap skipped: [$inst getName] has no room for a VDD strap"
      continue
    }
    set strap [turn [list $x [lindex $span 0] [expr {$x + $width}] [lindex $span 1]] $flip]
    odb::dbSBox_create $swire(VDD) $tm2 {*}$strap STRIPE
    if {$flip} {
      set via [top_via $block $width [expr {$ry1 - $ry0}]]
      odb::dbSBox_create $swire(VDD) $via [expr {($ry0 + $ry1) / 2}] [expr {$x + $width / 2}] STRIPE
    }
    puts "added a VDD strap for [$inst getName] on the $side side, [join [lmap value $strap {expr {$value / double($um)}}]]"
    incr added
  }

  # Bridge the VSS straps to the VSS ring on TopMetal1
  set shapes [top_metal_shapes $block]
  foreach side {south north} {
    lassign $ring(VSS,$side) rx0 ry0 rx1 ry1
    set near [expr {$side eq "south" ? [lindex $ring(VDD,south) 1] : [lindex $ring(VDD,north) 3]}]
    set bridged($side) 0
    foreach shape $shapes {
      lassign $shape net layer x0 y0 x1 y1 type
      if {$net ne "VSS" || $layer ne "TopMetal2" || $type ne "STRIPE" || $x0 < $ring_x0 || $x1 > $ring_x1} continue
      if {$side eq "south" ? $y0 >= $near : $y1 <= $near} continue
      set span [expr {$side eq "south" ? [list $y0 $ry1] : [list $ry0 $y1]}]

      # Leave a strap alone once a TopMetal1 shape joins it to the ring
      set joined 0
      foreach other $shapes {
        lassign $other other_net other_layer ox0 oy0 ox1 oy1 other_type
        if {$other_net eq "VSS" && $other_layer eq "TopMetal1" && $other_type ni {VIA PIN} &&
            min($ox1, $x1) > max($ox0, $x0) && min($oy1, $y1) > max($oy0, $y0) &&
            min($oy1, $ry1) > max($oy0, $ry0)} {
          set joined 1
        }
      }
      if {$joined} continue

      # Centre the bridge on a strap that is narrower than the bridge
      # The middle is rounded down to 10 nm, so that the via centre stays on the 5 nm grid.
      set middle [expr {($x0 + $x1 - $bridge_width) / 20 * 10}]
      if {$x1 - $x0 >= $bridge_width} {
        set lo $x0
        set hi [expr {$x1 - $bridge_width}]
      } else {
        set lo $middle
        set hi $middle
      }
      set boxes [obstacles $shapes TopMetal1 VSS [list [lrange $shape 2 5]] \
        [list [expr {$lo - $tm1_space - $bridge_width}] [expr {[lindex $span 0] - $tm1_space}] \
              [expr {$hi + $bridge_width + $tm1_space}] [expr {[lindex $span 1] + $tm1_space}]]]
      set x [clear_spot $boxes $bridge_width {*}$span $lo $hi $middle $tm1_space]
      if {$x eq ""} {
        puts "pad strap skipped: VSS TopMetal2 x [expr {$x0 / double($um)}]-[expr {$x1 / double($um)}] $side, no clear place for a bridge"
        incr skipped($side)
        continue
      }
      odb::dbSBox_create $swire(VSS) $tm1 $x [lindex $span 0] [expr {$x + $bridge_width}] [lindex $span 1] STRIPE
      odb::dbSBox_create $swire(VSS) $bridge_via [expr {$x + $bridge_width / 2}] [expr {($ry0 + $ry1) / 2}] STRIPE
      incr bridged($side)
    }
  }
  foreach side {south north} {
    puts "pad straps $side: $extended($side) VDD lengthened, $bridged($side) VSS bridged, $skipped($side) skipped"
  }
  puts "pad straps: $added VDD straps added for VDD pads"
}

# Tap the far ends of the channel rows
# cut_rows ends the rows at the macro halos, where the core straps are cut or miss the rails, so a
# channel row can be fed from one end only. Each rail end in the core whose nearest tap of its net
# is more than 25 um away gets a TopMetal1 strap with its near edge 10 to 16 um inside the end. That
# band just holds a VDD and a VSS strap side by side, and the wider reach lets a core strap just
# beyond the band count as a tap instead of blocking the new strap. The strap spans the run of
# rails that end there, with the via stack of a core strap on each of them and a TopVia2 on each
# TopMetal2 strap of the net that it crosses. A run that no TopMetal2 strap crosses is left alone,
# because the strap would only join rails that are fed from the same side.
proc tap_rail_ends {strap_width} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set um [$block getDbUnitsPerMicron]
  set tm1 [$tech findLayer TopMetal1]
  set tm1_space [$tm1 getSpacing]
  set core [$block getCoreArea]
  set width [expr {round($strap_width * $um)}]
  set inset [expr {10 * $um}]
  set slack [expr {6 * $um}]
  set reach [expr {25 * $um}]
  set pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # Collect the rails, taps and TopMetal2 straps of each net, and the lower metals of both
  set lower {}
  foreach net {VDD VSS} {
    set swire($net) [lindex [[$block findNet $net] getSWires] 0]
    set rails($net) {}
    set across($net) {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          lassign [$sbox getViaXY] x y
          if {[[$via getBottomLayer] getName] eq "Metal1"} { lappend tap_x($net,$y) $x }
          lappend stack_at($net,$x,$y) $via
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getName] ni {Metal1 TopMetal1 TopMetal2}} {
              lappend lower [list $net $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
          }
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {$layer eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails($net) $box
        } elseif {$layer eq "TopMetal2" && [$sbox getDX] > [$sbox getDY]} {
          lappend across($net) $box
        } elseif {$layer ni {Metal1 TopMetal1 TopMetal2}} {
          lappend lower [list $net [$sbox getTechLayer] {*}$box]
          if {[$sbox getWireShapeType] eq "DRCFILL"} {
            set fill_at($net,[expr {([$sbox xMin] + [$sbox xMax]) / 2}],[expr {([$sbox yMin] + [$sbox yMax]) / 2}]) \
              [list [$sbox getTechLayer] {*}$box]
          }
        }
      }
    }
  }

  # Take the via stack of a core strap on a rail as the pattern
  # The stack is every via at one point from Metal1 up to a TopMetal1 box as wide as the strap, with
  # the Metal5 fill that pdngen adds under its TopVia1.
  set pattern ""
  foreach key [array names stack_at VDD,*] {
    lassign [split $key ,] - x y
    set bottom 0
    set top ""
    foreach via $stack_at($key) {
      if {[[$via getBottomLayer] getName] eq "Metal1"} { set bottom 1 }
      if {[[$via getTopLayer] getName] ne "TopMetal1"} continue
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDX] == $width} {
          set top [list [$box yMin] [$box yMax]]
        }
      }
    }
    if {$bottom && $top ne ""} {
      set pattern $stack_at($key)
      lassign $top pad_low pad_high
      set fill {}
      if {[info exists fill_at(VDD,$x,$y)]} {
        lassign $fill_at(VDD,$x,$y) layer x0 y0 x1 y1
        set fill [list $layer [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]]
      }
      break
    }
  }
  if {$pattern eq ""} {
    utl::error FLW 22 "pdn: no via stack joins a [expr {$width / double($um)}] um TopMetal1 strap to a rail"
  }
  puts "rail taps: via stack [join [lmap via $pattern {$via getName}] { }]"

  # Find the rail ends without a tap of their net close by, in runs of rails that end alike
  set shapes [top_metal_shapes $block 1]
  set added 0
  set joins 0
  set skipped 0
  foreach side {west east} {
    foreach net {VDD VSS} {
      array unset ends
      foreach rail $rails($net) {
        lassign $rail x0 y0 x1 y1
        set end [expr {$side eq "west" ? $x0 : $x1}]
        if {$end <= [$core xMin] || $end >= [$core xMax]} continue
        set key $net,[expr {($y0 + $y1) / 2}]
        set near {}
        if {[info exists tap_x($key)]} { set near $tap_x($key) }
        set tapped 0
        foreach x $near {
          if {$x >= $x0 && $x <= $x1 && abs($x - $end) <= $reach} { set tapped 1 }
        }
        if {!$tapped} { lappend ends($end) $rail }
      }
      set runs {}
      foreach end [lsort -integer [array names ends]] {
        set run {}
        foreach rail [lsort -integer -index 1 $ends($end)] {
          if {[llength $run] && [lindex $rail 1] - [lindex $run end 1] > $pitch} {
            lappend runs [list $end $run]
            set run {}
          }
          lappend run $rail
        }
        lappend runs [list $end $run]
      }

      foreach entry $runs {
        lassign $entry end run
        set y_low [expr {min([lindex $run 0 1], ([lindex $run 0 1] + [lindex $run 0 3]) / 2 + $pad_low)}]
        set y_high [expr {max([lindex $run end 3], ([lindex $run end 1] + [lindex $run end 3]) / 2 + $pad_high)}]
        set label [format "%s %s end x %.2f, y %.2f-%.2f" $net $side [expr {$end / double($um)}] \
          [expr {$y_low / double($um)}] [expr {$y_high / double($um)}]]

        # Keep the strap on every rail of the run, on the 5 nm grid
        if {$side eq "west"} {
          set far [tcl::mathfunc::min {*}[lmap rail $run {lindex $rail 2}]]
          set lo [expr {$end + $inset}]
          set hi [expr {min($end + $inset + $slack, $far - $width)}]
          set preferred $lo
        } else {
          set far [tcl::mathfunc::max {*}[lmap rail $run {lindex $rail 0}]]
          set hi [expr {$end - $inset - $width}]
          set lo [expr {max($end - $inset - $slack - $width, $far)}]
          set preferred $hi
        }
        set lo [expr {($lo + 4) / 5 * 5}]
        set hi [expr {$hi / 5 * 5}]
        set preferred [expr {min(max($preferred, $lo), $hi)}]
        if {$lo > $hi} {
          puts "rail tap skipped: $label, [llength $run] rails too short for a strap"
          incr skipped
          continue
        }

        # Place the strap clear of every other TopMetal1 shape
        set boxes [obstacles $shapes TopMetal1 "" {} [list [expr {$lo - $tm1_space - $width}] [expr {$y_low - $tm1_space}] \
          [expr {$hi + $width + $tm1_space}] [expr {$y_high + $tm1_space}]]]
        set x [clear_spot $boxes $width $y_low $y_high $lo $hi $preferred $tm1_space]
        if {$x eq ""} {
          puts "rail tap skipped: $label, no clear place for a strap"
          incr skipped
          continue
        }
        set middle [expr {$x + $width / 2}]
        set crossing {}
        foreach box $across($net) {
          lassign $box x0 y0 x1 y1
          if {$x0 <= $x && $x1 >= $x + $width && $y0 >= $y_low && $y1 <= $y_high} { lappend crossing $box }
        }
        if {[llength $crossing] == 0} {
          puts "rail tap skipped: $label, no TopMetal2 strap of $net crosses it"
          incr skipped
          continue
        }

        # Leave out a stack that would come near a shape of the lower metals
        set window [list [expr {$x - $um}] $y_low [expr {$x + $width + $um}] $y_high]
        set nearby [lmap shape $lower {
          lassign $shape - - x0 y0 x1 y1
          if {$x1 < [lindex $window 0] || $x0 > [lindex $window 2] || $y1 < [lindex $window 1] || $y0 > [lindex $window 3]} continue
          set shape
        }]
        set stacks {}
        foreach rail $run {
          set y [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]
          set clear 1
          foreach via $pattern {
            foreach box [$via getBoxes] {
              set layer [$box getTechLayer]
              if {[$layer getType] ne "ROUTING" || [$layer getName] in {Metal1 TopMetal1 TopMetal2}} continue
              set bx0 [expr {[$box xMin] + $middle}]
              set by0 [expr {[$box yMin] + $y}]
              set bx1 [expr {[$box xMax] + $middle}]
              set by1 [expr {[$box yMax] + $y}]
              foreach shape $nearby {
                lassign $shape owner other x0 y0 x1 y1
                if {$other ne $layer} continue
                set gap [expr {max($x0 - $bx1, $bx0 - $x1, $y0 - $by1, $by0 - $y1)}]
                if {$gap < [$layer getSpacing] && ($owner ne $net || $gap > 0)} { set clear 0 }
              }
            }
          }
          if {$clear} { lappend stacks $y }
        }

        # Add the strap, its stacks and its TopVia2s
        odb::dbSBox_create $swire($net) $tm1 $x $y_low [expr {$x + $width}] $y_high STRIPE
        foreach y $stacks {
          foreach via $pattern {
            odb::dbSBox_create $swire($net) $via $middle $y STRIPE
          }
          if {$fill ne ""} {
            lassign $fill layer x0 y0 x1 y1
            odb::dbSBox_create $swire($net) $layer [expr {$middle + $x0}] [expr {$y + $y0}] \
              [expr {$middle + $x1}] [expr {$y + $y1}] DRCFILL
          }
          lappend tap_x($net,$y) $middle
        }
        foreach box $crossing {
          lassign $box x0 y0 x1 y1
          odb::dbSBox_create $swire($net) [top_via $block [expr {$y1 - $y0}] $width] $middle [expr {($y0 + $y1) / 2}] STRIPE
        }
        lappend shapes [list $net TopMetal1 $x $y_low [expr {$x + $width}] $y_high STRIPE ""]
        puts [format "rail tap: %s, strap at x %.2f, %d of %d rails joined, %d TopMetal2 joins" $label \
          [expr {$x / double($um)}] [llength $stacks] [llength $run] [llength $crossing]]
        incr added
        incr joins [llength $crossing]
      }
    }
  }
  puts "rail taps: $added straps added with $joins TopMetal2 joins, $skipped runs skipped"
}

source $::env(PROJECT_ROOT)/flow/pdn_straps.tcl

# Stop here when a caller sources the file for its procs alone
# The pad ring test joins the straps of a placed copy this way.
if {[info exists ::pdn_procs_only]} return

source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(RESULTS_DIR)/2_scan.odb

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes from the drop estimate of Shapinsay-FGX floorplan, Power grid
set ring_width $::env(CORE_RING_WIDTH)
set ring_spacing $::env(CORE_RING_SPACING)
set strap_width 4.0
set strap_pitch 100.0
set strap_offset 20.0

# Core grid
# Keep 5 um between the ring's TopMetal2 lines, because lines over 5 um wide that run side by side
# for more than 50 um need that much (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $::env(CORE_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Find the macros by their orientation
set flat_macros {}
set upright_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # Anchor the names, because the grid takes them as patterns and would also match the tie cells named after them
  set pattern "^[string map {. \\.} [$inst getName]]\$"
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend upright_macros $pattern
  } else {
    lappend flat_macros $pattern
  }
}
puts "flat macros: $flat_macros"
puts "upright macros: $upright_macros"

# Flat macros, whose supply pins run upright on Metal4
# Cross the pins with Metal5 straps, which the core's TopMetal1 straps then join.
define_pdn_grid -name flat_macros -macro -instances $flat_macros -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid flat_macros -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid flat_macros -layers {Metal4 Metal5}
add_pdn_connect -grid flat_macros -layers {Metal5 TopMetal1}

# Upright macros, whose supply pins now run across on Metal4
# Cross the pins with TopMetal1 straps and stacked vias.
define_pdn_grid -name upright_macros -macro -instances $upright_macros -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid upright_macros -layer TopMetal1 -width $strap_width -pitch 40.0 -offset 10.0
add_pdn_connect -grid upright_macros -layers {Metal4 TopMetal1}
add_pdn_connect -grid upright_macros -layers {TopMetal1 TopMetal2}

pdngen
join_pad_straps
tap_rail_ends $strap_width

# Add the second TopMetal1 and TopMetal2 straps
# They go in last, because they keep clear of the pad joins and rail taps and take no rail taps
# of their own.
add_side_straps 25.0 $strap_width $strap_pitch

# Check that every supply pin is on a supply net
# The grid's own connectivity is checked after placement, once the cells stand on the rows.
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open} {
  utl::error FLW 20 "pdn: $open supply pins are not on a supply net"
}

save_stage $::env(RESULTS_DIR)/2_pdn.odb
