# Shapinsay-FGX pad ring check

set root [file normalize [file join [file dirname [info script]] ..]]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/shapinsay"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$results/final/6_final.odb"}]
set findings 0

proc finding {message} {
  global findings
  incr findings
  puts "finding: $message"
}

proc finish {} {
  global findings
  if {$findings} {
    puts "FAIL check_pad_ring: $findings [expr {$findings == 1 ? {finding} : {findings}}]"
    exit 1
  }
  puts "PASS check_pad_ring"
  exit 0
}

# Read the database
puts "checking the pad ring of $design"
if {![file readable $design] || [catch {read_db $design} message]} {
  finding "cannot read $design"
  finish
}
set block [ord::get_db_block]
set die [$block getDieArea]

# Take the plan from *Shapinsay-FGX floorplan and flow*, Pad ring
# Signal pads are named, supply pads are counted by kind.
set plan {
  north {
    signals {tx_data_11 tx_data_10 tx_data_9 tx_clk tx_frame tx_data_8 tx_data_7 tx_data_6 tx_data_5
             tx_data_4 tx_data_3 tx_data_2 tx_data_1 tx_data_0}
    supplies {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  }
  east {
    signals {rx_data_7 rx_data_6 rx_data_5 rx_data_4 rx_clk rx_frame rx_data_15 rx_data_14 rx_data_13
             rx_data_12 rx_data_11 rx_data_10 rx_data_9 rx_data_8}
    supplies {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  }
  south {
    signals {core_clk rx_data_3 rx_data_2 rx_data_1 rx_data_0}
    supplies {VDD 2 VSS 2 IOVDD 0 IOVSS 0}
  }
  west {
    signals {bist_mode scan_en scan_mode rst_n spi_miso spi_mosi spi_cs_n spi_sck tx_data_15 tx_data_14
             tx_data_13 tx_data_12}
    supplies {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  }
}
set supply_kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

# Find the side of a cell from the nearest die edge
proc side_of {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best ""
  foreach {side distance} [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
      east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]] {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

# Sort the ring cells
set pads {}
set corners 0
set fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    lappend pads $inst
  } elseif {$master eq "sg13g2_Corner"} {
    incr corners
  } elseif {[string match sg13g2_Filler* $master]} {
    incr fillers
  }
}
puts "[llength $pads] pads, $corners corner cells, $fillers pad fillers"
if {[llength $pads] != 61} {
  finding "the ring holds [llength $pads] pads, 61 are planned"
}
if {$corners != 4} {
  finding "the ring holds $corners corner cells, 4 are needed"
}

# Group the pads by side, each in order along its row
set sides [dict create north {} east {} south {} west {}]
set side_of_pad [dict create]
foreach inst $pads {
  set side [side_of $inst]
  dict lappend sides $side $inst
  dict set side_of_pad [string map {u_pads.u_pad_ {}} [$inst getName]] $side
}
proc along {a b} {
  if {[side_of $a] in {north south}} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
  }
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}
dict for {side list} $sides {
  dict set sides $side [lsort -command along $list]
}

# Check the signal pads against their planned sides
set planned_signals {}
dict for {side entry} $plan {
  foreach name [dict get $entry signals] {
    lappend planned_signals $name
    if {![dict exists $side_of_pad $name]} {
      finding "u_pads.u_pad_$name is missing"
    } elseif {[dict get $side_of_pad $name] ne $side} {
      finding "u_pads.u_pad_$name is on the [dict get $side_of_pad $name] side, planned on the $side side"
    }
  }
}
foreach inst $pads {
  set name [string map {u_pads.u_pad_ {}} [$inst getName]]
  if {![dict exists $supply_kinds [[$inst getMaster] getName]] && $name ni $planned_signals} {
    finding "[$inst getName] is on the [side_of $inst] side and not in the plan"
  }
}

# Count the supply pads on each side
set totals [dict create VDD 0 VSS 0 IOVDD 0 IOVSS 0]
dict for {side list} $sides {
  set here [dict create VDD {} VSS {} IOVDD {} IOVSS {}]
  foreach inst $list {
    set master [[$inst getMaster] getName]
    if {[dict exists $supply_kinds $master]} {
      dict lappend here [dict get $supply_kinds $master] [$inst getName]
    }
  }
  set counts {}
  dict for {kind names} $here {
    set planned [dict get $plan $side supplies $kind]
    dict incr totals $kind [llength $names]
    lappend counts "[llength $names] $kind"
    if {[llength $names] != $planned} {
      finding "the $side side has [llength $names] $kind pads ([join $names {, }]), planned $planned"
    }
  }
  set planned_count [expr {[llength [dict get $plan $side signals]] + [tcl::mathop::+ {*}[dict values [dict get $plan $side supplies]]]}]
  puts [format "%-5s %2d pads, planned %2d (%s)" $side [llength $list] $planned_count [join $counts {, }]]
  foreach kind {VDD VSS} {
    if {![llength [dict get $here $kind]]} {
      finding "the $side side has no $kind pad"
    }
  }
}
foreach kind {VDD VSS} {
  if {[dict get $totals $kind] != 5} {
    finding "the ring holds [dict get $totals $kind] $kind pads, 5 are planned"
  }
}

# Check that core_clk leads the south row from the southwest corner
set south [dict get $sides south]
set first [expr {[llength $south] ? [[lindex $south 0] getName] : "no pad"}]
puts "south side's pad nearest the southwest corner: $first"
if {$first ne "u_pads.u_pad_core_clk"} {
  finding "the south side's pad nearest the southwest corner is $first, not u_pads.u_pad_core_clk"
}

# Collect each supply net's shapes outside the core
# A via stands for its two metal boxes, which share a via number.
set core [$block getCoreArea]
set via_count 0
foreach net {VDD VSS} {
  set supply_shapes($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] > [$core xMin] && [$sbox yMin] > [$core yMin] &&
          [$sbox xMax] < [$core xMax] && [$sbox yMax] < [$core yMax]} continue
      if {![$sbox isVia]} {
        lappend supply_shapes($net) [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] \
          [$sbox xMax] [$sbox yMax] [expr {[$sbox getWireShapeType] eq "RING"}] ""]
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] x y
      incr via_count
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne [$via getBottomLayer] && $layer ne [$via getTopLayer]} continue
        lappend supply_shapes($net) [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] 0 $via_count]
      }
    }
  }
}

