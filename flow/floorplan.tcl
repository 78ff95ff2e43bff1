# Shapinsay-FGX floorplan

source $::env(PROJECT_ROOT)/flow/load.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the synthesized netlist
load_views
load_lefs
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_stage_sdc 0 0

# Classify the instances
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match sg13g2_IOPad* $name] || [string match sg13g2_Corner $name]} { return pad }
  if {[string match sg13g2_buf_* $name]} { return buffer }
  if {[string match sg13g2_tie* $name]} { return tie }
  if {[$master isSequential] && ![string match *lgcp* $name]} { return flop }
  return logic
}

proc count_cells {} {
  set counts [dict create macro 0 pad 0 buffer 0 tie 0 flop 0 logic 0]
  set areas [dict create macro 0.0 pad 0.0 buffer 0.0 tie 0.0 flop 0.0 logic 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr counts $kind
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  return [list $counts $areas]
}

# Count the synthesized cells before and after the buffer removal
lassign [count_cells] synth_counts synth_areas
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
lassign [count_cells] counts areas

set flop_area [expr {[dict get $counts flop] * $::env(FLOP_AREA_BEFORE_SCAN)}]
set cell_area [expr {[dict get $areas logic] + [dict get $areas tie] + [dict get $areas buffer] + $flop_area}]
set macro_area [dict get $areas macro]
set logic_cells [expr {[dict get $counts logic] + [dict get $counts flop]}]

set report [open $reports/floorplan_cells.txt w]
foreach {label value} [list \
    "cells after synthesis (pads and macros aside)" [expr {[dict get $synth_counts logic] + [dict get $synth_counts flop] + [dict get $synth_counts buffer] + [dict get $synth_counts tie]}] \
    "buffers after synthesis" [dict get $synth_counts buffer] \
    "ties" [dict get $counts tie] \
    "logic cells (no buffers, no ties)" $logic_cells \
    "flip-flops" [dict get $counts flop] \
    "macros" [dict get $counts macro] \
    "pads" [dict get $counts pad] \
    "cell area after synthesis, um2" [format %.1f [expr {[dict get $synth_areas logic] + [dict get $synth_areas flop] + [dict get $synth_areas buffer] + [dict get $synth_areas tie]}]] \
    "cell area without buffers, flops at 49 um2, um2" [format %.1f $cell_area] \
    "macro area, um2" [format %.1f $macro_area]] {
  puts $report [format "%-50s %s" $label $value]
  puts [format "%-50s %s" $label $value]
}

# Size a square core at the starting utilization
# initialize_floorplan puts the core's corner on whole sites across and whole rows up from the die's
# origin, and makes it whole rows high, so a square side steps by 30.24 um (63 sites, 8 rows).
set site_width 0.48
set row_height 3.78
set step 30.24
set utilization [expr {$::env(CORE_UTILIZATION_START) / 100.0}]
set side [expr {round(sqrt(($cell_area + $macro_area) / $utilization) / $step) * $step}]
set core_width $side
set core_height $side

# Centre the core in the die, its corner on the site and row grid
# The die is held at the freeze outline, whose pad rows carry the 18 pads of the north and
# east sides with their supply fillers.
set pad_width 80.0
set pad_depth 180.0
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set die_side $::env(DIE_SIDE)
set margin_x [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set margin_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set pad_row [expr {$die_side - 2 * ($io_offset + $pad_depth)}]

# Keep room between the core and the pads for the core ring and the pad strap joins
set ring_extent [expr {$::env(CORE_RING_OFFSET) + 2 * $::env(CORE_RING_WIDTH) + $::env(CORE_RING_SPACING)}]
set gap_min [expr {$ring_extent + $::env(PAD_JOIN_CLEARANCE)}]
set gaps [list [expr {$margin_x - $io_offset - $pad_depth}] [expr {$margin_y - $io_offset - $pad_depth}] \
  [expr {$die_side - $margin_x - $core_width - $io_offset - $pad_depth}] \
  [expr {$die_side - $margin_y - $core_height - $io_offset - $pad_depth}]]
if {[tcl::mathfunc::min {*}$gaps] < $gap_min} {
  utl::error FLW 22 [format "floorplan: the gap from the core to the pads is %.2f um, under the %.2f um that the ring and the strap joins need" \
    [tcl::mathfunc::min {*}$gaps] $gap_min]
}
initialize_floorplan -die_area [list 0 0 $die_side $die_side] -core_area $core_box -site $::env(PLACE_SITE)
puts [format "core %.2f by %.2f um, die %.2f um square, pad row %.2f um, utilization %.2f%%" $core_width $core_height \
  $die_side $pad_row [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-50s %.2f" "core width, um" $core_width]
puts $report [format "%-50s %.2f" "core height, um" $core_height]
puts $report [format "%-50s %.2f" "die side, um" $die_side]
puts $report [format "%-50s %.2f" "pad row, um" $pad_row]
puts $report [format "%-50s %.2f" "least gap for the ring and strap joins, um" $gap_min]
puts $report [format "%-50s %.2f %.2f %.2f %.2f" "gap from core to pads (west, south, east, north), um" {*}$gaps]
puts $report [format "%-50s %.2f" "starting utilization, %" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the routing tracks
# Use the cells' own grid (0.48 um across, 0.42 um up) on Metal1 to Metal5, because the platform's tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
set block [ord::get_db_block]
proc pad {name} {
  set inst [[ord::get_db_block] findInst "u_pads.u_pad_$name"]
  if {$inst eq "NULL"} {
    utl::error FLW 2 "floorplan: pad u_pads.u_pad_$name is missing from the netlist"
  }
  return $inst
}

# Supply pads by master, and the filler that the kit needs beside each of them
# The kit's Vdd and IOVdd pads carry contacts and TopVia2 so near their edges that they break
# Cnt.b and TV2.b against an abutting pad, so every supply pad keeps a 1 um filler from its neighbours.
proc is_supply {name} {
  return [regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[[pad $name] getMaster] getName]]
}
set supply_gap 1.0

# Length of a packed run of pads, with a filler beside every supply pad
proc run_length {names} {
  global pad_width supply_gap
  set length [expr {[llength $names] * $pad_width}]
  for {set i 1} {$i < [llength $names]} {incr i} {
    if {[is_supply [lindex $names [expr {$i - 1}]]] || [is_supply [lindex $names $i]]} {
      set length [expr {$length + $supply_gap}]
    }
  }
  return $length
}

# Split a group into the pads that its own side holds and those that turn the corner
# The group is listed in ring order from the turned end, so the side keeps its last pads.
proc split_group {label names} {
  global pad_row
  set count [llength $names]
  while {$count > 0 && [run_length [lrange $names end-[expr {$count - 1}] end]] > $pad_row} {
    incr count -1
  }
  set turned [lrange $names 0 end-$count]
  set kept [lrange $names end-[expr {$count - 1}] end]
  puts [format "%s: %d pads on its own side, %d turned" $label [llength $kept] [llength $turned]]
  return [list $turned $kept]
}

# Receive group from the south side's east end, then the east side south to north
lassign [split_group "receive group" [concat \
  {rx_data_0 rx_data_1 rx_data_2 rx_data_3 rx_data_4 rx_data_5 rx_data_6 rx_data_7} \
  {vss_0 iovdd_0 rx_clk rx_frame iovss_0 vdd_0} \
  {rx_data_8 rx_data_9 rx_data_10 rx_data_11 rx_data_12 rx_data_13 rx_data_14 rx_data_15}]] \
  receive_turned receive_kept

# Transmit group from the west side's north end, then the north side west to east
lassign [split_group "transmit group" [concat \
  {tx_data_15 tx_data_14 tx_data_13 tx_data_12 tx_data_11 tx_data_10 tx_data_9} \
  {vdd_1 iovss_1 tx_clk tx_frame iovdd_1 vss_1} \
  {tx_data_8 tx_data_7 tx_data_6 tx_data_5 tx_data_4 tx_data_3 tx_data_2 tx_data_1 tx_data_0}]] \
  transmit_turned transmit_kept

# Each side's own pads, then the pads turned onto it at the row's far end
# North and south are listed west to east, east and west south to north.
set sides [dict create]
dict set sides IO_NORTH [list $transmit_kept {}]
dict set sides IO_EAST [list $receive_kept {}]
dict set sides IO_SOUTH [list {core_clk vss_2 vdd_2 vss_3 vdd_3} $receive_turned]
dict set sides IO_WEST [list {bist_mode scan_en scan_mode rst_n vss_4 vdd_4 iovss_2 iovdd_2 spi_miso spi_mosi spi_cs_n spi_sck} $transmit_turned]

set placed 0
dict for {row runs} $sides { incr placed [llength [concat {*}$runs]] }
set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { incr pad_count }
}
if {$placed != $pad_count} {
  utl::error FLW 3 "floorplan: the sides list $placed pads, the netlist has $pad_count"
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place a packed run of pads from a location along the row
proc place_run {row names location} {
  global pad_width supply_gap
  set previous ""
  foreach name $names {
    if {$previous ne "" && ([is_supply $previous] || [is_supply $name])} {
      set location [expr {$location + $supply_gap}]
    }
    place_pad -row $row -location $location [[pad $name] getName]
    set location [expr {$location + $pad_width}]
    set previous $name
  }
}

set row_start [expr {$io_offset + $pad_depth}]
set row_end [expr {$row_start + $pad_row}]
dict for {row runs} $sides {
  lassign $runs own turned
  if {![llength $turned]} {
    # Center a full side, with its slack split at the two corners
    set length [run_length $own]
    if {$length > $pad_row} {
      utl::error FLW 4 [format "floorplan: %s needs %.0f um for its %d pads, the pad row is %.0f um" $row $length [llength $own] $pad_row]
    }
    place_run $row $own [expr {$row_start + floor(($pad_row - $length) / 2)}]
  } else {
    # Pack the turned pads against the corner and spread the side's own pads over the rest
    set free [expr {$pad_row - [run_length $turned]}]
    set count [llength $own]
    set spacing [expr {floor(($free - $count * $pad_width) / ($count + 1))}]
    if {$spacing < $supply_gap} {
      utl::error FLW 4 [format "floorplan: %s has %.0f um left beside its turned pads, too little for its %d own pads" $row $free $count]
    }
    set location [expr {$row_start + $spacing}]
    foreach name $own {
      place_pad -row $row -location $location [[pad $name] getName]
      set location [expr {$location + $pad_width + $spacing}]
    }
    place_run $row $turned [expr {$row_end - [run_length $turned]}]
  }
  puts [format "%-9s %2d pads" $row [llength [concat {*}$runs]]]
  puts $report [format "%-50s %d" "pads on $row" [llength [concat {*}$runs]]]
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

set pad_names {}
dict for {row runs} $sides {
  foreach name [concat {*}$runs] { lappend pad_names [[pad $name] getName] }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_names -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# Put the chip's pins on the signal pads
place_io_terminals u_pads.u_pad_*/pad

# Macros
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set halo $::env(MACRO_HALO)
set channel_min $::env(MACRO_CHANNEL_MIN)

proc macro {name master} {
  set inst [[ord::get_db_block] findInst "u_core.$name.u_sram"]
  if {$inst eq "NULL"} {
    utl::error FLW 5 "floorplan: macro u_core.$name.u_sram is missing from the netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 6 "floorplan: u_core.$name.u_sram is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

set one_port RM_IHPSG13_1P_256x16_c2_bm_bist
set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
set long [expr {[[[ord::get_db] findMaster $two_port] getWidth] / 1000.0}]
set short [expr {[[[ord::get_db] findMaster $two_port] getHeight] / 1000.0}]
set cal_long [expr {[[[ord::get_db] findMaster $one_port] getWidth] / 1000.0}]
set cal_short [expr {[[[ord::get_db] findMaster $one_port] getHeight] / 1000.0}]

# Channel widths and offsets from Shapinsay-FGX floorplan, Macros
set buffer_channel $::env(BUFFER_CHANNEL)
set receive_channel $::env(RECEIVE_CHANNEL)
set transmit_channel $::env(TRANSMIT_CHANNEL)
set transmit_west $::env(TRANSMIT_WEST)
set calendar_gap 60.0
foreach value [list $buffer_channel $receive_channel $transmit_channel $transmit_west $calendar_gap] {
  if {$value < $channel_min} {
    utl::error FLW 7 "floorplan: a channel of $value um is under the minimum of $channel_min um"
  }
}

# Check each row of macros against the core side
proc check_row {label length side} {
  if {$length > $side} {
    utl::error FLW 8 [format "floorplan: the %s needs %.2f um of macros, channels and halos, but the core side is %.2f um" $label $length $side]
  }
  puts [format "%-48s %8.2f of %.2f um" $label $length $side]
  puts $::report [format "%-50s %.2f" "$label, um" $length]
}
check_row "east column (receive, buffers)" [expr {4 * $short + $receive_channel + $channel_min + $buffer_channel}] $core_height
check_row "north row (transmit, buffers)" [expr {$transmit_west + 2 * $short + $transmit_channel + $channel_min + $long}] $core_width
check_row "transmit column with its calendar" [expr {$long + $calendar_gap + $cal_short + $halo}] $core_height
check_row "receive row with its calendar" [expr {$cal_short + $calendar_gap + $long + $halo}] $core_width
check_row "calendar column (receive, transmit)" \
  [expr {$short + $receive_channel / 2 + $cal_long / 2 + 2 * $halo + $cal_short + $calendar_gap + $long}] $core_height

# Snap to the placement grid, relative to the core's origin
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Place an instance so that its outline's lower left corner lands at (x, y) in core coordinates
proc put_macro {inst orient x y} {
  global core_x core_y
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set dx [expr {round(($core_x + $x) * 1000) - [$box xMin]}]
  set dy [expr {round(($core_y + $y) * 1000) - [$box yMin]}]
  $inst setLocation $dx $dy
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-24s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# Alignment buffers in the northeast corner, pin edges facing their channel
set east_x [expr {$core_width - $long}]
set abuf0_y [expr {$core_height - $short}]
set abuf1_y [snap [expr {$abuf0_y - $buffer_channel - $short}] $row_height]
put_macro [macro u_abuf0 $two_port] R0 $east_x $abuf0_y
put_macro [macro u_abuf1 $two_port] MX $east_x $abuf1_y

# Receive contexts in the southeast corner, pin edges facing their channel
# The pair stands low so that the receive calendar stays clear of the transmit calendar.
set rx_ctx1_y 0.0
set rx_ctx0_y [snap [expr {$rx_ctx1_y + $short + $receive_channel}] $row_height]
put_macro [macro u_rx_ctx0 $two_port] R0 $east_x $rx_ctx0_y
put_macro [macro u_rx_ctx1 $two_port] MX $east_x $rx_ctx1_y

# Receive calendar upright at the channel's west end, its pins facing east into the channel
set rx_channel_middle [expr {($rx_ctx1_y + $short + $rx_ctx0_y) / 2}]
set rx_cal_x [snap [expr {$east_x - $calendar_gap - $cal_short}] $site_width]
set rx_cal_y [snap [expr {$rx_channel_middle - $cal_long / 2}] $row_height]
put_macro [macro u_rx_cal $one_port] R90 $rx_cal_x $rx_cal_y

# Transmit contexts upright on the north edge, pin edges facing each other
set tx_y [expr {$core_height - $long}]
set tx_ctx0_x [snap $transmit_west $site_width]
set tx_ctx1_x [snap [expr {$tx_ctx0_x + $short + $transmit_channel}] $site_width]
put_macro [macro u_tx_ctx0 $two_port] R90 $tx_ctx0_x $tx_y
put_macro [macro u_tx_ctx1 $two_port] R270 $tx_ctx1_x $tx_y

# Transmit calendar below the channel's south end, its pins facing north into the channel
set tx_channel_middle [expr {($tx_ctx0_x + $short + $tx_ctx1_x) / 2}]
set tx_cal_x [snap [expr {$tx_channel_middle - $cal_long / 2}] $site_width]
set tx_cal_y [snap [expr {$tx_y - $calendar_gap - $cal_short}] $row_height]
put_macro [macro u_tx_cal $one_port] MX $tx_cal_x $tx_cal_y

# Check that every macro is inside the core and apart from the others by two halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 9 "floorplan: [$inst getName] lies outside the core"
  }
}
set apart [expr {round(2 * $halo * 1000)}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] + $apart && [$b xMin] < [$a xMax] + $apart &&
        [$a yMin] < [$b yMax] + $apart && [$b yMin] < [$a yMax] + $apart} {
      utl::error FLW 10 "floorplan: [[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than two halos"
    }
  }
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Tie cells and routing layers
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

global_connect

close $report
save_stage $results/2_floorplan.odb
