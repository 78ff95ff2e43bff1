name,figure,value
shapinsay,bench_cycles,49566
shapinsay,bench_traffic_start_ns,1.30285e+06
shapinsay,bench_words_per_kcycle,1000
shapinsay,cell_area_um2,420903
shapinsay,core_area_um2,1.69083e+06
shapinsay,die_area_um2,4.35557e+06
shapinsay,excepted_endpoints,6899
shapinsay,exceptions,19
shapinsay,hold_slack_ns,0.043204
shapinsay,max_delays_ns,5
shapinsay,period_ns,7.142
shapinsay,power_mw,144.236
shapinsay,setup_slack_ns,0.312329
shapinsay,synth_cells,15269
shapinsay,timed_endpoints,32019
shapinsay,wire_length_um,1.79607e+06
shapinsay_ir_eco,bench_cycles,49566
shapinsay_ir_eco,bench_traffic_start_ns,1.30285e+06
shapinsay_ir_eco,bench_words_per_kcycle,1000
shapinsay_ir_eco,cell_area_um2,420903
shapinsay_ir_eco,core_area_um2,1.69083e+06
shapinsay_ir_eco,die_area_um2,4.35557e+06
shapinsay_ir_eco,excepted_endpoints,6899
shapinsay_ir_eco,exceptions,19
shapinsay_ir_eco,hold_slack_ns,0.043379
shapinsay_ir_eco,max_delays_ns,5
shapinsay_ir_eco,period_ns,7.142
shapinsay_ir_eco,power_mw,144.259
shapinsay_ir_eco,setup_slack_ns,0.312497
shapinsay_ir_eco,synth_cells,15269
shapinsay_ir_eco,timed_endpoints,32019
shapinsay_ir_eco,wire_length_um,1.79607e+06
