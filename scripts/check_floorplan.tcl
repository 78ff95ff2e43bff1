# Shapinsay-FGX floorplan and scan check

source $::env(PROJECT_ROOT)/flow/load.tcl

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$::env(RESULTS_DIR)/3_place.odb"}]
set failed 0
set passed 0

proc check {ok message} {
  global failed passed
  if {$ok} {
    incr passed
    puts "pass: $message"
  } else {
    incr failed
    puts "FAIL: $message"
  }
}

# Read the placed design, as a database or as a DEF
puts "checking $design"
if {[file extension $design] eq ".def"} {
  load_lefs
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
proc um {dbu} { return [expr {$dbu / 1000.0}] }

# Flops and latches by their kit names, so that a DEF without Liberty is judged alike
proc is_flop {master} {
  return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
check [expr {abs($core_width - $core_height) < 0.01}] [format "core is square (%.2f x %.2f um)" $core_width $core_height]

# Flow settings
check [expr {$::env(CORE_UTILIZATION_START) == 53}] "starting utilization setting is 53% ($::env(CORE_UTILIZATION_START))"
check [expr {$::env(MACRO_HALO) == 20}] "macro halo setting is 20 um ($::env(MACRO_HALO))"
check [expr {$::env(MACRO_CHANNEL_MIN) >= 40}] "minimum macro channel is at least 40 um ($::env(MACRO_CHANNEL_MIN))"
foreach name {TRANSMIT_WEST TRANSMIT_CHANNEL RECEIVE_CHANNEL BUFFER_CHANNEL} {
  check [expr {$::env($name) >= $::env(MACRO_CHANNEL_MIN)}] "$name is at least the minimum channel ($::env($name) um)"
}
check [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Classify the instances
set macros {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match sg13g2_IOPad* [$master getName]]} {
    lappend pads $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# Starting utilization, with repair buffers and ties left out and flops at their size before scan
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_tie* $name] || [string match sg13g2_fill* $name]} continue
  if {[is_flop $master]} {
    set cell_area [expr {$cell_area + $::env(FLOP_AREA_BEFORE_SCAN)}]
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check [expr {abs($utilization - $::env(CORE_UTILIZATION_START)) <= 1.5}] \
  [format "utilization of logic and macros is within 1.5 points of %s%% (found %.1f%%)" $::env(CORE_UTILIZATION_START) $utilization]

# Pads by side
proc side_of {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} { set best $side; set nearest $distance }
  }
  return $best
}
# Position along the side: west to east on north and south, south to north on east and west
proc along {inst} {
  set box [$inst getBBox]
  if {[side_of $inst] in {north south}} { return [$box xMin] }
  return [$box yMin]
}

check [expr {[llength $pads] == 61}] "61 pads ([llength $pads])"
set by_side [dict create north {} south {} east {} west {}]
foreach inst $pads {
  dict lappend by_side [side_of $inst] $inst
}
dict for {side list} $by_side {
  set ordered {}
  foreach inst [lsort -command {apply {{a b} {expr {[along $a] - [along $b]}}}} $list] {
    lappend ordered [string map {u_pads.u_pad_ ""} [$inst getName]]
  }
  dict set by_side $side $ordered
  puts "$side ([llength $ordered]): $ordered"
}

foreach {side count} {north 18 east 18 south 9 west 16} {
  check [expr {[llength [dict get $by_side $side]] == $count}] "$count pads on the $side side ([llength [dict get $by_side $side]])"
}

