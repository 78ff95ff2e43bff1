# Shapinsay-FGX scan replacement

source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(RESULTS_DIR)/2_floorplan.odb

proc count_flops {} {
  set plain 0
  set scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
    if {[string match sg13g2_sdf* [$master getName]]} { incr scan } else { incr plain }
  }
  return [list $plain $scan]
}

# Swap the flops for their scan twins
# Run this before the power grid, because scan_replace crashes on IHP once the grid is built.
lassign [count_flops] plain scan
puts "before scan replacement: $plain plain flops, $scan scan flops"
scan_replace
lassign [count_flops] plain scan
puts "after scan replacement: $plain plain flops, $scan scan flops"

# Tie the scan enables to the scan_en pad and give each scan input its own flop's output
# Stitching replaces the scan inputs later. Until then each flop holds its value in shift, and no
# scan pin floats, which would leave it untimed and its function open.
set block [ord::get_db_block]
set enable [[$block findITerm u_pads.u_pad_scan_en/p2c] getNet]
if {$enable eq "NULL"} {
  utl::error FLW 40 "scan: the scan_en pad drives no net"
}
set tied 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match *u_select_seen [$inst getName]]} continue
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set q [$inst findITerm Q_N]
  }
  [$inst findITerm SCE] connect $enable
  [$inst findITerm SCD] connect [$q getNet]
  incr tied
}
puts "scan enables of $tied flops on net [$enable getName]"

save_stage $::env(RESULTS_DIR)/2_scan.odb
