run,stage,setup_wns_slow_ns,setup_tns_slow_ns,hold_wns_slow_ns,overflow,drc,area_um2
stub_core,place (checks failed),-1.254,-14.378,-0.312,0.193,not run,673139
first_real_placement,place,-18.470,-18.470,-0.525,0.0986,not run,983351
pin_select_bound,place (checks failed),0.264,0.000,-0.555,0.0991,not run,987860
final_placement,place,-18.471,-18.471,-0.524,0.0989,not run,988444
square_core_and_pad_ring,place,0.085,0.000,-0.531,0.0995,not run,987923
read_pipeline_changes,place,0.231,0.000,-0.527,0.0989,not run,994673
clock_tree_trunk,cts,-18.434,-18.434,0.080,not run,not run,1035825
global_route_adjustments,grt (kit adjustments),not measured,not measured,not measured,1155,not run,not measured
global_route_adjustments,grt,-18.433,-20.685,0.106,0,not run,1039389
clock_tree_trunk,cts (newer placement),0.426,0.000,0.074,not run,not run,1043970
detailed_route_and_finish,drt (stopped in iteration 13),not measured,not measured,not measured,0,13,not measured
global_route_adjustments,grt (newer placement; repair stopped),-8.410,-260.800,-3.534,0,not run,not measured
first_full_pass,cts,0.256,0.000,0.038,not run,not run,1044574
first_full_pass,grt,-3.340,-85.776,0.076,0,not run,1053857
first_full_pass,drt (extracted in finish),-2.038,-85.611,0.019,0,0,1054363
first_full_pass,signoff (FAIL),-2.349,not measured,-0.109 (fast),0,0,1054363
second_full_pass,cts,0.256,0.000,0.038,not run,not run,1044587
second_full_pass,grt,-0.211,-0.578,0.278,0,not run,1050941
second_full_pass,drt (extracted in finish),-0.729,-6.248,0.102,0,0,1051240
second_full_pass,signoff (FAIL),-1.317,not measured,met,0,0,1051240
third_full_pass,cts,0.256,0.000,0.038,not run,not run,1044754
third_full_pass,grt,-0.160,-0.464,0.225,0,not run,1050607
third_full_pass,drt (extracted in finish),-0.278,-1.893,0.092,0,0,1050906
third_full_pass,signoff (FAIL on two stale pending rows),-0.797,not measured,met,0,0,1050906
closure_correlation,third pass final netlist at global route (fitted wire models),-0.746,-17.806,not measured,not run,not run,1050906
closure_eco_buffering,third pass routed repair with buffering (extracted),-1.370,not measured,not measured,0,0,not measured
closure_eco_neighbours,third pass routed repair with free neighbours (extracted; database kept unchanged),-1.154,-20.975,0.232,0,0,not measured
fourth_pass,grt (after antenna repair),-0.878,-1.366,0.287,0,not run,not measured
fourth_pass,drt (extracted),-1.015,-5.006,0.228,0,0,not measured
fourth_pass,routed repair by resizing (extracted),-0.072,-0.072,0.228,0,0,not measured
context_stage_absent,make signoff on 0ceb2f0 (stopped in its sign-off step),0.060,0,0.204,0,0,not measured
release_1_0,grt (after the second repair),0.101,0,0.322,0,not run,not measured
release_1_0,drt (extracted),-0.068,-0.068,0.226,0,0,not measured
release_1_0,signoff (FAIL on record; slack and electrical open),-0.030,-0.042,0.008 (fast),0,0,439535
round2_first (62657a7),grt (after the second repair),0.181,0,0.252,0,not run,not measured
round2_first (62657a7),drt (extracted),0.471,0,0.153,0,0,not measured
round2_first (62657a7),signoff (FAIL: shift recovery and hold, electrical, clock slew),-0.666 (shift recovery),-233.3,-0.287 (shift),0,0,419936
round2_second (b35ce48),grt (after the second repair),0.201,0,0.310,0,not run,not measured
round2_second (b35ce48),drt (extracted),0.312,0,0.183,0,0,not measured
round2_second (b35ce48),signoff (grid and ir failed on unconnected hold cells),0.312,0,0.043 (fast),0,0,420903
release_1_1 (d8eb21a),grt (after the second repair),0.201,0,0.310,0,not run,not measured
release_1_1 (d8eb21a),drt (extracted),0.312,0,0.183,0,0,not measured
release_1_1 (d8eb21a),signoff (OPEN on the routing tool: row alone),0.312,0,0.043 (fast),0,0,420903
release_1_2 (b25a280),base signoff (OPEN on the routing tool: row alone),0.312,0,0.043 (fast),0,0,420903
release_1_2 (b25a280),ir_eco finish (extracted),0.312,0,0.184,0,0,not measured
release_1_2 (b25a280),ir_eco signoff (OPEN on the routing tool: row alone),0.312,0,0.043 (fast),0,0,420903
candidate_2_0 (db3de80),eco (routed database kept; 14 slew misses and shift hold -0.005 at signoff),0.366,0,0.058,0,0,not measured
release_2_0 (27d4e4f),grt (after the second repair),0.203,0,0.262,0,not run,not measured
release_2_0 (27d4e4f),drt (extracted),0.366,0,0.058,0,0,not measured
release_2_0 (27d4e4f),eco (extracted, after the shift pass),0.365,0,0.175,0,0,not measured
release_2_0 (27d4e4f),signoff (OPEN on the routing tool: row alone),0.365,0,0.055 (fast),0,0,393531
candidate_2_1 (4ccbd34),grt (after the global-route clock pass and the second repair),0.155,0,0.257,0,not run,not measured
candidate_2_1 (4ccbd34),eco (extracted; 0.05 ns setup margin left one path under the 0.30 ns goal),0.218,0,0.221,0,0,not measured
candidate_2_1 (d25b221),eco (extracted; 0.45 ns setup margin),0.406,0,0.221,0,0,not measured
candidate_2_1 (d25b221),signoff --only ... --record (goals 9 of 9; routing tool: row open),0.406,0,0.058 (fast),0,not run,393465
release_2_1 (bea6b4b),grt (after the global-route clock pass and the second repair),0.155,0,0.257,0,not run,not measured
release_2_1 (bea6b4b),eco (extracted, after the shift pass),0.406,0,0.221,0,0,not measured
release_2_1 (bea6b4b),signoff (OPEN on the routing tool: row alone),0.406,0,0.058 (fast),0,0,393465
candidate_2_2 (8efb9e6),signoff --only ... --record (goals 9 of 9; routing tool: row open),0.564,0,0.059 (fast),0,not run,393360
release_2_2 (c7fbe13),grt (after the second repair),0.449,0,0.278,0,not run,not measured
release_2_2 (c7fbe13),eco (extracted, after the shift pass),0.564,0,0.152,0,0,not measured
release_2_2 (c7fbe13),signoff (OPEN on the routing tool: row alone),0.564,0,0.059 (fast),0,0,393360
release_2_3 (2984424),grt (after the second repair),0.265,0,0.276,0,not run,not measured
release_2_3 (2984424),eco (extracted, after the shift pass),0.511,0,0.177,0,0,not measured
release_2_3 (2984424),signoff (OPEN on the routing tool: row alone),0.511,0,0.053 (fast),0,0,393453
