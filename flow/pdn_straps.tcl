# Shapinsay-FGX second top-metal straps

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Overlap of two boxes, empty when they only touch
proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} { return "" }
  return [list $x0 $y0 $x1 $y1]
}

# Find the core straps of a net on one top metal
# A core strap has the strap width and lies a whole number of pitches from the longest one, which
# leaves out the macro straps, rail taps and pad straps of the same width.
proc core_straps {net layer width pitch} {
  set block [ord::get_db_block]
  set upright [expr {$layer eq "TopMetal1"}]
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer || [$sbox getWireShapeType] ne "STRIPE"} continue
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set across [expr {$upright ? [$sbox getDX] : [$sbox getDY]}]
      set along [expr {$upright ? [$sbox getDY] : [$sbox getDX]}]
      if {$across == $width && $along > $width} { lappend shapes [list $along $box] }
    }
  }
  if {![llength $shapes]} { return {} }
  set longest [lindex [lsort -integer -decreasing -index 0 $shapes] 0 1]
  set base [expr {$upright ? [lindex $longest 0] : [lindex $longest 1]}]
  set straps {}
  foreach shape $shapes {
    set box [lindex $shape 1]
    set start [expr {$upright ? [lindex $box 0] : [lindex $box 1]}]
    if {($start - $base) % $pitch == 0} { lappend straps $box }
  }
  return $straps
}

# Cut a strap into the pieces that keep clear of the other shapes on its layer
# A same-net shape that the strap overlaps merges with it, but one that it only comes near needs
# the spacing like any other net. Beside lines wider than 5 um the space is 5 um (TM2.bR, and the
# same is kept on TopMetal1). Pieces shorter than min_length are dropped.
proc clear_pieces {box layer net shapes min_length} {
  set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set wide_space [to_dbu 5]
  set upright [expr {$layer eq "TopMetal1"}]
  lassign $box x0 y0 x1 y1
  set lo [expr {$upright ? $y0 : $x0}]
  set hi [expr {$upright ? $y1 : $x1}]
  set blocked {}
  foreach shape $shapes {
    lassign $shape owner on ox0 oy0 ox1 oy1
    if {$on ne $layer} continue
    if {$owner eq $net && $ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} continue
    set need [expr {min($ox1 - $ox0, $oy1 - $oy0) > [to_dbu 5] ? max($space, $wide_space) : $space}]
    if {$upright} {
      if {$ox1 + $need <= $x0 || $ox0 - $need >= $x1} continue
      lappend blocked [list [expr {$oy0 - $need}] [expr {$oy1 + $need}]]
    } else {
      if {$oy1 + $need <= $y0 || $oy0 - $need >= $y1} continue
      lappend blocked [list [expr {$ox0 - $need}] [expr {$ox1 + $need}]]
    }
  }

  set pieces {}
  set start $lo
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span a b
    if {$b <= $start} continue
    if {$a >= $hi} break
    if {$a - $start >= $min_length} { lappend pieces [list $start $a] }
    set start [expr {max($start, $b)}]
  }
  if {$hi - $start >= $min_length} { lappend pieces [list $start $hi] }

  # Round the ends inward to the 10 nm grid
  return [lmap piece $pieces {
    lassign $piece a b
    set a [expr {($a + 9) / 10 * 10}]
    set b [expr {$b / 10 * 10}]
    expr {$upright ? [list $x0 $a $x1 $b] : [list $a $y0 $b $y1]}
  }]
}

