# Shapinsay-FGX clock tree

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

load_stage $results/3_place.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree settings
# The kit's fanout limit of 8 binds the clock nets too, so no cluster may hold more sinks.
set cluster_size 8
set cluster_diameter 60
set buffer_distance 100
set trunk_spacing 300.0
set tap_count 8

# Buffer sizes by level
# The clock network draws a third of the core's power, most of it in the buffers' own switching. Only
# the trunk keeps buf_16, because its 300 um stages with a buf_8 add 0.26 ns of insertion. The tree's
# levels take a buf_4 and its leaves a buf_2, which drives a cluster of eight registers within the
# clock slew limit. Leaves that miss it are sized up below.
set trunk_buffer sg13g2_buf_16
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set level_buffer sg13g2_buf_4
set tap_root_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_2

proc pad_net {name pin} {
  set inst [[ord::get_db_block] findInst u_pads.u_pad_$name]
  if {$inst eq "NULL"} {
    utl::error FLW 50 "cts: pad u_pads.u_pad_$name is missing"
  }
  return [[$inst findITerm $pin] getNet]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    # Take the pin's own shape on a macro, whose outline is hundreds of microns across.
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [iterm_xy $iterm] }
  }
  return {}
}

proc is_clock_gate {master} {
  return [string match *lgcp* [$master getName]]
}

# Find the clock roots at the pads and behind the BIST clock gate
set core_root [pad_net core_clk p2c]
set line_root [pad_net rx_clk p2c]
set spi_root [pad_net spi_sck p2c]
set gated_roots {}
foreach iterm [$core_root getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[is_clock_gate $master]} {
    lappend gated_roots [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
puts "clock roots: [$core_root getName] [$line_root getName] [$spi_root getName], gated [lmap net $gated_roots {$net getName}]"

# Take the macros' clock pins off their nets
# The tree builder gives macros a tree of their own, clocked well apart from the registers, so the
# pins are hung on the register tree's leaves once it is built, the BIST clock pins on the gated
# tree's leaves.
set macro_pins {}
foreach net [concat [list $core_root] $gated_roots] {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $iterm [$net getName]]
    }
  }
}
foreach entry $macro_pins {
  [lindex $entry 0] disconnect
}
puts "took [llength $macro_pins] macro clock pins off the tree"

# Collect the core clock's sinks
set pad_iterm [[$block findInst u_pads.u_pad_core_clk] findITerm p2c]
set sinks {}
set gates {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq [$pad_iterm getInst]} continue
  if {[is_clock_gate [[$iterm getInst] getMaster]]} {
    lappend gates $iterm
  } else {
    lappend sinks $iterm
  }
}
puts "core clock: [llength $sinks] sinks and [llength $gates] clock gates"

# Find the blocked areas, macros with their halos
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc is_blocked {x y} {
  global blocked core_box
  lassign $core_box x0 y0 x1 y1
  if {$x < $x0 || $y < $y0 || $x > $x1 || $y > $y1} { return 1 }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 1 }
  }
  return 0
}

# Move a point to the nearest free place, searching outwards in steps of 10 um
proc free_point {x y} {
  global dbu
  if {![is_blocked $x $y]} { return [list $x $y] }
  set step [expr {10 * $dbu}]
  for {set ring 1} {$ring < 200} {incr ring} {
    set reach [expr {$ring * $step}]
    foreach {dx dy} [list $reach 0 -$reach 0 0 $reach 0 -$reach $reach $reach -$reach $reach $reach -$reach -$reach -$reach] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {![is_blocked $px $py]} { return [list $px $py] }
    }
  }
  utl::error FLW 51 "cts: no free place near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# Group points around a number of centres by k-means, and return the centres and each point's group
proc group_points {points count} {
  set centres {}
  set total [llength $points]
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $points [expr {($k * $total) / $count}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    set members {}
    foreach point $points {
      lassign $point px py
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lappend members $best
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$sn + 1}]]
    }
    set centres [lmap sum $sums {
      lassign $sum sx sy sn
      expr {$sn ? [list [expr {$sx / $sn}] [expr {$sy / $sn}]] : [list 0 0]}
    }]
  }
  return [list [lmap centre $centres {free_point {*}$centre}] $members]
}

# Group the sinks around the taps
lassign [group_points [lmap iterm $sinks {iterm_xy $iterm}] $tap_count] centres members

