name,figure,value
shapinsay,bench_cycles,49566
shapinsay,bench_words_per_kcycle,1000
shapinsay,cell_area_um2,417386
shapinsay,core_area_um2,1.69083e+06
shapinsay,die_area_um2,4.35557e+06
shapinsay,excepted_endpoints,7119
shapinsay,exceptions,19
shapinsay,hold_slack_ns,0.022259
shapinsay,max_delays_ns,5
shapinsay,period_ns,7.142
shapinsay,power_mw,70.7059
shapinsay,setup_slack_ns,-1.31695
shapinsay,synth_cells,15504
shapinsay,timed_endpoints,33017
shapinsay,wire_length_um,1.86968e+06
