name,figure,value
bbfb_lane,bench_kick_latency_cycles,12
bbfb_lane,bench_samples_per_cycle,4
bbfb_lane,bench_xbus_latency_cycles,2
bbfb_lane,cell_area_um2,326893
bbfb_lane,core_area_um2,1.24598e+06
bbfb_lane,die_area_um2,1.29548e+06
bbfb_lane,excepted_endpoints,0
bbfb_lane,exceptions,1
bbfb_lane,hold_slack_ns,0.040896
bbfb_lane,period_ns,8.4
bbfb_lane,power_mw,54.0772
bbfb_lane,setup_slack_ns,0.072154
bbfb_lane,synth_cells,18125
bbfb_lane,timed_endpoints,7792
bbfb_lane,wire_length_um,945921