# Add a second strap beside every core strap of both nets on both top metals
# Each strap is shifted across itself by shift_um and joined by TopVia2 to every top-metal shape
# of its net that it crosses on the other layer.
proc add_side_straps {shift_um width_um pitch_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set shift [to_dbu $shift_um]
  set width [to_dbu $width_um]
  set pitch [to_dbu $pitch_um]

  # Draw the straps
  set shapes [top_metal_shapes $block 1]
  set added {}
  foreach net {VDD VSS} {
    set swire($net) [lindex [[$block findNet $net] getSWires] 0]
    foreach layer {TopMetal1 TopMetal2} {
      set layer_db [$tech findLayer $layer]
      foreach box [core_straps $net $layer $width $pitch] {
        lassign $box x0 y0 x1 y1
        if {$layer eq "TopMetal1"} {
          set moved [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        } else {
          set moved [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
        foreach piece [clear_pieces $moved $layer $net $shapes [to_dbu 20]] {
          set sbox [odb::dbSBox_create $swire($net) $layer_db {*}$piece STRIPE]
          set index_of([join [list $net $layer {*}$piece] ,]) [llength $added]
          lappend added [list $net $layer {*}$piece $sbox]
          lappend shapes [list $net $layer {*}$piece STRIPE ""]
        }
      }
    }
  }

  # Index the grid's TopVia2 by TopMetal2 height and TopMetal1 width
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
    foreach box [$via getBoxes] {
      set size([[$box getTechLayer] getName]) [list [$box getDX] [$box getDY]]
    }
    set top_vias([lindex $size(TopMetal2) 1],[lindex $size(TopMetal1) 0]) $via
  }

  # Place a TopVia2 at each crossing with a shape of the same net
  # A crossing is left without a via unless the grid has one of exactly its size, and when another
  # via is within 2 um, because at the rings and pad straps a new cut would otherwise land on or
  # beside an existing one (TV2.a, TV2.b).
  set joins 0
  set missing 0
  set shapes [top_metal_shapes $block 1]
  set clearance [to_dbu 2]
  set vias {}
  foreach shape $shapes {
    lassign $shape owner on ox0 oy0 ox1 oy1 type
    if {$type eq "VIA" && $on eq "TopMetal2"} { lappend vias [list $ox0 $oy0 $ox1 $oy1] }
  }
  set edges {}
  set index 0
  foreach strap $added {
    lassign $strap net layer sx0 sy0 sx1 sy1
    foreach shape $shapes {
      lassign $shape owner on ox0 oy0 ox1 oy1 type
      if {$owner ne $net || $type in {VIA PIN}} continue
      set cross [box_overlap [list $sx0 $sy0 $sx1 $sy1] [list $ox0 $oy0 $ox1 $oy1]]
      if {$cross eq ""} continue
      set key [join [list $owner $on $ox0 $oy0 $ox1 $oy1] ,]
      set peer [expr {[info exists index_of($key)] ? $index_of($key) : "grid"}]
      if {$on eq $layer} {
        if {$peer ne $index} { lappend edges [list $index $peer ""] }
        continue
      }

      # Join a crossing of two new straps once
      lassign $cross cx0 cy0 cx1 cy1
      if {[info exists joined($net,$cx0,$cy0)]} continue
      set joined($net,$cx0,$cy0) 1

      set near 0
      foreach via $vias {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 < $cx1 + $clearance && $vx1 > $cx0 - $clearance && $vy0 < $cy1 + $clearance && $vy1 > $cy0 - $clearance} {
          set near 1
          break
        }
      }
      set key [expr {$cy1 - $cy0}],[expr {$cx1 - $cx0}]
      if {$near || ![info exists top_vias($key)]} {
        incr missing
        continue
      }
      lappend vias $cross
      set via_sbox [odb::dbSBox_create $swire($net) $top_vias($key) [expr {($cx0 + $cx1) / 2}] \
        [expr {($cy0 + $cy1) / 2}] STRIPE]
      lappend edges [list $index $peer $via_sbox]
      incr joins
    }
    incr index
  }

  # Grow the set of straps tied to the grid
  set tied {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach edge $edges {
      lassign $edge a b
      set a_tied [expr {$a in $tied}]
      set b_tied [expr {$b eq "grid" || $b in $tied}]
      if {$a_tied && !$b_tied} {
        lappend tied $b
        set grown 1
      } elseif {$b_tied && !$a_tied} {
        lappend tied $a
        set grown 1
      }
    }
  }

  # Remove the untied straps and their vias
  set kept 0
  set dropped 0
  set index 0
  foreach strap $added {
    if {$index in $tied} {
      incr kept
    } else {
      odb::dbSBox_destroy [lindex $strap 6]
      incr dropped
    }
    incr index
  }
  foreach edge $edges {
    lassign $edge a b via_sbox
    if {$via_sbox ne "" && $a ni $tied} {
      odb::dbSBox_destroy $via_sbox
      incr joins -1
    }
  }
  puts [format "side straps: %d straps added, %d TopVia2 joins, %d crossings left without one, %d straps left out unjoined" \
    $kept $joins $missing $dropped]
}
