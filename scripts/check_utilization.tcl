# Shapinsay-FGX starting utilization check

set root [file normalize [file join [file dirname [info script]] ..]]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/shapinsay"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$results/2_floorplan.odb"}]
set findings 0

proc finding {message} {
  global findings
  incr findings
  puts "finding: $message"
}

proc finish {} {
  global findings
  if {$findings} {
    puts "FAIL check_utilization: $findings [expr {$findings == 1 ? {finding} : {findings}}]"
    exit 1
  }
  puts "PASS check_utilization"
  exit 0
}

# Read the floorplan
puts "checking the starting utilization of $design"
if {![info exists ::env(FLOP_AREA_BEFORE_SCAN)]} {
  finding "FLOP_AREA_BEFORE_SCAN is not set; run through make tcl"
  finish
}
if {![file readable $design] || [catch {read_db $design} message]} {
  finding "cannot read $design"
  finish
}
set block [ord::get_db_block]
proc um {dbu} { return [expr {$dbu / 1000.0}] }

# Report the die and the core
foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [um [expr {[$box xMax] - [$box xMin]}]]
  set height [um [expr {[$box yMax] - [$box yMin]}]]
  set size($label) [list $width $height]
  puts [format "%-4s %8.2f x %8.2f um, %12.1f um2" $label $width $height [expr {$width * $height}]]
}
lassign $size(core) core_width core_height
set core_area [expr {$core_width * $core_height}]
if {abs($core_width - $core_height) >= 0.005} {
  finding [format "the core is not square (%.2f x %.2f um)" $core_width $core_height]
}

# Sum the cell and macro areas as the floorplan stage does
# Flops count at their size before scan. Tie cells are left out, because the floorplan stage sized
# the core from the netlist's two ties and repair_tie_fanout has since put one beside every tied pin.
set cell_area 0.0
set macro_area 0.0
set counts [dict create flop 0 cell 0 macro 0 tie 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macro
  } elseif {![$master isCore]} {
    continue
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    dict incr counts tie
  } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
    set cell_area [expr {$cell_area + $::env(FLOP_AREA_BEFORE_SCAN)}]
    dict incr counts flop
  } else {
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cell
  }
}
puts [format "%d logic cells and %d flops (at %s um2): %.1f um2" [dict get $counts cell] [dict get $counts flop] \
  $::env(FLOP_AREA_BEFORE_SCAN) $cell_area]
puts [format "%d macros: %.1f um2" [dict get $counts macro] $macro_area]
puts "[dict get $counts tie] tie cells left out"
if {[dict get $counts flop] == 0 || [dict get $counts macro] == 0 || $core_area <= 0} {
  finding "no flops, macros or core area in $design"
  finish
}

# Compare the utilization with its range around the 53% target
set low 52.0
set high 54.0
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "starting utilization %.2f%%, allowed %.0f%% to %.0f%%" $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  finding [format "starting utilization %.2f%% lies outside %.0f%% to %.0f%%" $utilization $low $high]
}

finish
