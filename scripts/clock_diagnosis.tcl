# Shapinsay-FGX clock tree dump for diagnosis

proc fail {message} {
  puts "clock_diagnosis: error: $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

# Check the inputs
set design [setting DIAG_DB]
set spef [setting DIAG_SPEF]
set corner [setting DIAG_CORNER]
set label [setting DIAG_LABEL]
set out [setting DIAG_OUT]
if {$design eq ""} { fail "DIAG_DB names no database" }
if {![file isfile $design] || ![file readable $design]} { fail "cannot read the database $design" }
if {$spef ne "" && ![file readable $spef]} { fail "cannot read the SPEF $spef" }
if {$corner ni {slow typ fast}} { fail "DIAG_CORNER must be slow, typ or fast, not '$corner'" }
if {$out eq ""} { fail "DIAG_OUT names no folder" }
if {$label eq ""} { set label $corner }
file mkdir $out

source $::env(PROJECT_ROOT)/flow/load.tcl

# Read one corner alone
# With several corners loaded, each arrival would be the latest over all of them.
if {$corner eq "typ"} {
  set libs [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(ADDITIONAL_TYP_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
puts "clock_diagnosis: reading $design at the $corner corner"
if {[catch {read_db $design} message]} { fail "cannot read $design: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$design holds no block" }
set ::clock_tree_built 1
read_stage_sdc
if {[get_clocks -quiet core_clk] eq ""} { fail "the constraints define no core_clk" }
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]

# Set the fitted wire models of the corner for estimated wires
# A session of one corner keeps the kit's models, while the stages estimated with the fitted ones
# of flow/wire_rc.tcl, so those are applied here without their corner. The file has no typical
# model, and its slow one is the typical extraction with capacitance times 1.12, so typ divides it.
proc apply_wire_models {corner} {
  set source [expr {$corner eq "fast" ? "fast" : "slow"}]
  set scale [expr {$corner eq "typ" ? 1 / 1.12 : 1.0}]
  set in [open $::env(PROJECT_ROOT)/flow/wire_rc.tcl]
  set caps {}
  while {[gets $in line] >= 0} {
    if {![regexp "^(set_layer_rc|set_wire_rc) -corner $source (.*)\$" $line -> command arguments]} continue
    if {[dict exists $arguments -capacitance]} {
      dict set arguments -capacitance [expr {[dict get $arguments -capacitance] * $scale}]
    }
    $command {*}$arguments
    if {$command eq "set_wire_rc"} {
      dict set caps [string range [lindex $arguments 0] 1 end] [dict get [lrange $arguments 1 end] -capacitance]
    }
  }
  close $in
  if {![dict exists $caps clock] || ![dict exists $caps signal]} {
    fail "flow/wire_rc.tcl has no clock and signal wire models for the $source corner"
  }
  return $caps
}

# Read or estimate the wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set wire_caps {}
if {$spef ne ""} {
  puts "clock_diagnosis: reading $spef"
  if {[catch {read_spef $spef} message]} { fail "cannot read the SPEF $spef: $message" }
  set parasitics "extracted ([file tail $spef])"
} elseif {$routed} {
  fail "$design is routed, so it needs its SPEF in DIAG_SPEF"
} elseif {[grt::have_routes]} {
  set wire_caps [apply_wire_models $corner]
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  set wire_caps [apply_wire_models $corner]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_diagnosis: $parasitics parasitics"

# Walk every tree from its pad, through buffers, inverters and the clock gate
set cells {}
set nets {}
proc add_cell {name tree depth parent input kind} {
  global cells cell
  lappend cells $name
  set cell($name) [dict create tree $tree depth $depth parent $parent input $input kind $kind output ""]
}
set queue {}
foreach {tree pad} {core core_clk line rx_clk spi spi_sck} {
  set inst [$block findInst u_pads.u_pad_$pad]
  if {$inst eq "NULL"} { fail "the pad u_pads.u_pad_$pad is missing" }
  set net [[$inst findITerm p2c] getNet]
  if {$net eq "NULL"} { fail "u_pads.u_pad_$pad/p2c drives no net" }
  add_cell [$inst getName] $tree 0 "" pad pad
  dict set cell([$inst getName]) output [$net getName]
  lappend queue [list $net $tree 0 [$inst getName]]
}
set sink_pins {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net tree depth driver
  set queue [lrange $queue 1 end]
  lappend nets [list $net $driver]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[info exists cell($name)]} continue
    if {[string match PAD* [$master getType]]} {
      add_cell $name $tree [expr {$depth + 1}] $driver $pin pad
      continue
    }
    if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
      lappend sink_pins [list $name/$pin [$master getName] $tree $driver [$net getName]]
      dict incr leaf_loads $driver
      continue
    }
    set kind buffer
    set next_tree $tree
    if {[string match *lgcp* [$master getName]]} {
      set kind gate
      set next_tree gated
      lappend gates $name
    }
    add_cell $name $tree [expr {$depth + 1}] $driver $pin $kind
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set cell($name) output [[$output getNet] getName]
        lappend queue [list [$output getNet] $next_tree [expr {$depth + 1}] $name]
      }
    }
  }
}
if {![info exists gates]} { set gates {} }
if {![info exists leaf_loads]} { set leaf_loads {} }
puts "clock_diagnosis: walked [llength $cells] clock cells and [llength $sink_pins] sink pins, clock gates: [join $gates {, }]"