# Put the hub at the taps' centre of gravity
set hub_x 0
set hub_y 0
foreach centre $centres {
  set hub_x [expr {$hub_x + [lindex $centre 0] / double($tap_count)}]
  set hub_y [expr {$hub_y + [lindex $centre 1] / double($tap_count)}]
}
lassign [free_point [expr {round($hub_x)}] [expr {round($hub_y)}]] hub_x hub_y

# Place a chain of buffers along an L from one point to another
# Try both corners of the L and take the one that crosses fewer blocked points, so the vertical
# runs stay in the channels between the macros.
proc blocked_length {path} {
  global dbu
  set hits 0
  foreach {from to} [list [lindex $path 0] [lindex $path 1] [lindex $path 1] [lindex $path 2]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max(1, round((abs($x1 - $x0) + abs($y1 - $y0)) / (10.0 * $dbu)))}]
    for {set i 0} {$i <= $steps} {incr i} {
      incr hits [is_blocked [expr {$x0 + ($x1 - $x0) * $i / $steps}] [expr {$y0 + ($y1 - $y0) * $i / $steps}]]
    }
  }
  return $hits
}

proc point_on_path {path fraction} {
  lassign $path a b c
  set first [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  set second [expr {abs([lindex $c 0] - [lindex $b 0]) + abs([lindex $c 1] - [lindex $b 1])}]
  set along [expr {$fraction * ($first + $second)}]
  if {$along <= $first && $first > 0} {
    set t [expr {$along / double($first)}]
    return [list [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $t)}] [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $t)}]]
  }
  set t [expr {$second > 0 ? ($along - $first) / double($second) : 1.0}]
  return [list [expr {round([lindex $b 0] + ([lindex $c 0] - [lindex $b 0]) * $t)}] [expr {round([lindex $b 1] + ([lindex $c 1] - [lindex $b 1]) * $t)}]]
}

proc l_path {from to} {
  set horizontal_first [list $from [list [lindex $to 0] [lindex $from 1]] $to]
  set vertical_first [list $from [list [lindex $from 0] [lindex $to 1]] $to]
  if {[blocked_length $vertical_first] < [blocked_length $horizontal_first]} {
    return $vertical_first
  }
  return $horizontal_first
}

proc path_length {path} {
  lassign $path a b c
  return [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1]) + abs([lindex $c 0] - [lindex $b 0]) + abs([lindex $c 1] - [lindex $b 1])}]
}

set trunk_nets {}
set trunk_count 0

# Insert one trunk buffer at a point, driving a new net, and return that net
proc add_trunk_buffer {input_net x y} {
  global block trunk_buffer trunk_nets trunk_count
  set trunk_master [[ord::get_db] findMaster $trunk_buffer]
  lassign [free_point $x $y] x y
  set name clk_trunk_$trunk_count
  incr trunk_count
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  set width [$trunk_master getWidth]
  set height [$trunk_master getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  lappend trunk_nets $input_net
  return $output
}

# Build the trunk: root at the pad, a chain to the hub, then one chain to each tap
# Every branch from the hub gets the same number of buffers, spaced evenly along its own path,
# so the nearer taps are not clocked early by fewer stages.
set pad_box [$pad_iterm getBBox]
set root_point [free_point [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] [$core yMin]]
foreach iterm [concat $sinks $gates] { $iterm disconnect }
set net [add_trunk_buffer $core_root {*}$root_point]

set spacing [expr {$trunk_spacing * $dbu}]
set path [l_path $root_point [list $hub_x $hub_y]]
set stages [expr {max(1, int(ceil([path_length $path] / $spacing)))}]
for {set i 1} {$i <= $stages} {incr i} {
  set gate_net $net
  set net [add_trunk_buffer $net {*}[point_on_path $path [expr {double($i) / $stages}]]]
}
set hub_net $net

# Clock the BIST gate from the hub's input
# The gate is placed beside the hub, and its registers and the macros' BIST clock pins get a trunk
# of their own below it, with as many stages to its taps as the main branches. It takes the net
# ahead of the hub buffer, so that the hub drives exactly the eight branches and needs no split
# stage. The gate's own delay is balanced once the trees are built.
foreach iterm $gates {
  set inst [$iterm getInst]
  $iterm connect $gate_net
  $inst setLocation [expr {$hub_x + 20 * $dbu}] $hub_y
  $inst setPlacementStatus PLACED
  puts "[$inst getName] clocked from the hub's input"
}

set branch_stages 1
set branch_paths {}
foreach centre $centres {
  set path [l_path [list $hub_x $hub_y] $centre]
  lappend branch_paths $path
  set branch_stages [expr {max($branch_stages, int(ceil([path_length $path] / $spacing)))}]
}
set tap_nets {}
for {set k 0} {$k < $tap_count} {incr k} {
  set net $hub_net
  set path [lindex $branch_paths $k]
  for {set i 1} {$i <= $branch_stages} {incr i} {
    set net [add_trunk_buffer $net {*}[point_on_path $path [expr {double($i) / $branch_stages}]]]
  }
  lappend tap_nets $net
}

# Build the gated trunk from each gate to taps among its own sinks
# Four taps of about 120 sinks each give trees as deep as the main taps' (three levels of eight).
set gated_tap_count 4
set gated_tap_nets {}
foreach root $gated_roots {
  set gated_sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} { lappend gated_sinks $iterm }
  }
  set gate_xy [driver_xy $root]
  lassign [group_points [lmap iterm $gated_sinks {iterm_xy $iterm}] $gated_tap_count] gated_centres gated_members
  foreach iterm $gated_sinks { $iterm disconnect }

  # Drive the gated trunk from one buffer beside the gate, whose weak output cannot drive the
  # branches' wires, and count that buffer as the branches' first stage
  set gated_root [add_trunk_buffer $root {*}$gate_xy]
  set gated_stages [expr {max(1, $branch_stages - 1)}]
  set nets {}
  foreach centre $gated_centres {
    set net $gated_root
    set path [l_path $gate_xy $centre]
    for {set i 1} {$i <= $gated_stages} {incr i} {
      set net [add_trunk_buffer $net {*}[point_on_path $path [expr {double($i) / $gated_stages}]]]
    }
    lappend nets $net
  }
  foreach iterm $gated_sinks member $gated_members {
    $iterm connect [lindex $nets $member]
  }
  puts "gated clock [$root getName]: [llength $gated_sinks] sinks on $gated_tap_count taps"
  lappend gated_tap_nets {*}$nets
}

