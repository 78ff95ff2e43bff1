# Shapinsay-FGX clock network power

proc fail {message} {
  puts "clock_network: error: $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

# Check the inputs
set design [setting CLOCK_NETWORK_DB]
set spef [setting CLOCK_NETWORK_SPEF]
set activity_file [setting CLOCK_NETWORK_ACTIVITY]
set out [setting CLOCK_NETWORK_OUT]
set estimate [expr {[setting CLOCK_NETWORK_ESTIMATE] eq "1"}]
if {$design eq ""} { fail "CLOCK_NETWORK_DB names no database" }
if {![file isfile $design] || ![file readable $design]} { fail "cannot read the database $design" }
if {$spef ne "" && ![file readable $spef]} { fail "cannot read the SPEF $spef" }
if {$activity_file ne "" && ![file readable $activity_file]} { fail "cannot read the activity file $activity_file" }
if {$out eq ""} { fail "CLOCK_NETWORK_OUT names no folder" }
file mkdir $out

source $::env(PROJECT_ROOT)/flow/load.tcl

# Read the typical corner
set stdcell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $stdcell_lib
foreach lib $::env(ADDITIONAL_TYP_LIBS) {
  read_liberty $lib
}
puts "clock_network: reading $design"
if {[catch {read_db $design} message]} { fail "cannot read $design: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$design holds no block" }
set ::clock_tree_built 1
read_stage_sdc 0 0
set scene [sta::cmd_scene]

# Read or estimate the wires
if {$spef ne ""} {
  puts "clock_network: reading $spef"
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
  puts "clock_network: no SPEF, so the wires are estimated from the global routes"
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  puts "clock_network: no SPEF, so the wires are estimated from placement"
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Apply the workload's activity
# The file is parsed rather than sourced, because it ends in loops of its own that set every
# name again through other commands. Its names have dots for the hierarchy and pin dividers and no
# escapes, as get_full_name gives them after that mapping.
set activity_note "none, so the SDC's clock rates and the tool's default input activity"
if {$activity_file ne ""} {
  puts "clock_network: reading $activity_file"
  set in [open $activity_file]
  while {[gets $in line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      set activity([string map {\\ {}} $name]) [list $density $duty]
    }
  }
  close $in
  if {![array size activity]} { fail "$activity_file holds no activity lines" }

  set pin_count 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists activity($name)]} continue
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr pin_count
  }

  # Leave the clock ports to their clocks, which set_power_activity refuses to override
  set port_count 0
  set clock_ports {}
  set output_ports 0
  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {![info exists activity($name)]} continue
    if {[get_property $port direction] ne "input"} {
      incr output_ports
    } elseif {[sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend clock_ports $name
    } else {
      lassign $activity($name) density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
      incr port_count
    }
  }
  set unknown [expr {[array size activity] - $pin_count - $port_count - [llength $clock_ports] - $output_ports}]
  puts "clock_network: [array size activity] activity lines, set on $pin_count pins and $port_count input ports"
  puts "clock_network: not set: [llength $clock_ports] clock ports ([join $clock_ports {, }]),\
    $output_ports output ports, $unknown names not in the database"
  if {$pin_count == 0} { fail "no name of $activity_file is a pin of $design" }
  set activity_note "[file tail $activity_file], $pin_count pins and $port_count input ports set, $unknown names not in the database"
}

# Find the clock roots at the pads
set cells {}
proc add_cell {name tree depth parent input kind} {
  global cells cell
  lappend cells $name
  set cell($name) [dict create tree $tree depth $depth parent $parent input $input kind $kind]
}
proc is_pad {master} {
  return [string match PAD* [$master getType]]
}
set roots {}
foreach {tree pad} {core core_clk line rx_clk spi spi_sck} {
  set inst [$block findInst u_pads.u_pad_$pad]
  if {$inst eq "NULL"} { fail "the pad u_pads.u_pad_$pad is missing" }
  set net [[$inst findITerm p2c] getNet]
  if {$net eq "NULL"} { fail "u_pads.u_pad_$pad/p2c drives no net" }
  add_cell [$inst getName] $tree 0 "" pad pad
  lappend roots [list $net $tree 0 [$inst getName]]
}

