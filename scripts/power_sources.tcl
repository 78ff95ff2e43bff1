# Shapinsay-FGX supply feed points
# Prints the [power] sources of the sign-off configurations, one point for each bonded supply pad:
# the middle of the overlap between a strap of the rail and the pad's core-side supply band, where
# the own IR map feeds the rail too. Run with make tcl SCRIPT=scripts/power_sources.tcl.

set root [file normalize [file dirname [info script]]/..]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/shapinsay"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$results/final/6_final.odb"}]
read_db $design
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

set lines {}
foreach net {VDD VSS} {
  set pin [string tolower $net]
  set points {}
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    if {![string match "u_pads.u_pad_${pin}_*" $inst]} continue
    set inst [$block findInst $inst]
    # The pad's core-side supply bands on the top two metals; the 3 um shapes at its outer edge are
    # left out
    set bands {}
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry tech_layer rect
      if {[$tech_layer getName] in {TopMetal1 TopMetal2} && min([$rect dx], [$rect dy]) > 5 * $um} {
        lappend bands $rect
      }
    }
    set found ""
    foreach layer {TopMetal2 TopMetal1} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
          foreach band $bands {
            set x0 [expr {max([$box xMin], [$band xMin])}]
            set y0 [expr {max([$box yMin], [$band yMin])}]
            set x1 [expr {min([$box xMax], [$band xMax])}]
            set y1 [expr {min([$box yMax], [$band yMax])}]
            if {$x1 <= $x0 || $y1 <= $y0} continue
            set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
            if {$found eq "" || $area > [lindex $found 3]} {
              set found [list $layer [expr {($x0 + $x1) / 2.0 / $um}] [expr {($y0 + $y1) / 2.0 / $um}] $area]
            }
          }
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      utl::error FLW 120 "power_sources: no strap of $net lands on the supply band of [$inst getName]"
    }
    lassign $found layer x y
    lappend points [format {["%s", %.2f, %.2f]} $layer $x $y]
    puts "power_sources: [$inst getName] $layer ($x, $y)"
  }
  if {[llength $points] != 5} {
    utl::error FLW 121 "power_sources: $net has [llength $points] supply pads, not 5"
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
}
puts "# The five bonded pads of each core rail, printed by scripts/power_sources.tcl"
foreach line $lines { puts $line }