# Move each sink to its tap
foreach iterm $sinks member $members {
  $iterm connect [lindex $tap_nets $member]
}
for {set k 0} {$k < $tap_count} {incr k} {
  lassign [lindex $centres $k] x y
  puts [format "tap %d at (%.1f, %.1f): %d sinks" $k [expr {$x / $dbu}] [expr {$y / $dbu}] [llength [lsearch -all $members $k]]]
}
puts [format "hub at (%.1f, %.1f), %d stages to the hub, %d to each tap, %d trunk buffers" \
  [expr {$hub_x / $dbu}] [expr {$hub_y / $dbu}] $stages $branch_stages $trunk_count]

# Legalize the trunk before the tree is built from its taps
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement

# Build the trees below the taps and on the other clocks
set clock_nets [concat $tap_nets $gated_tap_nets [list $line_root $spi_root]]
clock_tree_synthesis -clk_nets [lmap net $clock_nets {$net getName}] \
  -buf_list $tree_buffers -root_buf $tap_root_buffer -tree_buf $level_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -sink_clustering_buffer $leaf_buffer \
  -distance_between_buffers $buffer_distance \
  -balance_levels -dont_use_dummy_load -apply_ndr none -repair_clock_nets

# Size the line clock's tree up
# The receive inputs are timed against the line clock at its registers, with no hold margin to
# spare at the fast corner. The small buffers made that tree 0.2 ns later there, and hold repair
# then stopped on the receive pads' kept nets (RSZ-3009). A second tree builder run in the same
# session stops (CTS-0065), so the built tree's buffers are swapped for a stronger size instead.
set line_buffer sg13g2_buf_8
set line_master [[ord::get_db] findMaster $line_buffer]
set queue [list $line_root]
set swapped 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      $inst swapMaster $line_master
      incr swapped
    }
    lappend queue [[$inst findITerm X] getNet]
  }
}
puts "line clock tree: $swapped buffers sized to $line_buffer"

