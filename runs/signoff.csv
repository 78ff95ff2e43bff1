name,figure,value
shapinsay,bench_cycles,49566
shapinsay,bench_words_per_kcycle,1000
shapinsay,cell_area_um2,420509
shapinsay,core_area_um2,1.69083e+06
shapinsay,die_area_um2,4.35557e+06
shapinsay,excepted_endpoints,7123
shapinsay,exceptions,19
shapinsay,hold_slack_ns,-0.109352
shapinsay,max_delays_ns,5
shapinsay,period_ns,7.142
shapinsay,power_mw,71.2776
shapinsay,setup_slack_ns,-2.34898
shapinsay,synth_cells,15504
shapinsay,timed_endpoints,33019
shapinsay,wire_length_um,2.74407e+06
