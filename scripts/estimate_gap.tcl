# Shapinsay-FGX slew at the macro input pins, estimated or extracted

# Read one stage's database at both corners
# With GAP_SPEF unset the global route's estimate is used, otherwise the extracted wires.
source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_views
read_db $::env(GAP_DB)
read_stage_sdc 0
if {[info exists ::env(GAP_SPEF)] && $::env(GAP_SPEF) ne ""} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(GAP_SPEF)_$scene.spef
  }
} else {
  set_routing_resources
  global_route
  estimate_parasitics -global_routing
}

# Write the slow-corner slew of every signal input pin of a macro
set out [open $::env(GAP_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    puts $out "$name\t[get_property $pin slew_max]"
    incr count
  }
}
close $out
puts "wrote $count macro input pins to $::env(GAP_OUT)"
