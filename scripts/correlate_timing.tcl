# Shapinsay-FGX timing under each wire estimate

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/load.tcl
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/shapinsay"}]
set design [expr {[info exists ::env(CORRELATE_DESIGN)] ? $::env(CORRELATE_DESIGN) : "$results/final/6_final.odb"}]
set stage $::env(CORRELATE_STAGE)
set rc_file $::env(CORRELATE_RC)
set label $::env(CORRELATE_LABEL)
set work $::env(CORRELATE_WORK)
file mkdir $work

# Read the final design and the functional constraints, as the finishing stage does
set ::clock_tree_built 1
load_views
read_db $design
read_sdc $root/flow/shapinsay_func.sdc
if {$rc_file ne ""} {
  source $rc_file
}

# Estimate or read the parasitics
switch $stage {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # Use the global routes that the database keeps from the global routing stage
    if {![grt::have_routes]} {
      utl::error FLW 131 "correlate_timing: $design keeps no global routes"
    }
    estimate_parasitics -global_routing
  }
  extracted {
    foreach scene {slow fast} {
      read_spef -corner $scene $::env(CORRELATE_SPEF_[string toupper $scene])
    }
  }
  default {
    utl::error FLW 130 "correlate_timing: unknown stage $stage"
  }
}

# Leave the transmit outputs out, as the finishing stage does
set_false_path -to [get_ports {tx_data[*] tx_frame}]

# Report the slow corner's setup figures
set scene [sta::find_scene slow]
set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
puts [format "result\t%s\t%s\t%.3f\t%.3f" $stage $label $wns $tns]

# Write the worst endpoints' slacks
set stream [open $work/endpoints_$label.tsv w]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  puts $stream [format "%s\t%.4f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
close $stream

# Read the slacks back at the extraction's worst endpoints
if {[info exists ::env(CORRELATE_REFERENCE)] && [file readable $::env(CORRELATE_REFERENCE)]} {
  set reference [open $::env(CORRELATE_REFERENCE)]
  set compared [open $work/compared_$label.tsv w]
  set differences {}
  foreach line [split [read $reference] \n] {
    lassign [split $line \t] name slack
    if {$name eq "" || $slack >= 0.5 || [llength $differences] >= 100} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} continue
    set estimate [get_property $pin slack_max]
    lappend differences [expr {$estimate - $slack}]
    puts $compared [format "%s\t%.4f\t%.4f" $name $slack $estimate]
  }
  close $reference
  close $compared
  if {[llength $differences]} {
    set sum 0.0
    set largest 0.0
    foreach difference $differences {
      set sum [expr {$sum + $difference}]
      if {abs($difference) > abs($largest)} { set largest $difference }
    }
    puts [format "endpoints\t%s\t%s\t%d\t%.3f\t%.3f" $stage $label [llength $differences] \
      [expr {$sum / [llength $differences]}] $largest]
  }
}