# Pads in a row must not overlap, and a supply pad needs a filler between it and any other pad
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set overlaps {}
set abutting {}
dict for {side list} $by_side {
  set previous ""
  foreach name $list {
    set inst [$block findInst u_pads.u_pad_$name]
    if {$previous ne ""} {
      set a [$previous getBBox]
      set b [$inst getBBox]
      if {$side in {north south}} {
        set space [expr {[$b xMin] - [$a xMax]}]
      } else {
        set space [expr {[$b yMin] - [$a yMax]}]
      }
      if {$space < 0} { lappend overlaps "[$previous getName] [$inst getName]" }
      if {$space == 0 && ([[$previous getMaster] getName] in $supply_masters || [[$inst getMaster] getName] in $supply_masters)} {
        lappend abutting "[$previous getName] [$inst getName]"
      }
    }
    set previous $inst
  }
}
check [expr {[llength $overlaps] == 0}] "no two pads overlap ([llength $overlaps][expr {[llength $overlaps] ? ": [lindex $overlaps 0]" : ""}])"
check [expr {[llength $abutting] == 0}] "no supply pad abuts another pad ([llength $abutting][expr {[llength $abutting] ? ": [lindex $abutting 0]" : ""}])"

set receive {rx_clk rx_frame vdd_0 vss_0 iovdd_0 iovss_0}
set transmit {tx_clk tx_frame vdd_1 vss_1 iovdd_1 iovss_1}
for {set i 0} {$i < 16} {incr i} {
  lappend receive rx_data_$i
  lappend transmit tx_data_$i
}
proc count_on {names side} {
  global by_side
  set count 0
  foreach name $names {
    if {$name in [dict get $by_side $side]} { incr count }
  }
  return $count
}
set south [dict get $by_side south]
set west [dict get $by_side west]
check [expr {[count_on $receive east] == 18 && [count_on $receive south] == 4}] \
  "receive group: 18 pads east, 4 south ([count_on $receive east], [count_on $receive south])"
check [expr {[llength [lsearch -all -inline -regexp [lrange $south end-3 end] {^(rx_|vdd_0|vss_0|iovdd_0|iovss_0)}]] == 4}] \
  "the receive group's south pads stand at the southeast corner ([lrange $south end-3 end])"
check [expr {[count_on $transmit north] == 18 && [count_on $transmit west] == 4}] \
  "transmit group: 18 pads north, 4 west ([count_on $transmit north], [count_on $transmit west])"
check [expr {[llength [lsearch -all -inline -regexp [lrange $west end-3 end] {^(tx_|vdd_1|vss_1|iovdd_1|iovss_1)}]] == 4}] \
  "the transmit group's west pads stand at the northwest corner ([lrange $west end-3 end])"
set control {spi_sck spi_cs_n spi_mosi spi_miso rst_n scan_mode scan_en bist_mode}
check [expr {[count_on $control west] == 8}] "SPI, reset and test pads on the west ([count_on $control west] of 8)"
check [expr {[lindex $south 0] eq "core_clk"}] "core_clk is the south side's pad next to the southwest corner ([lindex $south 0])"

foreach {kind count sides} {vdd 5 4 vss 5 4 iovdd 3 3 iovss 3 3} {
  set total 0
  set covered {}
  dict for {side names} $by_side {
    set here [llength [lsearch -all -regexp $names "^${kind}_\[0-9\]+\$"]]
    incr total $here
    if {$here} { lappend covered $side }
  }
  check [expr {$total == $count && [llength $covered] >= $sides}] \
    "$count [string toupper $kind] pads over $sides sides ($total on [join $covered {, }])"
}

