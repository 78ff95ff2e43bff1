# Shapinsay-FGX finishing

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design $::env(DESIGN_NAME)
set failures {}
set misses {}

# Report against the sign-off limits, without the flow's tighter slew bound
set ::clock_tree_built 1
load_views
read_db $results/5_3_eco.odb
read_stage_sdc 0
set block [ord::get_db_block]

# Check the routed design
if {[catch {check_placement -verbose -report_file_name $reports/6_final_check.rpt} message]} {
  lappend misses "illegal placement: $message"
}
set antennas [check_antennas -report_file $reports/6_final_antennas.rpt]
if {$antennas} {
  lappend misses "$antennas nets over the antenna ratio"
}
if {![design_is_routed -verbose]} {
  lappend misses "some nets are not routed"
}

# Write the final database, DEF and netlist
# Write them ahead of extraction, which drops the router's patches.
save_stage $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Extract and time both corners
extract_corners $results/6_final

# Leave the transmit outputs out of these figures
# With both corners loaded, the forwarded clock's latency mixes them. The clock report judges
# them one corner a session.
set_false_path -to [get_ports {tx_data[*] tx_frame}]

proc slack {scene side} {
  return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
}
proc negative_slack {scene side} {
  return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]]
}
set timing [open $reports/6_final_timing.rpt w]
foreach scene {slow fast} {
  set line "extracted $scene: setup wns [slack $scene max] ns, tns [negative_slack $scene max] ns, hold wns [slack $scene min] ns, tns [negative_slack $scene min] ns"
  puts $timing $line
  puts $line
}
close $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 >> $reports/6_final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_timing.rpt
report_design_area

# Run a KLayout step and keep its log
proc klayout {label args} {
  global results
  set start [clock seconds]
  puts "klayout: $label"
  if {[catch {exec klayout {*}$args >& $results/logs/6_$label.log} message]} {
    utl::error FLW 80 "finish: klayout $label failed, see $results/logs/6_$label.log: $message"
  }
  puts "klayout $label took [expr {[clock seconds] - $start}] s"
}
file mkdir $results/logs $results/objects

# Write the KLayout technology with the LEFs and the layer map
# KLayout reads the LEF paths relative to the DEF's folder. Streamed from anywhere else, the GDS
# loses its vias with only a warning.
set lefs [concat [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef] $::env(ADDITIONAL_LEFS)]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $::env(PLATFORM_DIR)/sg13g2.lyt \
  --output $results/objects/klayout.lyt --lef-files {*}$lefs --reference-dir $results \
  --map-files $::env(PLATFORM_DIR)/sg13g2.map

# Merge the DEF with the kit's cells, macros and pads
# The layer map puts pin shapes on datatype 2 and their labels on datatype 25, as the decks read them.
klayout merge -zz -rd design_name=$design -rd in_def=$results/6_final.def \
  -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$results/6_merged.gds \
  -rd tech_file=$results/objects/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py

# Add the seal ring around the die
set die [$block getDieArea]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set kit_scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
klayout sealring -n sg13g2 -zz -r $kit_scripts/sealring.py -rd input=$results/6_merged.gds \
  -rd width=[expr {[$die dx] / 1000.0}] -rd height=[expr {[$die dy] / 1000.0}] \
  -rd output=$results/6_sealed.gds

# Fill the metals
# Leave out the kit's Activ and GatPoly fill (no_activ), which runs for a long time on a die of
# this size. The next step fills them in tiles.
klayout metal_fill -n sg13g2 -zz -r $kit_scripts/filler.py -rd no_activ \
  -rd output_file=$results/6_metal_fill.gds $results/6_sealed.gds

# Fill Activ, GatPoly and the rows' Metal1
klayout front_end_fill -zz -r $::env(PROJECT_ROOT)/flow/front_end_fill.py \
  -rd input=$results/6_metal_fill.gds -rd output=$results/6_final.gds -rd top=$design
puts "wrote $results/6_final.gds"

# Check the fill against the density rules
set drc_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
set density_dir $results/density
file delete -force $density_dir
set start [clock seconds]
# The kit's runner exits non-zero when it finds a violation, so only a missing report counts as a
# check that did not run.
catch {exec python3 $drc_dir/run_drc.py --path=$results/6_final.gds --topcell=$design \
    --run_dir=$density_dir --density_only --density_thr=$::env(NUM_CORES) >& $results/logs/6_density.log}
puts "density check took [expr {[clock seconds] - $start}] s"
set markers 0
foreach database [glob -nocomplain $density_dir/*.lyrdb] {
  set stream [open $database]
  incr markers [regexp -all {<item>} [read $stream]]
  close $stream
}
if {![llength [glob -nocomplain $density_dir/*.lyrdb]]} {
  lappend failures "density check wrote no report"
} elseif {$markers} {
  lappend misses "$markers density markers"
}
puts "density markers: $markers"

# Keep the layout's misses for sign-off, and stop only on a step that did not run
# A dirty layout still goes to sign-off, whose report lists every miss with its figure.
set summary [open $reports/6_final_checks.rpt w]
foreach miss $misses { puts $summary "miss: $miss" }
foreach failure $failures { puts $summary "failed: $failure" }
close $summary
foreach miss $misses { puts "finish check missed: $miss" }
foreach failure $failures { puts "finish check failed: $failure" }
if {[llength $failures]} {
  utl::error FLW 81 "finish: [llength $failures] checks could not run"
}
puts "finish: [llength $misses] misses, written to $reports/6_final_checks.rpt"