# Walk every tree from its pad, through buffers, inverters and the clock gate
# Registers and macro pins end a branch and are counted on their driver.
set queue $roots
set gates {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net tree depth driver
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[info exists cell($name)]} continue
    if {[is_pad $master]} {
      add_cell $name $tree [expr {$depth + 1}] $driver $pin pad
      continue
    }
    if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
      dict incr sinks $driver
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
        lappend queue [list [$output getNet] $next_tree [expr {$depth + 1}] $name]
      }
    }
  }
}
if {![info exists sinks]} { set sinks {} }
puts "clock_network: walked [llength $cells] clock cells from [llength $roots] pads, clock gates: [join $gates {, }]"
if {![llength $gates]} {
  puts "clock_network: warning: no clock gate found, so every clk_trunk_* counts as a hub branch"
}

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

# Sort each cell into its group by name and by place in the tree
foreach name $cells {
  set tree [dict get $cell($name) tree]
  set kind [dict get $cell($name) kind]
  set level ""
  if {$kind eq "pad"} {
    set group pad
  } elseif {$kind eq "gate"} {
    set group clock_gate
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
    if {$tree eq "line"} {
      set group line_tree
    } elseif {$tree eq "spi"} {
      set group spi_tree
    } elseif {[dict exists $sinks $name]} {
      set group tree_leaf
    } else {
      set group tree_level_$level
    }
  } else {
    set group other
  }
  if {$tree eq "gated"} { set group gated_$group }
  dict set cell($name) group $group
  dict set cell($name) level $level
}

# Take each cell's loads, capacitance, slew, activity and power
proc input_cap {cell_name port} {
  global input_caps
  if {![dict exists $input_caps $cell_name/$port]} {
    set lib_pin [lindex [get_lib_pins -quiet */$cell_name/$port] 0]
    dict set input_caps $cell_name/$port [expr {$lib_pin eq "" ? 0.0 : [get_property $lib_pin capacitance]}]
  }
  return [dict get $input_caps $cell_name/$port]
}
set input_caps {}
set origins {}
foreach name $cells {
  set inst [$block findInst $name]
  set sta_inst [sta::find_instance $name]
  set master [[$inst getMaster] getName]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
      break
    }
  }
  set loads 0
  set pin_cap 0.0
  set wire_cap 0.0
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set net [$output getNet]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set sta_net [[sta::find_pin $name/[[$output getMTerm] getName]] net]
    set pin_cap [$sta_net pin_capacitance $scene max]
    set wire_cap [$sta_net wire_capacitance $scene max]
  }
  set input [dict get $cell($name) input]
  set input_pin [sta::find_pin $name/$input]
  set rise_slew [get_property $input_pin slew_max_rise]
  set fall_slew [get_property $input_pin slew_max_fall]
  lassign [get_property $input_pin activity] density duty origin
  dict incr origins $origin
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage
  dict set cell($name) figures [dict create master $master loads $loads pin_cap $pin_cap wire_cap $wire_cap \
    input_cap [expr {[input_cap $master $input] * 1e-12}] rise_slew $rise_slew fall_slew $fall_slew \
    density $density origin $origin internal $internal switching $switching leakage $leakage]
}
puts "clock_network: activity at the clock cells' inputs by origin: $origins"

# Check that the wires reached the clock nets
set clock_wire_cap 0.0
foreach name $cells {
  set clock_wire_cap [expr {$clock_wire_cap + [dict get $cell($name) figures wire_cap]}]
}
if {$clock_wire_cap <= 0} { fail "no clock net has a wire capacitance, so the parasitics do not fit $design" }

