name,value,limit,verdict,source
setup_slack_func_slow_ns,0.1001,min 0,PASS,build/eco/measure/flat_timing/func/slow_1p08V_125C/setup.rpt: axi_aclken to u_coefficient_port/cfg_valid[0]$_SDFF_PN0_
setup_tns_func_slow_ns,0.0000,min 0,PASS,build/eco/measure/flat_timing/func/slow_1p08V_125C/sta.log
hold_slack_func_slow_ns,0.2122,min 0,PASS,build/eco/measure/flat_timing/func/slow_1p08V_125C/hold.rpt: g_lane[2].u_lane/u_history/recent_word[9]$_DFF_P_ to g_lane[2].u_lane/u_history/u_recent/u_macro
hold_tns_func_slow_ns,0.0000,min 0,PASS,build/eco/measure/flat_timing/func/slow_1p08V_125C/sta.log
setup_slack_func_fast_ns,2.4604,min 0,PASS,build/eco/measure/flat_timing/func/fast_1p32V_m40C/setup.rpt: axi_aclken to u_registers/g_select[27].u_clock_gate/u_cell
setup_tns_func_fast_ns,0.0000,min 0,PASS,build/eco/measure/flat_timing/func/fast_1p32V_m40C/sta.log
hold_slack_func_fast_ns,0.0842,min 0,PASS,build/eco/measure/flat_timing/func/fast_1p32V_m40C/hold.rpt: g_lane[2].u_lane/u_growth_fit/intercept[4]$_DFF_P_ to g_lane[2].u_lane/u_growth_fit/u_fit/u_macro
hold_tns_func_fast_ns,0.0000,min 0,PASS,build/eco/measure/flat_timing/func/fast_1p32V_m40C/sta.log
setup_slack_shift_slow_ns,24.9403,min 0,PASS,build/eco/measure/flat_timing/shift/slow_1p08V_125C/setup.rpt: g_lane[0].u_lane/u_slot_counter/read_addr[5]$_DFF_P_ to scan_out[1]
setup_tns_shift_slow_ns,0.0000,min 0,PASS,build/eco/measure/flat_timing/shift/slow_1p08V_125C/sta.log
hold_slack_shift_slow_ns,0.2122,min 0,PASS,build/eco/measure/flat_timing/shift/slow_1p08V_125C/hold.rpt: g_lane[2].u_lane/u_history/recent_word[9]$_DFF_P_ to g_lane[2].u_lane/u_history/u_recent/u_macro
hold_tns_shift_slow_ns,0.0000,min 0,PASS,build/eco/measure/flat_timing/shift/slow_1p08V_125C/sta.log
setup_slack_shift_fast_ns,27.9173,min 0,PASS,build/eco/measure/flat_timing/shift/fast_1p32V_m40C/setup.rpt: g_lane[0].u_lane/u_slot_counter/read_addr[5]$_DFF_P_ to scan_out[1]
setup_tns_shift_fast_ns,0.0000,min 0,PASS,build/eco/measure/flat_timing/shift/fast_1p32V_m40C/sta.log
hold_slack_shift_fast_ns,0.0843,min 0,PASS,build/eco/measure/flat_timing/shift/fast_1p32V_m40C/hold.rpt: g_lane[2].u_lane/u_growth_fit/intercept[4]$_DFF_P_ to g_lane[2].u_lane/u_growth_fit/u_fit/u_macro
hold_tns_shift_fast_ns,0.0000,min 0,PASS,build/eco/measure/flat_timing/shift/fast_1p32V_m40C/sta.log
