name,figure,value
shapinsay,bench_cycles,49566
shapinsay,bench_traffic_start_ns,1.30285e+06
shapinsay,bench_words_per_kcycle,1000
shapinsay,cell_area_um2,439535
shapinsay,core_area_um2,1.69083e+06
shapinsay,die_area_um2,4.35557e+06
shapinsay,excepted_endpoints,7467
shapinsay,exceptions,19
shapinsay,hold_slack_ns,0.007712
shapinsay,max_delays_ns,5
shapinsay,period_ns,7.142
shapinsay,power_mw,143.868
shapinsay,setup_slack_ns,-0.029519
shapinsay,synth_cells,16203
shapinsay,timed_endpoints,34615
shapinsay,wire_length_um,1.91902e+06