# Note each tree's clock rate
set rates {}
foreach name $cells {
  set tree [dict get $cell($name) tree]
  if {[dict get $cell($name) kind] eq "buffer" && ![dict exists $rates $tree]} {
    dict set rates $tree [format "%s %.4g MHz" $tree [expr {[dict get $cell($name) figures density] / 2e6}]]
  }
}
set rate_note "[join [dict values $rates] {, }] at the first buffer of each tree"
puts "clock_network: clock rates, $rate_note"

# Estimate each buffer's power from its switched capacitance and the Liberty's energy tables
# The output's rise and fall energies are looked up at the input slew and the output load, with
# linear extrapolation beyond the tables' edges, and the clock rate is half the input's toggle rate.
if {$estimate} {
  set in [open $stdcell_lib]
  set liberty [read $in]
  close $in
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty -> supply]} { fail "$stdcell_lib states no nom_voltage" }

  proc numbers {text} {
    return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
  }

  proc energy_tables {liberty cell_name} {
    set start [string first "cell ($cell_name)" $liberty]
    if {$start < 0} { return {} }
    set end [string first "\n  cell (" $liberty [expr {$start + 1}]]
    set body [string range $liberty $start [expr {$end < 0 ? "end" : $end}]]
    set table {\((\w+)\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^)]+)\);\s*\}}
    set pattern [format {internal_power \(\) \{\s*related_pin : "A";\s*rise_power %s\s*fall_power %s} $table $table]
    if {![regexp $pattern $body -> template slew_axis load_axis rise_values - - - fall_values]} {
      return {}
    }
    set pattern [format {power_lut_template \(%s\) \{\s*variable_1 : input_transition_time;\s*variable_2 : total_output_net_capacitance;} $template]
    if {![regexp $pattern $liberty]} {
      return {}
    }
    set inverting [regexp {function : "!\(?A\)?";} $body]
    return [list $inverting [numbers $slew_axis] [numbers $load_axis] [numbers $rise_values] [numbers $fall_values]]
  }

  proc segment {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last} {incr i} {
      if {$value < [lindex $axis [expr {$i + 1}]]} break
    }
    return $i
  }

  proc lookup {slew_axis load_axis values slew load} {
    set i [segment $slew_axis $slew]
    set j [segment $load_axis $load]
    set columns [llength $load_axis]
    lassign [lrange $slew_axis $i [expr {$i + 1}]] s0 s1
    lassign [lrange $load_axis $j [expr {$j + 1}]] c0 c1
    set ts [expr {($slew - $s0) / ($s1 - $s0)}]
    set tc [expr {($load - $c0) / ($c1 - $c0)}]
    set v00 [lindex $values [expr {$i * $columns + $j}]]
    set v01 [lindex $values [expr {$i * $columns + $j + 1}]]
    set v10 [lindex $values [expr {($i + 1) * $columns + $j}]]
    set v11 [lindex $values [expr {($i + 1) * $columns + $j + 1}]]
    return [expr {(1 - $ts) * (1 - $tc) * $v00 + (1 - $ts) * $tc * $v01 + $ts * (1 - $tc) * $v10 + $ts * $tc * $v11}]
  }

  set tables {}
  set unestimated {}
  foreach name $cells {
    set figures [dict get $cell($name) figures]
    set master [dict get $figures master]
    if {![dict exists $tables $master]} { dict set tables $master [energy_tables $liberty $master] }
    set energy [dict get $tables $master]
    if {![llength $energy] || [dict get $cell($name) kind] ne "buffer"} {
      dict incr unestimated $master
      continue
    }
    lassign $energy inverting slew_axis load_axis rise_values fall_values
    set frequency [expr {[dict get $figures density] / 2.0}]
    set load [expr {[dict get $figures pin_cap] + [dict get $figures wire_cap]}]
    set rise_slew [dict get $figures [expr {$inverting ? "fall_slew" : "rise_slew"}]]
    set fall_slew [dict get $figures [expr {$inverting ? "rise_slew" : "fall_slew"}]]
    set cycle_energy [expr {[lookup $slew_axis $load_axis $rise_values $rise_slew [expr {$load * 1e12}]] \
      + [lookup $slew_axis $load_axis $fall_values $fall_slew [expr {$load * 1e12}]]}]
    dict set cell($name) estimate [dict create switching [expr {$load * $supply * $supply * $frequency}] \
      internal [expr {$cycle_energy * 1e-12 * $frequency}]]
  }
  puts "clock_network: estimate at V = $supply V (nom_voltage of [file tail $stdcell_lib]), f = half the toggle rate at each input"
  puts "clock_network: not estimated, no single-input energy table: $unestimated"
}

