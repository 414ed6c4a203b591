name,figure,value
bbfb_lane,bench_kick_latency_cycles,12
bbfb_lane,bench_samples_per_cycle,4
bbfb_lane,bench_xbus_latency_cycles,2
bbfb_lane,cell_area_um2,328004
bbfb_lane,core_area_um2,1.36899e+06
bbfb_lane,die_area_um2,1.42087e+06
bbfb_lane,excepted_endpoints,0
bbfb_lane,exceptions,1
bbfb_lane,hold_slack_ns,0.081063
bbfb_lane,period_ns,8.4
bbfb_lane,power_mw,54.367
bbfb_lane,setup_slack_ns,0.27804
bbfb_lane,synth_cells,18121
bbfb_lane,timed_endpoints,7792
bbfb_lane,wire_length_um,916080
bbfb_lane_eco,bench_kick_latency_cycles,12
bbfb_lane_eco,bench_samples_per_cycle,4
bbfb_lane_eco,bench_xbus_latency_cycles,2
bbfb_lane_eco,cell_area_um2,331912
bbfb_lane_eco,core_area_um2,1.36899e+06
bbfb_lane_eco,die_area_um2,1.42087e+06
bbfb_lane_eco,excepted_endpoints,0
bbfb_lane_eco,exceptions,1
bbfb_lane_eco,hold_slack_ns,0.080606
bbfb_lane_eco,period_ns,8.4
bbfb_lane_eco,power_mw,54.6826
bbfb_lane_eco,setup_slack_ns,0.276314
bbfb_lane_eco,synth_cells,18363
bbfb_lane_eco,timed_endpoints,7792
bbfb_lane_eco,wire_length_um,930966
bbfb_top,bench_kick_latency_cycles,12
bbfb_top,bench_samples_per_cycle,4
bbfb_top,bench_xbus_latency_cycles,2
bbfb_top,cell_area_um2,486550
bbfb_top,core_area_um2,7.20386e+06
bbfb_top,die_area_um2,7.20386e+06
bbfb_top,excepted_endpoints,0
bbfb_top,exceptions,1
bbfb_top,hold_slack_ns,0.104171
bbfb_top,period_ns,8.4
bbfb_top,power_mw,250.068
bbfb_top,setup_slack_ns,0.173163
bbfb_top,synth_cells,22084
bbfb_top,timed_endpoints,13506
bbfb_top,wire_length_um,2.85278e+06
bbfb_top_eco,bench_kick_latency_cycles,12
bbfb_top_eco,bench_samples_per_cycle,4
bbfb_top_eco,bench_xbus_latency_cycles,2
bbfb_top_eco,cell_area_um2,486550
bbfb_top_eco,core_area_um2,7.20386e+06
bbfb_top_eco,die_area_um2,7.20386e+06
bbfb_top_eco,excepted_endpoints,0
bbfb_top_eco,exceptions,1
bbfb_top_eco,hold_slack_ns,0.104171
bbfb_top_eco,period_ns,8.4
bbfb_top_eco,power_mw,251.339
bbfb_top_eco,setup_slack_ns,0.173163
bbfb_top_eco,synth_cells,22084
bbfb_top_eco,timed_endpoints,13506
bbfb_top_eco,wire_length_um,2.85278e+06
bbfb_top_eco_grow_damp,bench_growth_rate_error_pct,-3.78
bbfb_top_eco_grow_damp,bench_kick_latency_cycles,12
bbfb_top_eco_grow_damp,bench_samples_per_cycle,4
bbfb_top_eco_grow_damp,bench_xbus_latency_cycles,2
bbfb_top_eco_grow_damp,cell_area_um2,486550
bbfb_top_eco_grow_damp,core_area_um2,7.20386e+06
bbfb_top_eco_grow_damp,die_area_um2,7.20386e+06
bbfb_top_eco_grow_damp,excepted_endpoints,0
bbfb_top_eco_grow_damp,exceptions,1
bbfb_top_eco_grow_damp,hold_slack_ns,0.104171
bbfb_top_eco_grow_damp,period_ns,8.4
bbfb_top_eco_grow_damp,power_mw,251.342
bbfb_top_eco_grow_damp,setup_slack_ns,0.173163
bbfb_top_eco_grow_damp,synth_cells,22084
bbfb_top_eco_grow_damp,timed_endpoints,13506
bbfb_top_eco_grow_damp,wire_length_um,2.85278e+06
