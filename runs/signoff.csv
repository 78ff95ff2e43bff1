name,figure,value
shapinsay,bench_cycles,49566
shapinsay,bench_traffic_start_ns,1.30285e+06
shapinsay,bench_words_per_kcycle,1000
shapinsay,cell_area_um2,393453
shapinsay,core_area_um2,1.69083e+06
shapinsay,die_area_um2,4.35557e+06
shapinsay,excepted_endpoints,6893
shapinsay,exceptions,19
shapinsay,hold_slack_ns,0.05274
shapinsay,max_delays_ns,5
shapinsay,period_ns,7.142
shapinsay,power_mw,130.228
shapinsay,setup_slack_ns,0.510616
shapinsay,synth_cells,15242
shapinsay,timed_endpoints,32024
shapinsay,wire_length_um,1.7763e+06