# Write every clock cell
set tsv [open $out/clock_network.tsv w]
set columns {instance cell tree group depth tree_level loads pin_cap_ff wire_cap_ff input_cap_ff input_slew_ns
  activity_per_s activity_origin internal_uw switching_uw leakage_uw total_uw}
if {$estimate} { lappend columns estimate_switching_uw estimate_internal_uw estimate_total_uw }
puts $tsv [join $columns \t]
foreach name $cells {
  set figures [dict get $cell($name) figures]
  dict with figures {
    set total [expr {$internal + $switching + $leakage}]
    set line [list $name $master [dict get $cell($name) tree] [dict get $cell($name) group] [dict get $cell($name) depth] \
      [dict get $cell($name) level] $loads [format %.2f [expr {$pin_cap * 1e15}]] [format %.2f [expr {$wire_cap * 1e15}]] \
      [format %.2f [expr {$input_cap * 1e15}]] [format %.4f [expr {max($rise_slew, $fall_slew)}]] [format %.5g $density] $origin \
      [format %.4f [expr {$internal * 1e6}]] [format %.4f [expr {$switching * 1e6}]] [format %.6f [expr {$leakage * 1e6}]] \
      [format %.4f [expr {$total * 1e6}]]]
  }
  if {$estimate} {
    if {[dict exists $cell($name) estimate]} {
      set guess [dict get $cell($name) estimate]
      lappend line [format %.4f [expr {[dict get $guess switching] * 1e6}]] [format %.4f [expr {[dict get $guess internal] * 1e6}]] \
        [format %.4f [expr {([dict get $guess switching] + [dict get $guess internal]) * 1e6}]]
    } else {
      lappend line - - -
    }
  }
  puts $tsv [join $line \t]
}
close $tsv
puts "clock_network: wrote $out/clock_network.tsv"

