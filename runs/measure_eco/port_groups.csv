group,placement,corner,setup_slack_ns,hold_slack_ns,source
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),slow_1p08V_125C,2.2699,1.9200,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[3]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),slow_1p08V_125C,2.7737,1.5018,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_q[2]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[19]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),slow_1p08V_125C,2.0650,2.0053,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,slow_1p08V_125C,4.7735,0.7480,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[6]$_DFF_P_/Q to u_tracker/input_i[6]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),slow_1p08V_125C,3.0630,0.8271,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),slow_1p08V_125C,3.7469,1.3011,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_fit_gain/fit_gain_a[3]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/mantissa_a[3]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),slow_1p08V_125C,3.8025,0.9886,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),slow_1p08V_125C,3.5532,1.0747,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),slow_1p08V_125C,3.8480,1.2102,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),slow_1p08V_125C,5.0844,1.4484,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),slow_1p08V_125C,5.0433,1.1749,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),slow_1p08V_125C,3.9654,1.5152,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),slow_1p08V_125C,4.8186,1.2298,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[3]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),slow_1p08V_125C,5.2368,1.6906,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[9]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[1]$_DFF_P_/D, hold u_adc_input/sample_data[11]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),slow_1p08V_125C,5.5681,1.5290,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[18]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[2]$_DFF_P_/D, hold u_adc_input/sample_data[21]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[5]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),slow_1p08V_125C,5.0944,1.3649,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),slow_1p08V_125C,3.4486,1.8257,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),slow_1p08V_125C,5.1135,1.4430,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[6]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[6]$_DFF_P_/D, hold u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[0]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),slow_1p08V_125C,4.8971,1.5675,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[3].u_lane (MX),slow_1p08V_125C,3.7100,1.7237,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),slow_1p08V_125C,1.0986,1.3322,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[26]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[14]$_SDFF_PP0_/Q to u_kick_merge/lane_data[14]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),slow_1p08V_125C,5.0426,1.5390,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[11]$_SDFF_PP0_/Q to u_kick_merge/lane_data[27]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[9]$_SDFF_PP0_/Q to u_kick_merge/lane_data[25]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),slow_1p08V_125C,5.6054,1.1203,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),slow_1p08V_125C,5.6054,0.9894,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[60]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[51]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),slow_1p08V_125C,5.9933,0.7658,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[6]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),slow_1p08V_125C,5.6988,1.1514,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[9]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),slow_1p08V_125C,5.8904,0.9286,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[4]$_SDFF_PP0_/Q to u_capture/bytes[20]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),slow_1p08V_125C,5.9499,0.9654,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),slow_1p08V_125C,1.7048,2.2679,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),slow_1p08V_125C,2.7322,1.4493,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),slow_1p08V_125C,2.6202,1.2188,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),slow_1p08V_125C,1.2672,1.6086,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),slow_1p08V_125C,2.4071,2.5056,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),slow_1p08V_125C,2.6710,1.8567,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),slow_1p08V_125C,3.7373,1.4960,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[14]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),slow_1p08V_125C,2.5834,2.2237,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[11]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),fast_1p32V_m40C,5.9187,0.7067,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),fast_1p32V_m40C,6.1085,0.5291,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_q[2]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[19]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),fast_1p32V_m40C,5.8422,0.7319,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,fast_1p32V_m40C,6.9097,0.2404,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[10]$_DFF_P_/Q to u_tracker/input_i[10]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.3122,0.2757,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.5296,0.4642,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_fit_gain/fit_gain_a[0]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/mantissa_a[0]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.5953,0.3395,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_fit_gain/fit_gain_b[6]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_growth_fit/mantissa_b[6]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5337,0.3880,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.5227,0.4002,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.9927,0.4666,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_addr[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_addr[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.9789,0.3839,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[9]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[9]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5556,0.5068,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.8459,0.4517,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[0]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[0]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0215,0.6131,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_data[9]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[1]$_DFF_P_/D, hold u_adc_input/sample_data[10]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[2]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.1517,0.5478,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[2].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[21]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[5]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.9498,0.4900,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.3643,0.6265,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0030,0.5386,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[6]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[6]$_DFF_P_/D, hold u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[0]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.9023,0.5746,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.4654,0.6144,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.5902,0.4395,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[26]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[14]$_SDFF_PP0_/Q to u_kick_merge/lane_data[14]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0236,0.5147,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[11]$_SDFF_PP0_/Q to u_kick_merge/lane_data[27]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[9]$_SDFF_PP0_/Q to u_kick_merge/lane_data[25]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.2328,0.3748,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.2386,0.3285,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[60]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[51]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),fast_1p32V_m40C,7.3289,0.2556,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[6]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.2616,0.3788,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[9]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.3095,0.2839,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[4]$_SDFF_PP0_/Q to u_capture/bytes[20]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.3391,0.3205,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.8477,0.7812,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.2120,0.4684,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.2507,0.4113,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),fast_1p32V_m40C,5.7781,0.5635,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.0818,0.8958,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.2409,0.6547,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.5767,0.5161,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[14]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.1280,0.7984,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[11]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
