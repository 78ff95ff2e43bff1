# Shapinsay-FGX core clock insertion and skew check

set root [file normalize [file join [file dirname [info script]] ..]]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/shapinsay"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$results/final/6_final.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set name "check_clock_tree $corner"
set findings 0

proc finding {message} {
  global findings
  incr findings
  puts "finding: $message"
}

proc finish {} {
  global findings name
  if {$findings} {
    puts "FAIL $name: $findings [expr {$findings == 1 ? {finding} : {findings}}]"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

# Read one corner alone
# With both corners loaded, each arrival would be the later of the two.
puts "checking the core clock of $design at the $corner corner"
if {$corner ni {slow fast}} {
  finding "CLOCK_CORNER must be slow or fast, not '$corner'"
  finish
}
if {[catch {
  source $root/flow/load.tcl
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
} message]} {
  finding "cannot load the $corner corner: $message"
  finish
}
if {![file readable $design] || [catch {read_db $design} message]} {
  finding "cannot read $design"
  finish
}
set ::clock_tree_built 1
read_stage_sdc
if {[get_clocks -quiet core_clk] eq ""} {
  finding "the constraints define no core_clk"
  finish
}

# Take the flow's fitted wire models of the corner for estimated wires
# A session of one corner keeps the kit's models, while the flow's stages estimate with those of
# flow/wire_rc.tcl, so that file's lines for this corner are applied without their corner.
proc apply_wire_models {corner} {
  set in [open $::env(PROJECT_ROOT)/flow/wire_rc.tcl]
  set applied 0
  while {[gets $in line] >= 0} {
    if {[regexp "^(set_layer_rc|set_wire_rc) -corner $corner (.*)\$" $line -> command arguments]} {
      $command {*}$arguments
      incr applied
    }
  }
  close $in
  if {!$applied} {
    finding "flow/wire_rc.tcl has no wire models for the $corner corner"
  }
}

# Extract a routed design, estimate a globally routed or placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer sees extracted parasitics only through a SPEF, so the extraction is written and read back
# with the corner's capacitance scale.
if {$routed} {
  file mkdir $::env(REPORTS_DIR)
  extract_corners [file join $::env(REPORTS_DIR) check_clock_tree] [list $corner]
  set parasitics extracted
} elseif {[grt::have_routes]} {
  apply_wire_models $corner
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  apply_wire_models $corner
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$parasitics parasitics"

# Collect the register and macro clock pins that core_clk reaches
# all_registers gives the macros' own clock pins but not their BIST clock pins. The gated BIST clock
# is core_clk behind its clock gate, so its registers and the BIST clock pins are counted too.
set sinks [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && "core_clk" in [get_full_name $clocks]} {
      dict set sinks [get_full_name $pin] $pin
      incr macro_count
    }
  }
}
puts "[expr {[dict size $sinks] - $macro_count}] register and $macro_count macro clock pins on core_clk"

# Take the latest arrival at each sink
set arrivals {}
set unreached 0
dict for {pin_name pin} $sinks {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    incr unreached
  } else {
    lappend arrivals [list $pin_name $value]
  }
}
if {$unreached} {
  finding "$unreached core_clk sinks have no arrival"
}
if {![llength $arrivals]} {
  finding "no core_clk sink found"
  finish
}

# Take the limits from *Shapinsay-FGX specification*, Floorplan and budgets
set insertion_limit 3.5
set skew_limit 0.7

# Read the release's tighter goals, for example CLOCK_TREE_GOALS="slow_skew=0.56 slow_insertion=3.15"
set goals [dict create]
if {[info exists ::env(CLOCK_TREE_GOALS)]} {
  foreach word $::env(CLOCK_TREE_GOALS) {
    if {![regexp {^(slow|fast)_(skew|insertion)=([0-9]*\.?[0-9]+)$} $word -> goal_corner figure value]} {
      finding "cannot read the clock tree goal '$word'"
      continue
    }
    if {$goal_corner eq $corner} { dict set goals $figure $value }
  }
}

# Report insertion and skew with the latest and earliest sinks
set arrivals [lsort -real -index 1 -decreasing $arrivals]
set latest [lindex $arrivals 0 1]
set earliest [lindex $arrivals end 1]
set skew [expr {$latest - $earliest}]
puts [format "%s: core_clk insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d sinks" \
  $corner $latest $insertion_limit $skew $skew_limit [llength $arrivals]]
puts "latest sinks:"
foreach entry [lrange $arrivals 0 9] {
  puts [format "  %7.3f ns  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "earliest sinks:"
foreach entry [lreverse [lrange $arrivals end-9 end]] {
  puts [format "  %7.3f ns  %s" [lindex $entry 1] [lindex $entry 0]]
}

# Judge both figures
if {$latest > $insertion_limit} {
  finding [format "core_clk insertion %.3f ns at %s exceeds %.1f ns (%s)" $latest $corner $insertion_limit [lindex $arrivals 0 0]]
}
if {$skew > $skew_limit} {
  finding [format "core_clk skew %.3f ns at %s exceeds %.1f ns (%s to %s)" $skew $corner $skew_limit \
    [lindex $arrivals end 0] [lindex $arrivals 0 0]]
}
dict for {figure goal} $goals {
  set value [expr {$figure eq "skew" ? $skew : $latest}]
  puts [format "goal: core_clk %s %.3f ns at %s, goal %.3f ns" $figure $value $corner $goal]
  if {$value > $goal} {
    finding [format "core_clk %s %.3f ns at %s misses the goal of %.3f ns" $figure $value $corner $goal]
  }
}

finish
