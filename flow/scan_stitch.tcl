# Shapinsay-FGX scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains by clock domain
# The chain numbers are fixed, because the shift-mode constraints name each chain's clock by its
# scan-in and scan-out pin. The BIST registers run on core_clk behind the BIST clock gate and get
# chains of their own, so that no chain crosses from one clock tree to another.
set chain_plan {
  core {0 1 2 3 4 5 6 7 8 9 10}
  bist {11 12}
  spi  {13}
  line {14 15}
}
set band_height [expr {20 * $dbu}]

proc pad_iterm {name pin} {
  set inst [[ord::get_db_block] findInst u_pads.u_pad_$name]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "scan: pad u_pads.u_pad_$name is missing"
  }
  return [$inst findITerm $pin]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name the clock roots
set roots [dict create]
dict set roots [[pad_iterm core_clk p2c] getNet] core
dict set roots [[pad_iterm rx_clk p2c] getNet] line
dict set roots [[pad_iterm spi_sck p2c] getNet] spi
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    dict set roots [[$inst findITerm GCLK] getNet] bist
  }
}

# Sort the scan flops by domain
# u_select_seen is set asynchronously by spi_cs_n, so it would break a chain; it keeps its tied
# scan pins and stays out of every chain.
set domains [dict create core {} bist {} spi {} line {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master]} continue
  if {[string match *u_select_seen [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![dict exists $roots $clock]} {
    utl::error FLW 71 "scan: [$inst getName] is clocked by no known root"
  }
  dict lappend domains [dict get $roots $clock] $inst
}

# Find each synchronizer's second stage
# A chain must not end on a first stage, so each first stage is followed by its own second stage.
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match *stage1_q* [$inst getName]]} continue
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set q [[$inst findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      dict set second_stage [$inst getName] [$iterm getInst]
    }
  }
  if {![dict exists $second_stage [$inst getName]]} {
    utl::error FLW 72 "scan: no second stage found behind [$inst getName]"
  }
}

# Order a domain along a snake in each of its slabs
# The flops are cut into equal vertical slabs, one per chain, and each slab is walked in 20 um
# bands, west to east and back.
proc slab_chains {flops count} {
  global band_height second_stage
  set followers [lmap inst [dict values $second_stage] {$inst getName}]
  set keyed {}
  foreach inst $flops {
    if {[$inst getName] in $followers} continue
    lassign [centre $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set slab [lrange $keyed [expr {($k * $total) / $count}] [expr {(($k + 1) * $total) / $count - 1}]]
    set ordered {}
    foreach item $slab {
      lassign $item inst x y
      set band [expr {$y / $band_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $inst $band $along]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set chain {}
    foreach item $ordered {
      set inst [lindex $item 0]
      lappend chain $inst
      if {[dict exists $second_stage [$inst getName]]} {
        lappend chain [dict get $second_stage [$inst getName]]
      }
    }
    lappend chains $chain
  }
  return $chains
}

# Gate a scan input or output with scan_mode
# The AND gate holds the scan path at a constant outside scan mode, so the functional modes time
# no path from a scan-in pin or into a scan-out pin across clock domains.
set scan_mode_net [[pad_iterm scan_mode p2c] getNet]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
proc scan_gate {name input_net x y} {
  global block and_master scan_mode_net
  set inst [odb::dbInst_create $block $and_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm B] connect $scan_mode_net
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Stitch the chains
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set stitched 0
dict for {domain numbers} $chain_plan {
  set chains [slab_chains [dict get $domains $domain] [llength $numbers]]
  foreach number $numbers chain $chains {
    if {![llength $chain]} {
      utl::error FLW 73 "scan: chain $number in domain $domain is empty"
    }
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    if {[string match *stage1_q* [$tail getName]]} {
      utl::error FLW 74 "scan: chain $number ends on a synchronizer's first stage"
    }

    # Feed the head from rx_data
    set scan_in [[pad_iterm rx_data_$number p2c] getNet]
    set net [scan_gate scan_in_gate_$number $scan_in {*}[centre $head]]
    foreach inst $chain {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # Send the tail to tx_data through the output mux
    # Find the mux by name, because timing-driven placement may have buffered or resized it
    set mux [$block findInst "u_core.u_scan_out.g_bit\\\[$number\\\].u_mux"]
    if {$mux eq "NULL" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
      utl::error FLW 75 "scan: tx_data\[$number\] has no scan output mux"
    }
    set a1 [$mux findITerm A1]
    $a1 disconnect
    $a1 connect [scan_gate scan_out_gate_$number $net {*}[centre $tail]]

    puts $report "chain $number domain $domain length [llength $chain]"
    foreach inst $chain { puts $report [$inst getName] }
    puts "scan chain $number ($domain): [llength $chain] flops, [$head getName] to [$tail getName]"
    incr stitched [llength $chain]
  }
}
close $report
puts "stitched $stitched flops into [llength [concat {*}[dict values $chain_plan]]] chains"

# Remove the tie cells that held the scan outputs low
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed unloaded tie cells"