# Find the leaf nets of a tree, those that clock registers
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL"} { set output [[$iterm getInst] findITerm Y] }
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[$master isSequential]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# Hang each macro clock pin on the nearest leaf with room under the fanout limit
set leaves [dict create]
dict set leaves [$core_root getName] [concat {*}[lmap net $tap_nets {leaf_nets $net}]]
foreach net $gated_roots {
  dict set leaves [$net getName] [concat {*}[lmap tap $gated_tap_nets {leaf_nets $tap}]]
}
foreach entry $macro_pins {
  lassign $entry iterm root
  lassign [iterm_xy $iterm] px py
  set best NULL
  set best_distance Inf
  foreach net [dict get $leaves $root] {
    if {[load_count $net] >= $cluster_size} continue
    lassign [driver_xy $net] dx dy
    set distance [expr {abs($px - $dx) + abs($py - $dy)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 52 "cts: no leaf of $root has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / $dbu}]]
}

# Double width and spacing on the trunk
create_ndr -name clock_trunk \
  -width {Metal2:0.40 Metal3:0.40 Metal4:0.40 Metal5:0.40} \
  -spacing {Metal2:0.42 Metal3:0.42 Metal4:0.42 Metal5:0.42}
foreach net [concat $trunk_nets $tap_nets $gated_tap_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Split every clock net that drives more sinks than the fanout limit of 8
# The SPI tree's root came out with 16 clusters, because the cluster size binds only the leaves.
# All its loads move behind new buffers of at most 8 loads each, which the root then drives.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $cluster_size} continue
  set groups [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $cluster_size}] [expr {($group + 1) * $cluster_size - 1}]]
    lassign [iterm_xy [lindex $members 0]] x y
    insert_buffer -buffer_cell $level_buffer -load_pins [lmap iterm $members {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      -buffer_name clk_split_$split -net_name clk_split_${split}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr split
  }
  puts "split clock net [$net getName]: [llength $loads] loads behind $groups buffers"
}

# Bound the clock nets that reach registers and macros
# The tree builder leaves a few registers on upper-level nets that span hundreds of microns, and
# their clock pins then miss the clock slew limit at the typical corner. Such far sinks move behind
# buffers of their own, placed among them.
set sink_reach [expr {120 * $dbu}]
set bounded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [lsearch -exact [list $core_root $line_root $spi_root] $net] >= 0} continue
  set driver [driver_xy $net]
  if {$driver eq ""} continue
  lassign $driver dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    if {[is_clock_gate $master]} continue
    lassign [iterm_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $sink_reach} { lappend far $iterm }
  }
  if {![llength $far]} continue
  # Take more groups until every sink lies within the reach of its group's buffer
  set points [lmap iterm $far {iterm_xy $iterm}]
  for {set groups [expr {([llength $far] + 3) / 4}]} {$groups <= [llength $far]} {incr groups} {
    lassign [group_points $points $groups] centres members
    set spread 0
    foreach point $points member $members {
      lassign $point x y
      lassign [lindex $centres $member] cx cy
      set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$spread <= $sink_reach} break
  }
  for {set k 0} {$k < $groups} {incr k} {
    set loads {}
    foreach iterm $far member $members {
      if {$member == $k} { lappend loads [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    if {![llength $loads]} continue
    lassign [lindex $centres $k] x y
    insert_buffer -buffer_cell $level_buffer -load_pins $loads -buffer_name clk_near_$bounded \
      -net_name clk_near_${bounded}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr bounded
  }
  puts "[$net getName]: [llength $far] sinks over [expr {$sink_reach / $dbu}] um from the driver, behind $groups buffers"
}
puts "added $bounded buffers near far clock sinks"

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Delay the transmit outputs
# Each output pad's rising and falling arcs differ, so at the fast corner tx_data leaves the pad
# before tx_clk does. A delay cell between each output mux and its pad restores output hold.
set tx_delay_cells 1
set tx_delay_cell sg13g2_dlygate4sd3_1
set tx_pads {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pads\.u_pad_tx_(data_\d+|frame)$} [$inst getName]]} { lappend tx_pads $inst }
}
set added 0
foreach pad $tx_pads {
  for {set i 0} {$i < $tx_delay_cells} {incr i} {
    set net [[$pad findITerm c2p] getNet]
    lassign [driver_xy $net] x y
    set name [string map {u_pads.u_pad_ tx_delay_} [$pad getName]]_$i
    insert_buffer -buffer_cell $tx_delay_cell -load_pins [list [$pad getName]/c2p] \
      -buffer_name $name -net_name ${name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr added
  }
}
puts "added $added delay cells on the transmit outputs"
global_connect
set tx_delays [get_cells -quiet tx_delay_*]

# Time the built tree
set ::clock_tree_built 1
read_stage_sdc
estimate_parasitics -placement

# Size the tree's buffers for their loads
# A buffer whose loads see more than 0.16 ns at the slow corner (about 0.11 ns at typical, against
# sign-off's 0.15 ns) takes the next size up. That is most often a leaf with a macro's clock pin far
# away, or a level buffer on a long wire, whose slow edge would also slow the leaves below it.
proc sink_slews {} {
  set slews [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set slews [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slews
}
proc worst_sink_slew {net slews} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {[dict exists $slews $name]} {
      set slew [dict get $slews $name]
    } elseif {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    } else {
      continue
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sink_slew_bound 0.16
for {set round 0} {$round < 3} {incr round} {
  set slews [sink_slews]
  set resized 0
  foreach inst [$block getInsts] {
    set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    if {[worst_sink_slew $output $slews] <= $sink_slew_bound} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    incr resized
  }
  puts "sizing round $round: $resized clock buffers sized up"
  if {!$resized} break
  estimate_parasitics -placement
}

# Balance the taps against each other
# The trees below the taps differ in depth with their sink counts, and the BIST gate adds its own
# delay. One buffer a round goes in at every tap whose latest sink, the macros' BIST clock pins
# included, arrives a stage or more before the latest of all at the slow corner. A tap nearer than
# that is left, since its buffer would overshoot and start a chase.
proc subtree_nets {roots} {
  set names [dict create]
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set names [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL"} { set output [[$iterm getInst] findITerm Y] }
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $names
}
proc tap_latest {taps} {
  set owner [dict create]
  set k 0
  foreach tap $taps {
    foreach name [dict keys [subtree_nets [list $tap]]] { dict set owner $name $k }
    incr k
  }
  set latest [lrepeat [llength $taps] ""]
  set macro_clock_pins [lmap entry $::macro_pins {get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]}]
  foreach pin [concat [all_registers -clock [get_clocks core_clk] -clock_pins] $macro_clock_pins] {
    set value [get_property $pin arrival_max_rise]
    set net [get_nets -quiet -of_objects $pin]
    if {![string is double -strict $value] || $net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $owner $name]} continue
    set k [dict get $owner $name]
    if {[lindex $latest $k] eq "" || $value > [lindex $latest $k 0]} { lset latest $k [list $value [get_full_name $pin]] }
  }
  return $latest
}
proc delay_taps {nets cell} {
  global dbu
  set delayed {}
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    lassign [driver_xy $net] x y
    set first [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0]
    set name clk_balance_[llength [get_cells -quiet clk_balance_*]]
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend delayed [$first getNet]
  }
  return $delayed
}
set taps [concat $tap_nets $gated_tap_nets]
set stage_delay 0.12
for {set round 0} {$round < 12} {incr round} {
  set latest [tap_latest $taps]
  set known [lsort -real -index 0 [lsearch -all -inline -not -exact $latest ""]]
  lassign [lindex $known end] target last_pin
  set early {}
  foreach net $taps entry $latest {
    if {$entry ne "" && $target - [lindex $entry 0] > 0.9 * $stage_delay} { lappend early $net }
  }
  puts [format "balance round %d: latest tap %.3f ns (%s), earliest %.3f ns, %d taps delayed" $round $target \
    $last_pin [lindex $known 0 0] [llength $early]]
  if {$round == 0} {
    foreach net $taps entry $latest { puts "  tap [$net getName]: $entry" }
  }
  if {![llength $early]} break
  set delayed [delay_taps $early $level_buffer]
  set taps [lmap net $taps {
    set k [lsearch -exact $early $net]
    expr {$k < 0 ? $net : [lindex $delayed $k]}
  }]
  estimate_parasitics -placement
}

# Leave the transmit outputs and their delay cells out of the repair and these figures
# With both corners loaded, the forwarded clock tx_clk takes its latency from both, and the
# repair would strip the delay cells for setup or pad the outputs by several ns for hold. The
# clock report judges them one corner a session.
set tx_outputs [get_ports {tx_data[*] tx_frame}]
set_false_path -to $tx_outputs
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
set summary [report_slacks "after the tree"]

# Repair setup, then hold at both corners
set start [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
puts "setup repair took [expr {[clock seconds] - $start}] s"

proc instance_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}
set before [instance_count]
set start [clock seconds]
repair_timing -hold -hold_margin 0.03 -allow_setup_violations -verbose
set hold_cells [expr {[instance_count] - $before}]
puts "hold repair took [expr {[clock seconds] - $start}] s and added $hold_cells cells"

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/4_cts_check.rpt
global_connect
estimate_parasitics -placement

# Report the repaired tree
set summary [concat $summary [report_slacks "after repair"]]
lappend summary "hold cells added: $hold_cells"
set timing [open $reports/4_cts_timing.rpt w]
foreach line $summary { puts $timing $line }
close $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 >> $reports/4_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $reports/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_timing.rpt
report_clock_skew >> $reports/4_cts_timing.rpt
report_design_area

save_stage $results/4_cts_func.odb
