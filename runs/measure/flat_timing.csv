name,value,limit,verdict,source
setup_slack_func_slow_ns,0.1338,min 0,PASS,build/measure/flat_timing/func/slow_1p08V_125C/setup.rpt: axi_aclken to u_registers/g_select[56].u_clock_gate/u_cell
setup_tns_func_slow_ns,0.0000,min 0,PASS,build/measure/flat_timing/func/slow_1p08V_125C/sta.log
hold_slack_func_slow_ns,0.2096,min 0,PASS,build/measure/flat_timing/func/slow_1p08V_125C/hold.rpt: g_lane[2].u_lane/u_history/recent_word[9]$_DFF_P_ to g_lane[2].u_lane/u_history/u_recent/u_macro
hold_tns_func_slow_ns,0.0000,min 0,PASS,build/measure/flat_timing/func/slow_1p08V_125C/sta.log
setup_slack_func_fast_ns,2.4740,min 0,PASS,build/measure/flat_timing/func/fast_1p32V_m40C/setup.rpt: axi_aclken to u_registers/g_select[56].u_clock_gate/u_cell
setup_tns_func_fast_ns,0.0000,min 0,PASS,build/measure/flat_timing/func/fast_1p32V_m40C/sta.log
hold_slack_func_fast_ns,0.0361,min 0,PASS,build/measure/flat_timing/func/fast_1p32V_m40C/hold.rpt: u_nco/phase[22]$_SDFFE_PN0P_ to u_axi_slave/s_axi_rdata[25]$_SDFFCE_PN0P_
hold_tns_func_fast_ns,0.0000,min 0,PASS,build/measure/flat_timing/func/fast_1p32V_m40C/sta.log
setup_slack_shift_slow_ns,25.0978,min 0,PASS,build/measure/flat_timing/shift/slow_1p08V_125C/setup.rpt: g_lane[0].u_lane/u_slot_counter/read_addr[5]$_DFF_P_ to scan_out[1]
setup_tns_shift_slow_ns,0.0000,min 0,PASS,build/measure/flat_timing/shift/slow_1p08V_125C/sta.log
hold_slack_shift_slow_ns,0.2096,min 0,PASS,build/measure/flat_timing/shift/slow_1p08V_125C/hold.rpt: g_lane[2].u_lane/u_history/recent_word[9]$_DFF_P_ to g_lane[2].u_lane/u_history/u_recent/u_macro
hold_tns_shift_slow_ns,0.0000,min 0,PASS,build/measure/flat_timing/shift/slow_1p08V_125C/sta.log
setup_slack_shift_fast_ns,27.9778,min 0,PASS,build/measure/flat_timing/shift/fast_1p32V_m40C/setup.rpt: g_lane[0].u_lane/u_slot_counter/read_addr[5]$_DFF_P_ to scan_out[1]
setup_tns_shift_fast_ns,0.0000,min 0,PASS,build/measure/flat_timing/shift/fast_1p32V_m40C/sta.log
hold_slack_shift_fast_ns,0.0361,min 0,PASS,build/measure/flat_timing/shift/fast_1p32V_m40C/hold.rpt: u_nco/phase[22]$_SDFFE_PN0P_ to u_axi_slave/s_axi_rdata[25]$_SDFFCE_PN0P_
hold_tns_shift_fast_ns,0.0000,min 0,PASS,build/measure/flat_timing/shift/fast_1p32V_m40C/sta.log