# Macros, their orientation, places and pin edges
proc macro_box {name} {
  set inst [[ord::get_db_block] findInst "u_core.$name.u_sram"]
  if {$inst eq "NULL"} { return {} }
  set box [$inst getBBox]
  return [list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $inst]
}
# The edge that the macro's signal pins lie on, from their shapes in place
proc pin_edge {inst} {
  set box [$inst getBBox]
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set xs [expr {$xs + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set ys [expr {$ys + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {($xs / $count - [$box xMin]) / ([$box xMax] - [$box xMin])}]
  set y [expr {($ys / $count - [$box yMin]) / ([$box yMax] - [$box yMin])}]
  if {$y < 0.1} { return south }
  if {$y > 0.9} { return north }
  if {$x < 0.1} { return west }
  if {$x > 0.9} { return east }
  return middle
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set flush 0.5
set expected {
  u_abuf0   {R0}         south
  u_abuf1   {MX}         north
  u_rx_ctx0 {R0}         south
  u_rx_ctx1 {MX}         north
  u_tx_ctx0 {R90 MXR90}  east
  u_tx_ctx1 {R270 MYR90} west
  u_rx_cal  {R90 MXR90}  east
  u_tx_cal  {MX}         north
}
set found 1
foreach {name orients edge} $expected {
  set box [macro_box $name]
  if {![llength $box]} {
    check 0 "macro u_core.$name.u_sram is in the design"
    set found 0
    continue
  }
  lassign $box orient x0 y0 x1 y1 inst
  set place($name) [list $x0 $y0 $x1 $y1]
  check [expr {$orient in $orients}] "$name is placed [join $orients { or }] (found $orient)"
  check [expr {[pin_edge $inst] eq $edge}] "$name has its pins on its $edge edge (found [pin_edge $inst])"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}}] "$name is fixed (found [$inst getPlacementStatus])"
}

if {$found} {
  lassign $place(u_abuf0) ax0 ay0 ax1 ay1
  lassign $place(u_abuf1) bx0 by0 bx1 by1
  lassign $place(u_rx_ctx0) rx0 ry0 rx1 ry1
  lassign $place(u_rx_ctx1) sx0 sy0 sx1 sy1
  lassign $place(u_tx_ctx0) tx0 ty0 tx1 ty1
  lassign $place(u_tx_ctx1) ux0 uy0 ux1 uy1
  lassign $place(u_rx_cal) cx0 cy0 cx1 cy1
  lassign $place(u_tx_cal) dx0 dy0 dx1 dy1
  check [expr {abs($ax1 - $core_x1) < $flush && abs($ay1 - $core_y1) < $flush}] "u_abuf0 is in the northeast corner"
  check [expr {abs($bx1 - $core_x1) < $flush && $by1 < $ay0}] "u_abuf1 is below u_abuf0 on the east edge"
  set tolerance 5.0
  check [expr {abs(($ay0 - $by1) - $::env(BUFFER_CHANNEL)) <= $tolerance}] \
    [format "buffer channel is %s um (%.1f)" $::env(BUFFER_CHANNEL) [expr {$ay0 - $by1}]]
  check [expr {abs($rx1 - $core_x1) < $flush && abs($sx1 - $core_x1) < $flush}] "receive contexts are on the east edge"
  check [expr {abs($sy0 - $core_y0) < $flush}] "u_rx_ctx1 is in the southeast corner"
  check [expr {abs(($ry0 - $sy1) - $::env(RECEIVE_CHANNEL)) <= $tolerance}] \
    [format "receive channel is %s um (%.1f)" $::env(RECEIVE_CHANNEL) [expr {$ry0 - $sy1}]]
  check [expr {$ry1 < $by0}] "the receive contexts are below the buffers"
  check [expr {abs($ty1 - $core_y1) < $flush && abs($uy1 - $core_y1) < $flush}] "transmit contexts are on the north edge"
  check [expr {abs(($tx0 - $core_x0) - $::env(TRANSMIT_WEST)) <= $tolerance}] \
    [format "u_tx_ctx0 is %s um from the west edge (%.1f)" $::env(TRANSMIT_WEST) [expr {$tx0 - $core_x0}]]
  check [expr {abs(($ux0 - $tx1) - $::env(TRANSMIT_CHANNEL)) <= $tolerance}] \
    [format "transmit channel is %s um (%.1f)" $::env(TRANSMIT_CHANNEL) [expr {$ux0 - $tx1}]]
  check [expr {$ux1 < $ax0}] "u_tx_ctx1 is west of u_abuf0"
  check [expr {$cx1 <= $rx0 && ($cy0 + $cy1) / 2 > $sy1 && ($cy0 + $cy1) / 2 < $ry0}] \
    "u_rx_cal stands at the west end of the receive channel"
  check [expr {$dy1 <= $ty0 && ($dx0 + $dx1) / 2 > $tx1 && ($dx0 + $dx1) / 2 < $ux0}] \
    "u_tx_cal stands at the south end of the transmit channel"
}

# Macros inside the core and two halos apart
set apart [expr {2.0 * $::env(MACRO_HALO)}]
set spacing_ok 1
set inside_ok 1
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  if {[$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax]} {
    set inside_ok 0
    puts "  [[lindex $macros $i] getName] lies outside the core"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([um [$b xMin]] - [um [$a xMax]], [um [$a xMin]] - [um [$b xMax]])}]
    set gap_y [expr {max([um [$b yMin]] - [um [$a yMax]], [um [$a yMin]] - [um [$b yMax]])}]
    if {max($gap_x, $gap_y) < $apart} {
      set spacing_ok 0
      puts "  [[lindex $macros $i] getName] and [[lindex $macros $j] getName] are [format %.1f [expr {max($gap_x, $gap_y)}]] um apart"
    }
  }
}
check $inside_ok "every macro lies inside the core"
check $spacing_ok "macros are at least $apart um apart"