# Sum up by group and cell
proc group_rank {group} {
  set order {trunk_to_hub split hub_branch balance tree_level tree_leaf near_sink dummy_load clock_gate
    gated_trunk gated_balance gated_tree_level gated_tree_leaf gated_near_sink gated_dummy_load gated_other
    line_tree spi_tree other pad}
  set base $group
  set number 0
  regexp {^(.*)_(\d+)$} $group -> base number
  set rank [lsearch -exact $order $base]
  if {$rank < 0} { set rank [llength $order] }
  return [format %03d%03d $rank $number]
}
set summary {}
foreach name $cells {
  set key [list [dict get $cell($name) group] [dict get $cell($name) figures master]]
  set figures [dict get $cell($name) figures]
  if {![dict exists $summary $key]} {
    dict set summary $key [dict create count 0 loads {} pin_cap 0.0 wire_cap 0.0 internal 0.0 switching 0.0 leakage 0.0 \
      estimate_switching 0.0 estimate_internal 0.0 estimated 0]
  }
  dict with summary $key {
    incr count
    lappend loads [dict get $figures loads]
    set pin_cap [expr {$pin_cap + [dict get $figures pin_cap]}]
    set wire_cap [expr {$wire_cap + [dict get $figures wire_cap]}]
    set internal [expr {$internal + [dict get $figures internal]}]
    set switching [expr {$switching + [dict get $figures switching]}]
    set leakage [expr {$leakage + [dict get $figures leakage]}]
    if {[dict exists $cell($name) estimate]} {
      set estimate_switching [expr {$estimate_switching + [dict get $cell($name) estimate switching]}]
      set estimate_internal [expr {$estimate_internal + [dict get $cell($name) estimate internal]}]
      incr estimated
    }
  }
}
set keys [lsort -command {apply {{a b} {
  set order [string compare [group_rank [lindex $a 0]] [group_rank [lindex $b 0]]]
  expr {$order ? $order : [string compare [lindex $a 1] [lindex $b 1]]}
}}} [dict keys $summary]]

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
proc difference_mw {watts} {
  return [format %.4f [expr {abs($watts) < 5e-8 ? 0.0 : $watts * 1e3}]]
}
set header {group cell count "mean loads" "max loads" "pin cap pF" "wire cap pF" "internal mW" "switching mW" "total mW"}
set rows {}
set totals [dict create count 0 pin_cap 0.0 wire_cap 0.0 internal 0.0 switching 0.0 leakage 0.0 estimate_switching 0.0 estimate_internal 0.0]
set pad_rows {}
foreach key $keys {
  dict with summary $key {
    set sum 0
    foreach value $loads { incr sum $value }
    set row [list {*}$key $count [format %.1f [expr {double($sum) / $count}]] [tcl::mathfunc::max {*}$loads] \
      [format %.3f [expr {$pin_cap * 1e12}]] [format %.3f [expr {$wire_cap * 1e12}]] [mw $internal] [mw $switching] \
      [mw [expr {$internal + $switching + $leakage}]]]
  }
  if {[lindex $key 0] eq "pad"} {
    lappend pad_rows $row
    continue
  }
  lappend rows $row
  foreach field {count pin_cap wire_cap internal switching leakage estimate_switching estimate_internal} {
    dict set totals $field [expr {[dict get $totals $field] + [dict get $summary $key $field]}]
  }
}
set clock_total [expr {[dict get $totals internal] + [dict get $totals switching] + [dict get $totals leakage]}]
lappend rows [list "all but pads" - [dict get $totals count] - - [format %.3f [expr {[dict get $totals pin_cap] * 1e12}]] \
  [format %.3f [expr {[dict get $totals wire_cap] * 1e12}]] [mw [dict get $totals internal]] [mw [dict get $totals switching]] [mw $clock_total]]
lappend rows {*}$pad_rows

# Name the tree builder's buffers as sign-off's instance list does
set by_name {}
foreach name $cells {
  set master [dict get $cell($name) figures master]
  set figures [dict get $cell($name) figures]
  if {[regexp {^clkbuf_leaf_\d+_clk_trunk_} $name]} {
    set pattern clkbuf_leaf_*_clk_trunk_*
  } elseif {[regexp {^clkbuf_\d+_\d+_\d+_clk_trunk_} $name]} {
    set pattern clkbuf_N_N_N_clk_trunk_*
  } elseif {[regexp {^clkbuf_\d+_\d+__f_clk_trunk_} $name]} {
    set pattern clkbuf_N_N__f_clk_trunk_*
  } elseif {[regexp {^clkbuf_\d+_clk_trunk_} $name]} {
    set pattern clkbuf_N_clk_trunk_*
  } elseif {[string match clkload* $name]} {
    set pattern clkload*
  } else {
    continue
  }
  set key [list $pattern $master]
  if {![dict exists $by_name $key]} { dict set by_name $key [dict create count 0 watts 0.0] }
  dict with by_name $key {
    incr count
    set watts [expr {$watts + [dict get $figures internal] + [dict get $figures switching] + [dict get $figures leakage]}]
  }
}
set name_rows {}
foreach key [lsort [dict keys $by_name]] {
  lappend name_rows [list {*}$key [dict get $by_name $key count] [mw [dict get $by_name $key watts]]]
}