# Check that every core supply pad is joined to the core ring of its net
# The search starts from the shapes that overlap the pad and follows same-layer overlaps and vias,
# but only within the stretch between the pad and the core.
set supply_pads 0
set joined_pads 0
foreach inst $pads {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  incr supply_pads
  set net [dict get $supply_kinds $master]
  set pad [$inst getBBox]
  set window [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
  switch [side_of $inst] {
    south { lset window 3 [$core yMin] }
    north { lset window 1 [$core yMax] }
    west { lset window 2 [$core xMin] }
    east { lset window 0 [$core xMax] }
  }
  lassign $window wx0 wy0 wx1 wy1

  # Clip the shapes to the stretch
  set nodes {}
  foreach shape $supply_shapes($net) {
    lassign $shape layer x0 y0 x1 y1 ring via
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend nodes [list $layer $x0 $y0 $x1 $y1 $ring $via]
    }
  }

  # Walk from the pad towards a ring
  set queue {}
  set seen [lrepeat [llength $nodes] 0]
  for {set i 0} {$i < [llength $nodes]} {incr i} {
    lassign [lindex $nodes $i] layer x0 y0 x1 y1
    if {$x1 > [$pad xMin] && $x0 < [$pad xMax] && $y1 > [$pad yMin] && $y0 < [$pad yMax]} {
      lappend queue $i
      lset seen $i 1
    }
  }
  set joined 0
  while {[llength $queue] && !$joined} {
    set queue [lassign $queue i]
    lassign [lindex $nodes $i] layer x0 y0 x1 y1 ring via
    if {$ring} {
      set joined 1
      break
    }
    for {set j 0} {$j < [llength $nodes]} {incr j} {
      if {[lindex $seen $j]} continue
      lassign [lindex $nodes $j] other ox0 oy0 ox1 oy1 - other_via
      if {($via ne "" && $other_via eq $via) ||
          ($other eq $layer && $ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1)} {
        lappend queue $j
        lset seen $j 1
      }
    }
  }
  if {$joined} {
    incr joined_pads
  } else {
    finding "[$inst getName] is not joined to the $net core ring"
  }
}
puts "core supply pads joined to their core ring: $joined_pads of $supply_pads"

finish
