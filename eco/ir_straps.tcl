# Shapinsay-FGX IR ECO supply shapes
# Needs top_metal_shapes from flow/pdn.tcl, sourced with ::pdn_procs_only set.

# Convert um to database units
proc eco_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Overlap of two boxes {x0 y0 x1 y1}, or "" when they do not overlap
proc eco_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} { return "" }
  return [list $x0 $y0 $x1 $y1]
}

# The core grid's straps of one net on one top metal: shapes of the strap width whose offset from
# the longest such strap of the net is a whole number of grid pitches
proc eco_core_straps {net layer width pitch} {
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

# Cut a strap box into the pieces that keep the layer's spacing from every shape of another net,
# and from every shape of its own net that it would only touch at an end; pieces shorter than the
# minimum length are dropped
proc eco_clear_pieces {box layer net shapes min_length} {
  set tech [ord::get_db_tech]
  set space [[$tech findLayer $layer] getSpacing]
  set wide_space [eco_um 5]
  set upright [expr {$layer eq "TopMetal1"}]
  lassign $box x0 y0 x1 y1
  set lo [expr {$upright ? $y0 : $x0}]
  set hi [expr {$upright ? $y1 : $x1}]
  set blocked {}
  foreach shape $shapes {
    lassign $shape owner on ox0 oy0 ox1 oy1 type
    if {$on ne $layer} continue
    # A shape of the strap's own net that it overlaps merges with it; one that it only nears
    # needs the spacing as much as another net's
    if {$owner eq $net && $ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} continue
    # TM2.bR and its TopMetal1 twin: 5 um beside wide lines that run along the strap
    set need [expr {min($ox1 - $ox0, $oy1 - $oy0) > [eco_um 5] ? max($space, $wide_space) : $space}]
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
  # Keep the ends on the 10 nm grid
  return [lmap piece $pieces {
    lassign $piece a b
    set a [expr {($a + 9) / 10 * 10}]
    set b [expr {$b / 10 * 10}]
    expr {$upright ? [list $x0 $a $x1 $b] : [list $a $y0 $b $y1]}
  }]
}

# Add a strap beside each core strap of both nets on both top metals, shifted by the given
# distance across it, and join every new strap to each top-metal shape of its net that it crosses.
# Returns the new straps as {net layer x0 y0 x1 y1}.
proc eco_add_straps {shift_um width_um pitch_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set shift [eco_um $shift_um]
  set width [eco_um $width_um]
  set pitch [eco_um $pitch_um]
  set shapes [top_metal_shapes $block 1]
  set added {}
  foreach net {VDD VSS} {
    set swire($net) [lindex [[$block findNet $net] getSWires] 0]
    foreach layer {TopMetal1 TopMetal2} {
      set layer_db [$tech findLayer $layer]
      foreach box [eco_core_straps $net $layer $width $pitch] {
        lassign $box x0 y0 x1 y1
        if {$layer eq "TopMetal1"} {
          set moved [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        } else {
          set moved [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
        foreach piece [eco_clear_pieces $moved $layer $net $shapes [eco_um 20]] {
          set sbox [odb::dbSBox_create $swire($net) $layer_db {*}$piece STRIPE]
          set index_of([join [list $net $layer {*}$piece] ,]) [llength $added]
          lappend added [list $net $layer {*}$piece $sbox]
          lappend shapes [list $net $layer {*}$piece STRIPE ""]
        }
      }
    }
  }

  # The grid's TopVia2 definitions by the height of their TopMetal2 box and the width of their
  # TopMetal1 box
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
    foreach box [$via getBoxes] {
      set size([[$box getTechLayer] getName]) [list [$box getDX] [$box getDY]]
    }
    set top_vias([lindex $size(TopMetal2) 1],[lindex $size(TopMetal1) 0]) $via
  }

  # TopVia2 at each crossing of a new strap with a shape of its net on the other layer
  # A crossing gets one only where the grid has a via of exactly its size, and none within 2 um of
  # a via already there, so that no cut lands on or beside another (TV2.a, TV2.b) at the rings and
  # the pad straps.
  set joins 0
  set missing 0
  set shapes [top_metal_shapes $block 1]
  set clearance [eco_um 2]
  set vias {}
  foreach shape $shapes {
    lassign $shape owner on ox0 oy0 ox1 oy1 type
    if {$type eq "VIA" && $on eq "TopMetal2"} { lappend vias [list $ox0 $oy0 $ox1 $oy1] }
  }
  set edges {}
  set index 0
  foreach strap $added {
    lassign $strap net layer sx0 sy0 sx1 sy1
    set other [expr {$layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
    foreach shape $shapes {
      lassign $shape owner on ox0 oy0 ox1 oy1 type
      if {$owner ne $net || $type in {VIA PIN}} continue
      set cross [eco_overlap [list $sx0 $sy0 $sx1 $sy1] [list $ox0 $oy0 $ox1 $oy1]]
      if {$cross eq ""} continue
      set key [join [list $owner $on $ox0 $oy0 $ox1 $oy1] ,]
      set peer [expr {[info exists index_of($key)] ? $index_of($key) : "grid"}]
      # A strap that overlaps a shape of its net on its own layer is joined to it by the overlap
      if {$on eq $layer} {
        if {$peer ne $index} { lappend edges [list $index $peer ""] }
        continue
      }
      lassign $cross cx0 cy0 cx1 cy1
      # A crossing of two new straps is met twice; join it once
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
      if {$near} {
        incr missing
        continue
      }
      set key [expr {$cy1 - $cy0}],[expr {$cx1 - $cx0}]
      if {![info exists top_vias($key)]} {
        incr missing
        continue
      }
      set via $top_vias($key)
      lappend vias $cross
      set via_sbox [odb::dbSBox_create $swire($net) $via [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}] STRIPE]
      lappend edges [list $index $peer $via_sbox]
      incr joins
    }
    incr index
  }

  # Take out the straps that no join ties to the grid, with the vias between them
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
  set kept {}
  set dropped 0
  set index 0
  foreach strap $added {
    if {$index in $tied} {
      lappend kept [lrange $strap 0 5]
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
  puts [format "ir eco: %d straps added, %d TopVia2 joins, %d crossings left without one, %d straps left out unjoined" \
    [llength $kept] $joins $missing $dropped]
  return $kept
}

# Via stacks from the Metal1 rails up to the new TopMetal1 straps, on each rail of the strap's net
# that runs under it inside one of the regions ({x0 y0 x1 y1} in um). The stack copies that of the
# core straps. Returns the stacks as {net x y}; keeps their boxes below TopMetal1 in
# ::eco_lower_boxes as {layer x0 y0 x1 y1 stack}, and each stack's shapes in ::eco_stack_sboxes,
# by the stack's index in the list returned.
proc eco_add_rail_taps {straps regions} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set width [eco_um 4]
  set pattern ""
  set rails {}
  foreach net {VDD VSS} {
    set swire($net) [lindex [[$block findNet $net] getSWires] 0]
    foreach wire [[$block findNet $net] getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia]} {
          if {$pattern ne "" || $net ne "VDD"} continue
          lassign [$sbox getViaXY] x y
          lappend stack_at($x,$y) $sbox
          continue
        }
        if {[[$sbox getTechLayer] getName] eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list $net [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  # The core straps' stack: the vias at one point from Metal1 to a TopMetal1 box as wide as the strap
  foreach key [array names stack_at] {
    set vias [lmap sbox $stack_at($key) {
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      set via
    }]
    set bottom [lsearch -exact [lmap via $vias {[$via getBottomLayer] getName}] Metal1]
    set top 0
    foreach via $vias {
      if {[[$via getTopLayer] getName] ne "TopMetal1"} continue
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDX] == $width} { set top 1 }
      }
    }
    if {$bottom >= 0 && $top && [llength $vias] == 5} {
      set pattern $vias
      set pattern_at [split $key ,]
      break
    }
  }
  # With the Metal5 fill that pdngen puts under the stack's TopVia1, as flow/pdn.tcl's rail taps do
  set fill ""
  if {$pattern ne ""} {
    lassign $pattern_at px py
    foreach sbox [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "DRCFILL"} continue
      if {([$sbox xMin] + [$sbox xMax]) / 2 == $px && ([$sbox yMin] + [$sbox yMax]) / 2 == $py} {
        set fill [list [$sbox getTechLayer] [expr {[$sbox xMin] - $px}] [expr {[$sbox yMin] - $py}] \
          [expr {[$sbox xMax] - $px}] [expr {[$sbox yMax] - $py}]]
      }
    }
  }
  if {$pattern eq ""} {
    utl::error FLW 130 "ir eco: no five-via stack joins a 4 um TopMetal1 strap to a rail"
  }
  # The stacks' boxes below TopMetal1 are kept in ::eco_lower_boxes, for the search of the signal
  # wires that they block
  set lower {Metal1 Metal2 Metal3 Metal4 Metal5}
  set ::eco_lower_boxes {}
  array unset ::eco_stack_sboxes
  set stacks {}
  foreach strap $straps {
    lassign $strap net layer sx0 sy0 sx1 sy1
    if {$layer ne "TopMetal1"} continue
    set middle [expr {($sx0 + $sx1) / 2}]
    foreach rail $rails {
      lassign $rail owner rx0 ry0 rx1 ry1
      if {$owner ne $net || $rx0 > $sx0 || $rx1 < $sx1 || $ry0 < $sy0 || $ry1 > $sy1} continue
      set y [expr {($ry0 + $ry1) / 2}]
      set inside 0
      foreach region $regions {
        lassign [lmap value $region {eco_um $value}] gx0 gy0 gx1 gy1
        if {$middle >= $gx0 && $middle <= $gx1 && $y >= $gy0 && $y <= $gy1} { set inside 1 }
      }
      if {!$inside} continue
      set index [llength $stacks]
      set ::eco_stack_sboxes($index) {}
      foreach via $pattern {
        lappend ::eco_stack_sboxes($index) [odb::dbSBox_create $swire($net) $via $middle $y STRIPE]
        foreach box [$via getBoxes] {
          set box_layer [[$box getTechLayer] getName]
          if {$box_layer in $lower} {
            lappend ::eco_lower_boxes [list $box_layer [expr {[$box xMin] + $middle}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $middle}] [expr {[$box yMax] + $y}] $index]
          }
        }
      }
      if {$fill ne ""} {
        lassign $fill fill_layer fx0 fy0 fx1 fy1
        lappend ::eco_stack_sboxes($index) [odb::dbSBox_create $swire($net) $fill_layer [expr {$middle + $fx0}] \
          [expr {$y + $fy0}] [expr {$middle + $fx1}] [expr {$y + $fy1}] DRCFILL]
        lappend ::eco_lower_boxes [list [$fill_layer getName] [expr {$middle + $fx0}] [expr {$y + $fy0}] \
          [expr {$middle + $fx1}] [expr {$y + $fy1}] $index]
      }
      lappend stacks [list $net $middle $y]
    }
  }
  puts "ir eco: [llength $stacks] rail taps added"
  return $stacks
}