# Take report_power's groups at the same activity
report_power > $out/power.rpt
set power_groups {}
foreach group {Total Sequential Combinational Clock Macro Pad} figures [lmap {a b c d} [sta::design_power $scene] {list $a $b $c $d}] {
  dict set power_groups $group $figures
}
set power_rows {}
foreach group {Clock Sequential Combinational Macro Pad Total} {
  lassign [dict get $power_groups $group] internal switching leakage total
  lappend power_rows [list $group [mw $internal] [mw $switching] [format %.4f [expr {$leakage * 1e3}]] [mw $total]]
}
set report_clock [lindex [dict get $power_groups Clock] 3]

# Find the cells that report_power counts as clock
# A cell is in its Clock group when every output pin carries a clock, so cells without outputs
# (fill, decap, antenna diodes) count there too. Sign-off instead counts every cell with any
# clocked output, pads and macros aside.
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  if {[llength [get_property $pin clocks]]} {
    set clocked($name) 1
  } else {
    set unclocked($name) 1
  }
}
set no_outputs [dict create count 0 watts 0.0]
set outside_walk {}
set outside_watts 0.0
set signoff_watts 0.0
set missing_in_sta {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock] || [is_pad $master]} continue
  set watts [lindex [sta::instance_power $inst $scene] 3]
  if {[info exists clocked($name)]} {
    set signoff_watts [expr {$signoff_watts + $watts}]
  }
  if {![info exists clocked($name)] && ![info exists unclocked($name)]} {
    dict incr no_outputs count
    dict set no_outputs watts [expr {[dict get $no_outputs watts] + $watts}]
  } elseif {[info exists clocked($name)] && ![info exists unclocked($name)] && ![info exists cell($name)]} {
    lappend outside_walk $name
    set outside_watts [expr {$outside_watts + $watts}]
  } elseif {[info exists cell($name)] && [info exists unclocked($name)]} {
    lappend missing_in_sta $name
  }
}
set missing_watts 0.0
foreach name $missing_in_sta {
  dict with cell($name) figures {
    set missing_watts [expr {$missing_watts + $internal + $switching + $leakage}]
  }
}
set unexplained [expr {$report_clock - ($clock_total - $missing_watts) - [dict get $no_outputs watts] - $outside_watts}]
set check_rows [list \
  [list "clock cells of this table, pads aside" [mw $clock_total]] \
  [list "report_power Clock group" [mw $report_clock]] \
  [list "difference, report_power less this table" [difference_mw [expr {$report_clock - $clock_total}]]] \
  [list "of it, [dict get $no_outputs count] cells without outputs" [difference_mw [dict get $no_outputs watts]]] \
  [list "of it, [llength $outside_walk] clock cells outside the walk" [difference_mw $outside_watts]] \
  [list "of it, [llength $missing_in_sta] walked cells with an unclocked output" [difference_mw [expr {0.0 - $missing_watts}]]] \
  [list "unexplained" [difference_mw $unexplained]] \
  [list "sign-off's grouping, any clocked output" [mw $signoff_watts]]]

# Compare the estimate with the timer's figures by group
proc ratio {value reference} {
  if {$reference <= 0} { return - }
  return [format %.3f [expr {$value / $reference}]]
}
set estimate_rows {}
if {$estimate} {
  set by_group {}
  foreach key $keys {
    set group [lindex $key 0]
    if {$group eq "pad"} continue
    dict with summary $key {
      if {!$estimated} continue
      if {![dict exists $by_group $group]} { dict set by_group $group [dict create count 0 timer 0.0 switching 0.0 internal 0.0] }
      foreach {field value} [list count $estimated timer [expr {$internal + $switching}] switching $estimate_switching internal $estimate_internal] {
        dict set by_group $group $field [expr {[dict get $by_group $group $field] + $value}]
      }
    }
  }
  set timer_sum 0.0
  set estimate_sum 0.0
  dict for {group figures} $by_group {
    dict with figures {
      set guess [expr {$switching + $internal}]
      lappend estimate_rows [list $group $count [mw $timer] [mw $switching] [mw $internal] [mw $guess] [ratio $guess $timer]]
      set timer_sum [expr {$timer_sum + $timer}]
      set estimate_sum [expr {$estimate_sum + $guess}]
    }
  }
  lappend estimate_rows [list "all estimated" - [mw $timer_sum] - - [mw $estimate_sum] [ratio $estimate_sum $timer_sum]]
}

