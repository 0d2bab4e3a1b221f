name,figure,value
dei_top,bench_cycles,21143
dei_top,bench_latency_cycles,18
dei_top,bench_line_cycles,994
dei_top,cell_area_um2,7566.99
dei_top,core_area_um2,23437.9
dei_top,die_area_um2,24791.1
dei_top,excepted_endpoints,3220
dei_top,exceptions,10
dei_top,hold_slack_ns,0.007016
dei_top,max_delays_ns,0.909
dei_top,period_ns,0.909
dei_top,power_mw,74.4071
dei_top,setup_slack_ns,0.089399
dei_top,synth_cells,37304
dei_top,timed_endpoints,52550
dei_top,wire_length_um,315331
dei_top_eco1,bench_cycles,21143
dei_top_eco1,bench_latency_cycles,18
dei_top_eco1,bench_line_cycles,994
dei_top_eco1,cell_area_um2,7574.15
dei_top_eco1,core_area_um2,23437.9
dei_top_eco1,die_area_um2,24791.1
dei_top_eco1,excepted_endpoints,3236
dei_top_eco1,exceptions,10
dei_top_eco1,hold_slack_ns,0.007062
dei_top_eco1,max_delays_ns,0.909
dei_top_eco1,period_ns,0.909
dei_top_eco1,power_mw,74.4107
dei_top_eco1,setup_slack_ns,0.089399
dei_top_eco1,synth_cells,37232
dei_top_eco1,timed_endpoints,52598
dei_top_eco1,wire_length_um,316891
dei_top_g13,bench_cycles,21247
dei_top_g13,bench_latency_cycles,18
dei_top_g13,bench_line_cycles,994
dei_top_g13,cell_area_um2,7664.22
dei_top_g13,core_area_um2,23437.9
dei_top_g13,die_area_um2,24791.1
dei_top_g13,excepted_endpoints,3236
dei_top_g13,exceptions,10
dei_top_g13,hold_slack_ns,0.002259
dei_top_g13,max_delays_ns,0.769
dei_top_g13,period_ns,0.769
dei_top_g13,power_mw,83.1886
dei_top_g13,setup_slack_ns,0.040068
dei_top_g13,synth_cells,37177
dei_top_g13,timed_endpoints,52790
dei_top_g13,wire_length_um,311267
dei_top_g13_eco2,bench_cycles,21247
dei_top_g13_eco2,bench_latency_cycles,18
dei_top_g13_eco2,bench_line_cycles,994
dei_top_g13_eco2,cell_area_um2,7664.22
dei_top_g13_eco2,core_area_um2,23437.9
dei_top_g13_eco2,die_area_um2,24791.1
dei_top_g13_eco2,excepted_endpoints,3236
dei_top_g13_eco2,exceptions,10
dei_top_g13_eco2,hold_slack_ns,0.006519
dei_top_g13_eco2,max_delays_ns,0.769
dei_top_g13_eco2,period_ns,0.769
dei_top_g13_eco2,power_mw,83.2113
dei_top_g13_eco2,setup_slack_ns,0.040065
dei_top_g13_eco2,synth_cells,37711
dei_top_g13_eco2,timed_endpoints,52790
dei_top_g13_eco2,wire_length_um,312494
dei_top_m128,bench_cycles,21143
dei_top_m128,bench_latency_cycles,18
dei_top_m128,bench_line_cycles,994
dei_top_m128,cell_area_um2,7736.73
dei_top_m128,core_area_um2,23437.9
dei_top_m128,die_area_um2,24791.1
dei_top_m128,excepted_endpoints,3236
dei_top_m128,exceptions,10
dei_top_m128,hold_slack_ns,0.007056
dei_top_m128,max_delays_ns,0.909
dei_top_m128,period_ns,0.909
dei_top_m128,power_mw,63.4081
dei_top_m128,setup_slack_ns,0.086131
dei_top_m128,synth_cells,37504
dei_top_m128,timed_endpoints,53038
dei_top_m128,wire_length_um,335009