# No standard cell inside a macro's halo
set halo [expr {round($::env(MACRO_HALO) * 1000)}]
set intruders 0
foreach inst $cells {
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMax] > [$m xMin] - $halo && [$c xMin] < [$m xMax] + $halo &&
        [$c yMax] > [$m yMin] - $halo && [$c yMin] < [$m yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] lies in the halo of [$macro getName]" }
    }
  }
}
check [expr {$intruders == 0}] "no standard cell inside a macro halo ($intruders)"

# Scan replacement
set plain {}
set scan 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  if {[string match sg13g2_sdf* [$master getName]]} { incr scan } else { lappend plain [$inst getName] }
}
check [expr {$scan > 0 && [llength $plain] == 0}] "every flop is a scan flop ($scan scan, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}])"

# Scan chains, traced from each rx_data pad through the scan pins
# Buffers and inverters that repair puts on a chain are passed through, and an inverter flips the
# chain's polarity, which the shift simulation covers.
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend pins $iterm }
  }
  return $pins
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# Find the clock root of a flop through the tree's buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    if {![is_repeater [$driver getMaster]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set chains {}
set chained [dict create]
set chain_faults {}
for {set bit 0} {$bit < 16} {incr bit} {
  set pad [$block findInst u_pads.u_pad_rx_data_$bit]
  if {$pad eq "NULL"} {
    lappend chain_faults "rx_data\[$bit\] pad missing"
    continue
  }

  # Walk from the pad to the first scan input
  set frontier [list [[$pad findITerm p2c] getNet]]
  set head NULL
  set steps 0
  while {[llength $frontier] && $head eq "NULL" && $steps < 1000} {
    incr steps
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        set head $inst
      } elseif {[is_repeater [$inst getMaster]] || [string match scan_in_gate_* [$inst getName]]} {
        lappend frontier [output_net $inst]
      }
    }
  }
  if {$head eq "NULL"} {
    lappend chain_faults "rx_data\[$bit\] reaches no scan input"
    continue
  }

  # Follow the chain to the scan output mux
  set chain {}
  set inst $head
  set tail_pin NULL
  while {$inst ne "NULL" && [llength $chain] < 5000} {
    lappend chain $inst
    dict incr chained [$inst getName]
    set next NULL
    set frontier [list [[$inst findITerm Q] getNet]]
    set seen 0
    while {[llength $frontier] && $next eq "NULL" && $seen < 200} {
      incr seen
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [load_pins $net] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          set next $load
        } elseif {[string match scan_out_gate_* [$load getName]]} {
          set tail_pin $iterm
        } elseif {[is_repeater [$load getMaster]]} {
          lappend frontier [output_net $load]
        }
      }
    }
    if {$tail_pin ne "NULL"} break
    set inst $next
  }

  # Check the chain's end, its clock domain and its output pin
  set tail [lindex $chain end]
  set out_ok 0
  if {$tail_pin ne "NULL"} {
    set mux_net NULL
    set gate_net [output_net [$tail_pin getInst]]
    for {set depth 0} {$depth < 16 && $gate_net ne "NULL" && $mux_net eq "NULL"} {incr depth} {
      set next_net NULL
      foreach iterm [load_pins $gate_net] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A1" && [string match sg13g2_mux2_* [[$load getMaster] getName]]} { set mux_net [output_net $load] }
        if {[is_repeater [$load getMaster]]} { set next_net [output_net $load] }
      }
      set gate_net $next_net
    }
    for {set depth 0} {$depth < 16 && $mux_net ne "NULL"} {incr depth} {
      set next_net NULL
      foreach iterm [load_pins $mux_net] {
        if {[[$iterm getInst] getName] eq "u_pads.u_pad_tx_data_$bit" && [[$iterm getMTerm] getName] eq "c2p"} { set out_ok 1 }
        if {[is_repeater [[$iterm getInst] getMaster]]} { set next_net [output_net [$iterm getInst]] }
      }
      if {$out_ok} break
      set mux_net $next_net
    }
  }
  if {!$out_ok} { lappend chain_faults "chain $bit does not end on tx_data\[$bit\]" }
  if {[string match *stage1_q* [$tail getName]]} { lappend chain_faults "chain $bit ends on the synchronizer stage [$tail getName]" }
  set roots [lsort -unique [lmap flop $chain {clock_root $flop}]]
  if {[llength $roots] != 1} { lappend chain_faults "chain $bit spans clock roots $roots" }
  lappend chains [list $bit [llength $chain] $roots]
}