# Render the tables as plain text and as RST
proc text_table {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  set lines {}
  foreach row [list $header {*}$rows] {
    set fields [list [format %-*s [lindex $widths 0] [lindex $row 0]]]
    foreach width [lrange $widths 1 end] value [lrange $row 1 end] {
      lappend fields [format %*s $width $value]
    }
    lappend lines [string trimright [join $fields "  "]]
    if {$row eq $header} { lappend lines [string repeat - [string length [lindex $lines end]]] }
  }
  return [join $lines \n]
}
proc rst_table {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [list $header {*}$rows] {
    lappend lines [string trimright [join [lmap width $widths value $row {format %-*s $width $value}] "  "]]
    if {$row eq $header} { lappend lines $rule }
  }
  lappend lines $rule
  return [join $lines \n]
}

set power_header {group "internal mW" "switching mW" "leakage mW" "total mW"}
set check_header {figure mW}
set name_header {"name pattern" cell count "total mW"}
set estimate_header {group cells "timer mW" "estimate switching mW" "estimate internal mW" "estimate mW" "estimate / timer"}
set origin_names {clock "at the SDC's clock rate" user "from the activity file" propagated "propagated by the timer"}
set origin_note {}
dict for {origin count} $origins {
  lappend origin_note "$count [expr {[dict exists $origin_names $origin] ? [dict get $origin_names $origin] : $origin}]"
}
set origin_note [join $origin_note {, }]
set context [list "design: $design" "corner: typical, [file tail $stdcell_lib]" "parasitics: $parasitics" "activity: $activity_note" \
  "clock cell inputs: $origin_note" "clock rates: $rate_note"]

set text [open $out/summary.txt w]
puts $text "[join $context \n]\n"
puts $text "Clock cells by group and cell\n[text_table $header $rows]\n"
puts $text "report_power by group\n[text_table $power_header $power_rows]\n"
puts $text "Clock group check\n[text_table $check_header $check_rows]\n"
puts $text "Tree builder's buffers and dummy loads by name\n[text_table $name_header $name_rows]"
if {$estimate} {
  puts $text "\nEstimate, C V^2 f plus the Liberty's energy per cycle times f, V = $supply V, f half the toggle rate at each input,"
  puts $text "energy per cycle from the rise_power and fall_power tables at the input slew and output load\n[text_table $estimate_header $estimate_rows]"
}
close $text

set rst [open $out/summary.rst w]
puts $rst "Clock cells by group and cell at the typical corner. Parasitics are $parasitics.\n\n[rst_table $header $rows]\n"
puts $rst "Power by report_power group at the same activity.\n\n[rst_table $power_header $power_rows]\n"
puts $rst "Clock group check.\n\n[rst_table $check_header $check_rows]"
if {$estimate} {
  puts $rst "\nEstimate against the timer by group, at V = $supply V.\n\n[rst_table $estimate_header $estimate_rows]"
}
close $rst

set text [open $out/summary.txt]
puts [read $text]
close $text
puts "clock_network: wrote $out/summary.txt, $out/summary.rst and $out/power.rpt"
if {[llength $outside_walk]} { puts "clock_network: clock cells outside the walk: [join [lrange $outside_walk 0 9] {, }]" }
if {[llength $missing_in_sta]} { puts "clock_network: walked cells with an unclocked output: [join [lrange $missing_in_sta 0 9] {, }]" }

# Fail when the walk leaves part of the clock network unexplained
if {abs($unexplained) > 0.01 * $report_clock} {
  fail [format "the walk leaves %.3f mW of report_power's Clock group unexplained" [expr {$unexplained * 1e3}]]
}
