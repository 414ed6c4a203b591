name,value,limit,verdict,source
setup_slack_func_slow_ns,-1.3083,min 0,FAIL,build/measure/flat_timing/func/slow_1p08V_125C/setup.rpt: u_reset_control/stretched_reset_n$_DFF_P_ to u_capture/slot_hit[9]$_DFF_P_
setup_tns_func_slow_ns,-65.5097,min 0,FAIL,build/measure/flat_timing/func/slow_1p08V_125C/sta.log
hold_slack_func_slow_ns,-0.2542,min 0,FAIL,build/measure/flat_timing/func/slow_1p08V_125C/hold.rpt: u_crossing_bus/bus_out[13]$_DFF_P_ to u_crossing_bus/stage_west[48]$_DFF_P_
hold_tns_func_slow_ns,-1.3724,min 0,FAIL,build/measure/flat_timing/func/slow_1p08V_125C/sta.log
setup_slack_func_fast_ns,2.5109,min 0,PASS,build/measure/flat_timing/func/fast_1p32V_m40C/setup.rpt: axi_aclken to u_registers/g_select[58].u_clock_gate/u_cell
setup_tns_func_fast_ns,0.0000,min 0,PASS,build/measure/flat_timing/func/fast_1p32V_m40C/sta.log
hold_slack_func_fast_ns,-0.1010,min 0,FAIL,build/measure/flat_timing/func/fast_1p32V_m40C/hold.rpt: u_crossing_bus/bus_out[38]$_DFF_P_ to u_crossing_bus/stage_west[20]$_DFF_P_
hold_tns_func_fast_ns,-0.6688,min 0,FAIL,build/measure/flat_timing/func/fast_1p32V_m40C/sta.log
setup_slack_shift_slow_ns,26.0780,min 0,PASS,build/measure/flat_timing/shift/slow_1p08V_125C/setup.rpt: scan_in[5] to g_lane[2].u_lane/u_sum_hop/sum_out_q[19]$_DFF_P_
setup_tns_shift_slow_ns,0.0000,min 0,PASS,build/measure/flat_timing/shift/slow_1p08V_125C/sta.log
hold_slack_shift_slow_ns,-0.2542,min 0,FAIL,build/measure/flat_timing/shift/slow_1p08V_125C/hold.rpt: u_crossing_bus/bus_out[13]$_DFF_P_ to u_crossing_bus/stage_west[48]$_DFF_P_
hold_tns_shift_slow_ns,-1.3726,min 0,FAIL,build/measure/flat_timing/shift/slow_1p08V_125C/sta.log
setup_slack_shift_fast_ns,28.3945,min 0,PASS,build/measure/flat_timing/shift/fast_1p32V_m40C/setup.rpt: scan_in[1] to g_lane[0].u_lane/u_sum_hop/sum_out_q[19]$_DFF_P_
setup_tns_shift_fast_ns,0.0000,min 0,PASS,build/measure/flat_timing/shift/fast_1p32V_m40C/sta.log
hold_slack_shift_fast_ns,-0.1010,min 0,FAIL,build/measure/flat_timing/shift/fast_1p32V_m40C/hold.rpt: u_crossing_bus/bus_out[38]$_DFF_P_ to u_crossing_bus/stage_west[20]$_DFF_P_
hold_tns_shift_fast_ns,-0.6689,min 0,FAIL,build/measure/flat_timing/shift/fast_1p32V_m40C/sta.log
