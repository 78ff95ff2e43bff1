# Shapinsay-FGX power-virus activity

source $::env(PROJECT_ROOT)/flow/load.tcl
set out $::env(VIRUS_OUT)

# Read the typical views
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(ADDITIONAL_TYP_LIBS) {
  read_liberty $lib
}

# Read the design with its extracted parasitics
puts "virus_report: reading $::env(VIRUS_DB)"
read_db $::env(VIRUS_DB)
read_stage_sdc
set spef [file rootname $::env(VIRUS_DB)].spef
if {[file exists $spef]} {
  puts "virus_report: reading $spef"
  read_spef $spef
} else {
  utl::error FLW 110 "virus_report: no $spef beside the database"
}

# Annotate the workload's activity
read_saif -scope dut $::env(VIRUS_SAIF)
report_activity_annotation > $out/annotation.rpt
report_power > $out/power.rpt
puts "virus_report: annotation and power written to $out"

# Write every leaf instance with its power, toggles and loads
# The loads let the report give each unnamed cell to the unit it feeds.
set scene [sta::cmd_scene]
set instances [open $out/instances.tsv w]
puts $instances "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tpin_toggles_per_s\tpins\tsilent_pins\tloads"
set macro_pins [open $out/macro_pins.tsv w]
puts $macro_pins "macro\tcell\tpin\tdirection\tnet\tdriver\ttoggles_per_s\tduty\torigin\tnet_f"
set count 0
array set origins {}
set others [open $out/other_origins.tsv w]
puts $others "pin\tcell\torigin\ttoggles_per_s"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
  lassign [sta::instance_power $inst $scene] internal_w switching_w leakage_w total_w
  set toggles 0.0
  set pins 0
  set silent 0
  set loads {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set net [$pin net]
    set direction [get_property $pin direction]
    if {$net eq "NULL"} {
      if {$kind eq "macro"} {
        puts $macro_pins [join [list $name $cell [get_property $pin lib_pin_name] $direction - open 0 0 - 0] \t]
      }
      continue
    }
    lassign [get_property $pin activity] rate duty origin
    incr pins
    incr origins($origin)
    if {$origin ni {saif user}} {
      puts $others [join [list [string map {\\ {}} [get_full_name $pin]] $cell $origin $rate] \t]
    }
    set toggles [expr {$toggles + $rate}]
    if {$rate == 0.0} {
      incr silent
    }
    if {$direction eq "output"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend loads [string map {\\ {}} [get_full_name [$load instance]]]
      }
    }
    if {$kind eq "macro"} {
      # Name the driver's cell, so that tied pins are told from driven ones
      set driver -
      if {$direction eq "input"} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] > 0} {
          set driver [get_property [[lindex $drivers 0] instance] ref_name]
        } else {
          set driver port
        }
      }
      puts $macro_pins [join [list $name $cell [get_property $pin lib_pin_name] $direction \
        [string map {\\ {}} [get_full_name $net]] $driver $rate $duty $origin [$net capacitance $scene max]] \t]
    }
  }
  puts $instances [join [list $name $cell $kind $internal_w $switching_w $leakage_w $total_w $toggles $pins $silent \
    [join [lsort -unique $loads] " "]] \t]
  incr count
}
close $instances
close $macro_pins
close $others
puts "virus_report: $count instances written"

# Count the pins by the origin of their activity
set file [open $out/origins.tsv w]
puts $file "origin\tpins"
foreach origin [lsort [array names origins]] {
  puts $file "$origin\t$origins($origin)"
}
close $file

# Record the design's power by group
set file [open $out/power.tsv w]
puts $file "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach name {total sequential combinational clock macro pad} {internal switching leakage total} [sta::design_power $scene] {
  puts $file [join [list $name $internal $switching $leakage $total] \t]
}
close $file
