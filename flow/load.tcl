# Shapinsay-FGX design loading

# Read the slow and fast views and the physical libraries
proc load_views {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc load_lefs {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Read a stage database with its constraints and wire models
proc load_stage {odb} {
  load_views
  read_db $odb
  read_stage_sdc
}

proc read_stage_sdc {{repair 1} {keep 1}} {
  read_sdc $::env(PROJECT_ROOT)/flow/shapinsay_func.sdc
  if {$keep} {
    keep_pad_nets
  }
  if {$repair} {
    read_sdc $::env(PROJECT_ROOT)/flow/shapinsay_repair.sdc
  }
  # Read the fitted wire models of the slow and fast corners
  # A session of one corner has no scene of either name, so it keeps the kit's models.
  if {[llength [sta::scenes]] > 1} {
    source $::env(PROJECT_ROOT)/flow/wire_rc.tcl
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

# Keep the resizer off the signal nets from the pads to the chip's pins
proc keep_pad_nets {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend names [$net getName] }
  }
  set_dont_touch [get_nets $names]
}

# Write a database and report where it went
proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
  puts "saved $odb, [expr {[clock seconds] - $::stage_start}] s into the stage"
}

set ::stage_start [clock seconds]
set_thread_count $::env(NUM_CORES)

# Copy a SPEF with its capacitance scaled through the header's unit
proc scale_spef {source target scale} {
  set in [open $source r]
  set text [read $in]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 90 "scale_spef: $source has no *C_UNIT 1 PF line"
  }
  set out [open $target w]
  puts -nonewline $out $text
  close $out
}

# Extract the routed wires and read them at each corner as sign-off does
# Sign-off extracts once with the kit's rules and scales capacitance to 1.12 times at the slow
# corner and 0.88 times at the fast one. Extraction drops the router's patches, so write the
# database first.
proc extract_corners {base {scenes {slow fast}}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $base.spef
  foreach scene $scenes {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $scene]
    scale_spef $base.spef ${base}_$scene.spef $scale
    if {[llength $scenes] > 1} {
      read_spef -corner $scene ${base}_$scene.spef
    } else {
      read_spef ${base}_$scene.spef
    }
  }
}

# Set the routing layers and the global router's capacity
# Signals stay on Metal2 to Metal5, and the clock tree on Metal4 and Metal5 (vertical and
# horizontal runs). TopMetal1 and TopMetal2 belong to the grid. The kit's usual adjustments of
# 0.65 and 0.5 left overflow in the gcells over the upright macros, where the grid's via stacks
# leave Metal5 little room and nets detour through the narrow channels at the macros' ends, so
# only part of Metal2 and Metal3 is kept for pin access.
proc set_routing_resources {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.0
}
