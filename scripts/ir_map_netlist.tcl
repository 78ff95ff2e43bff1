# Shapinsay-FGX netlist for the IR map

set out $::env(IR_MAP_OUT)
read_db $::env(IR_MAP_DB)
set block [ord::get_db_block]

# Find the masters without logic
set physical {}
set cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set signal 1
    }
  }
  if {!$signal || [$master getType] eq "COVER"} {
    lappend physical [$master getName]
  } elseif {![$master isBlock]} {
    lappend cells [$master getName]
  }
}
puts "left out of the netlist: [lsort $physical]"

# Write the netlist and the masters it uses
write_verilog -remove_cells $physical $out/netlist.v
set file [open $out/cells.txt w]
puts $file [join [lsort $cells] \n]
close $file
puts "wrote $out/netlist.v with [llength $cells] kit cell types"