# Mark the stages ahead of the clock gates, which form the trunk to the hub
foreach gate $gates {
  set parent [dict get $cell($gate) parent]
  while {$parent ne ""} {
    set ahead($parent) 1
    set parent [dict get $cell($parent) parent]
  }
}

# Count the tree builder's levels below each tap
proc tree_level {name} {
  global cell
  set parent [dict get $cell($name) parent]
  while {$parent ne ""} {
    if {[string match clkbuf_* $parent]} { return [expr {[dict get $cell($parent) level] + 1}] }
    if {[dict get $cell($parent) kind] ne "buffer" || [regexp {^clk_(trunk|balance)_} $parent]} { return 1 }
    set parent [dict get $cell($parent) parent]
  }
  return 1
}

# Name each cell's tree level as the clock network report does
foreach name $cells {
  set tree [dict get $cell($name) tree]
  set kind [dict get $cell($name) kind]
  dict set cell($name) level ""
  if {$kind eq "pad"} {
    set group pad
  } elseif {$kind eq "gate"} {
    set group clock_gate
  } elseif {[string match *antenna* [[[$block findInst $name] getMaster] getName]]} {
    set group antenna
  } elseif {[string match clkload* $name]} {
    set group dummy_load
  } elseif {[string match clk_split_* $name]} {
    set group split
  } elseif {[string match clk_near_* $name]} {
    set group near_sink
  } elseif {[string match clk_balance_* $name]} {
    set group balance
  } elseif {[string match clk_trunk_* $name]} {
    set group [expr {$tree eq "gated" ? "trunk" : ([info exists ahead($name)] ? "trunk_to_hub" : "hub_branch")}]
  } elseif {[string match clkbuf_* $name]} {
    set level [tree_level $name]
    dict set cell($name) level $level
    if {[dict exists $leaf_loads $name]} {
      set group [expr {$tree in {line spi} ? "${tree}_leaf" : "tree_leaf"}]
    } else {
      set group [expr {$tree in {line spi} ? "${tree}_level_$level" : "tree_level_$level"}]
    }
  } else {
    set group other
  }
  if {$tree eq "gated"} { set group gated_$group }
  dict set cell($name) group $group
}

# Take a pin's worse slew in ps and its rise arrival in ns
proc pin_figures {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { return {- -} }
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} { lappend slews $value }
  }
  set slew [expr {[llength $slews] ? [format %.1f [expr {[tcl::mathfunc::max {*}$slews] * 1e3}]] : "-"}]
  set arrival [get_property $pin arrival_max_rise]
  set arrival [expr {[string is double -strict $arrival] ? [format %.4f $arrival] : "-"}]
  return [list $slew $arrival]
}

# Write every clock cell's input and every sink pin
set tsv [open $out/${label}_pins.tsv w]
puts $tsv [join {pin instance cell tree level kind slew_ps arrival_ns driver net} \t]
foreach name $cells {
  set input [dict get $cell($name) input]
  set pin_name $name/$input
  if {$input eq "pad"} {
    set pin_name $name/p2c
  }
  lassign [pin_figures $pin_name] slew arrival
  set master [[[$block findInst $name] getMaster] getName]
  set parent [dict get $cell($name) parent]
  set net_name [expr {$parent eq "" ? "-" : [dict get $cell($parent) output]}]
  puts $tsv [join [list $pin_name $name $master [dict get $cell($name) tree] [dict get $cell($name) group] \
    [dict get $cell($name) kind] $slew $arrival [expr {$parent eq "" ? "-" : $parent}] $net_name] \t]
}
foreach entry $sink_pins {
  lassign $entry pin_name master tree driver net_name
  lassign [pin_figures $pin_name] slew arrival
  set group [expr {$tree eq "gated" ? "gated_sink" : ($tree in {line spi} ? "${tree}_sink" : "sink")}]
  puts $tsv [join [list $pin_name [lindex [split $pin_name /] 0] $master $tree $group sink $slew $arrival $driver $net_name] \t]
}
close $tsv