# Every scan flop but the select flag sits in exactly one chain, with its enable on scan_en
set enable [[[$block findInst u_pads.u_pad_scan_en] findITerm p2c] getNet]
set unchained 0
set repeated 0
set loose_enables 0
foreach inst $cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match *u_select_seen [$inst getName]]} continue
  set count [expr {[dict exists $chained [$inst getName]] ? [dict get $chained [$inst getName]] : 0}]
  if {$count == 0} { incr unchained }
  if {$count > 1} { incr repeated }
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $enable} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} { set net NULL; break }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} { incr loose_enables }
}
set lengths [lmap chain $chains {lindex $chain 1}]
check [expr {[llength $chains] >= 1 && [llength $chains] <= 16 && ![llength $chain_faults]}] \
  "scan chains run from rx_data to tx_data, one clock domain each, none ending on a first stage ([llength $chains] chains, lengths $lengths[expr {[llength $chain_faults] ? "; [lrange $chain_faults 0 5]" : ""}])"
check [expr {$unchained == 0 && $repeated == 0}] "every scan flop is in exactly one chain ($unchained left out, $repeated in two)"
check [expr {$loose_enables == 0}] "every scan enable is driven from scan_en ($loose_enables not)"

# Supply layers: TopMetal1 and TopMetal2 carry only the grid, and no signal has special wires there
# Routed signal wires are held to Metal5 on the final DEF by scripts/check_signal_layers.py.
set top_signal {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {$supply} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[string match TopMetal* [[$wire getTechLayer] getName]]} { lappend top_signal [$net getName] }
    }
  }
}
check [expr {[llength $top_signal] == 0}] "no signal wire on TopMetal1 or TopMetal2 ([llength [lsort -unique $top_signal]] nets)"
set grid_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { lappend grid_layers [[$wire getTechLayer] getName] }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
check [expr {"TopMetal1" in $grid_layers && "TopMetal2" in $grid_layers}] "the grid uses TopMetal1 and TopMetal2 ($grid_layers)"

puts "$passed passed, $failed failed"
if {$failed} {
  utl::error FLW 50 "check_floorplan: $failed checks failed on $design"
}
puts "check_floorplan passed"
