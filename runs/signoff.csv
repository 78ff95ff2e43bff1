name,figure,value
shapinsay,bench_cycles,49566
shapinsay,bench_words_per_kcycle,1000
shapinsay,cell_area_um2,417053
shapinsay,core_area_um2,1.69083e+06
shapinsay,die_area_um2,4.35557e+06
shapinsay,excepted_endpoints,7139
shapinsay,exceptions,19
shapinsay,hold_slack_ns,0.033854
shapinsay,max_delays_ns,5
shapinsay,period_ns,7.142
shapinsay,power_mw,70.6822
shapinsay,setup_slack_ns,-0.797399
shapinsay,synth_cells,15504
shapinsay,timed_endpoints,33027
shapinsay,wire_length_um,1.88034e+06