# Collect the register and macro clock pins that core_clk reaches
# all_registers gives the macros' own clock pins but not their BIST clock pins, which take the gated
# core_clk, so every macro input carrying core_clk is counted too.
set core_sinks [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set core_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && "core_clk" in [get_full_name $clocks]} {
      dict set core_sinks [$inst getName]/[[$iterm getMTerm] getName] $pin
    }
  }
}
set tsv [open $out/${label}_sinks.tsv w]
puts $tsv [join {pin arrival_ns} \t]
set reached 0
dict for {name pin} $core_sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  puts $tsv "$name\t[format %.4f $arrival]"
  incr reached
}
close $tsv
puts "clock_diagnosis: [dict size $core_sinks] core_clk sinks, $reached with an arrival"
if {!$reached} { fail "no core_clk sink has an arrival" }

# Measure every tree net's wire
# Routed lengths are the sums of the dbWire segments and global-route lengths those of the stored
# guides, both as report_wire_length gives them. A placed design has neither, so its length is
# the placement estimate's Steiner length, found from the wire capacitance over the wire model's
# capacitance per micron. The estimate takes the signal model for the nets that the pads drive
# (their single loads come out 1.19 times their distance on the clock model, the ratio of the
# two), so those are divided by the signal model.
set length_source steiner
if {$routed} {
  set length_source routed
} elseif {[grt::have_routes]} {
  set length_source global_route
}
set lengths [dict create]
if {$length_source ne "steiner"} {
  set length_file $out/${label}_wire_length.txt
  set names [lmap entry $nets {[lindex $entry 0] getName}]
  report_wire_length -net $names [expr {$routed ? "-detailed_route" : "-global_route"}] -file $length_file
  set in [open $length_file]
  while {[gets $in line] >= 0} {
    if {[regexp {^(drt|grt): (\S+) ([0-9.eE+-]+)} $line -> - name length]} { dict set lengths $name $length }
  }
  close $in
}

set tsv [open $out/${label}_nets.tsv w]
puts $tsv [join {net driver cell level loads wire_cap_pf length_um length_source hpwl_um} \t]
set capped 0
foreach entry $nets {
  lassign $entry net driver
  set name [$net getName]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  set hpwl [expr {[llength $xs] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) : 0.0}]
  set sta_net [sta::find_net $name]
  set wire_cap [expr {$sta_net eq "NULL" || $sta_net eq "" ? 0.0 : [$sta_net wire_capacitance $scene max] * 1e12}]
  if {$wire_cap > 0} { incr capped }
  if {$length_source eq "steiner"} {
    set model [expr {[dict get $cell($driver) kind] eq "pad" ? "signal" : "clock"}]
    set length [format %.1f [expr {$wire_cap / [dict get $wire_caps $model]}]]
  } elseif {[dict exists $lengths $name]} {
    set length [dict get $lengths $name]
  } else {
    set length -
  }
  puts $tsv [join [list $name $driver [[[$block findInst $driver] getMaster] getName] [dict get $cell($driver) group] \
    $loads [format %.5f $wire_cap] $length $length_source [format %.1f $hpwl]] \t]
}
close $tsv
if {!$capped} { fail "no clock net has a wire capacitance, so the parasitics do not fit $design" }
puts "clock_diagnosis: [llength $nets] tree nets, $capped with wire capacitance, lengths from $length_source"

# Note the session's context for the report
set notes [open $out/${label}_context.txt w]
puts $notes "design\t$design"
puts $notes "corner\t$corner"
puts $notes "parasitics\t$parasitics"
puts $notes "length_source\t$length_source"
foreach model {clock signal} {
  puts $notes "${model}_cap_pf_per_um\t[expr {[dict exists $wire_caps $model] ? [dict get $wire_caps $model] : "-"}]"
}
close $notes
puts "clock_diagnosis: wrote $out/${label}_pins.tsv, ${label}_sinks.tsv and ${label}_nets.tsv"
