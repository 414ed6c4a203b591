group,placement,corner,setup_slack_ns,hold_slack_ns,source
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),slow_1p08V_125C,2.2704,1.9203,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[3]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),slow_1p08V_125C,2.7739,1.5019,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_q[2]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[19]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),slow_1p08V_125C,2.0652,2.0055,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,slow_1p08V_125C,4.7762,0.7456,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[6]$_DFF_P_/Q to u_tracker/input_i[6]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),slow_1p08V_125C,3.0608,0.8298,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),slow_1p08V_125C,3.7445,1.2968,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_fit_gain/fit_gain_a[3]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/mantissa_a[3]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),slow_1p08V_125C,3.8001,0.9842,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),slow_1p08V_125C,3.5508,1.0774,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),slow_1p08V_125C,3.8451,1.2115,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),slow_1p08V_125C,5.0707,1.4497,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),slow_1p08V_125C,5.0405,1.1761,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),slow_1p08V_125C,3.9517,1.5165,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),slow_1p08V_125C,4.8182,1.2325,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[3]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),slow_1p08V_125C,5.2343,1.6934,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[9]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[1]$_DFF_P_/D, hold u_adc_input/sample_data[11]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),slow_1p08V_125C,5.5656,1.5318,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[18]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[2]$_DFF_P_/D, hold u_adc_input/sample_data[21]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[5]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),slow_1p08V_125C,5.0940,1.3676,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),slow_1p08V_125C,3.4461,1.8284,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),slow_1p08V_125C,5.1110,1.4457,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[6]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[6]$_DFF_P_/D, hold u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[0]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),slow_1p08V_125C,4.8946,1.5702,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[3].u_lane (MX),slow_1p08V_125C,3.7076,1.7264,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),slow_1p08V_125C,1.1013,1.3298,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[26]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[14]$_SDFF_PP0_/Q to u_kick_merge/lane_data[14]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),slow_1p08V_125C,5.0453,1.5365,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[11]$_SDFF_PP0_/Q to u_kick_merge/lane_data[27]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[9]$_SDFF_PP0_/Q to u_kick_merge/lane_data[25]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),slow_1p08V_125C,5.6082,1.1178,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),slow_1p08V_125C,5.6081,0.9869,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[60]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[51]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),slow_1p08V_125C,5.9960,0.7633,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[6]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),slow_1p08V_125C,5.7015,1.1490,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[9]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),slow_1p08V_125C,5.8931,0.9262,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[4]$_SDFF_PP0_/Q to u_capture/bytes[20]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),slow_1p08V_125C,5.9526,0.9629,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),slow_1p08V_125C,1.7075,2.2654,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),slow_1p08V_125C,2.7349,1.4468,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),slow_1p08V_125C,2.6229,1.2164,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),slow_1p08V_125C,1.2699,1.6061,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),slow_1p08V_125C,2.4103,2.5028,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),slow_1p08V_125C,2.6923,1.8537,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),slow_1p08V_125C,3.7586,1.4938,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[14]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),slow_1p08V_125C,2.5867,2.2209,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[11]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),fast_1p32V_m40C,5.9188,0.7069,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),fast_1p32V_m40C,6.1086,0.5292,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_q[2]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[19]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),fast_1p32V_m40C,5.8423,0.7320,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,fast_1p32V_m40C,6.9109,0.2393,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[10]$_DFF_P_/Q to u_tracker/input_i[10]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.3111,0.2770,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.5284,0.4623,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_fit_gain/fit_gain_a[0]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/mantissa_a[0]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.5941,0.3376,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_fit_gain/fit_gain_b[6]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_growth_fit/mantissa_b[6]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5326,0.3893,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.5214,0.4011,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.9916,0.4675,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_addr[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_addr[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.9793,0.3848,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[9]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[9]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5512,0.5077,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.8451,0.4530,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[0]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[0]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0203,0.6143,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_data[9]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[1]$_DFF_P_/D, hold u_adc_input/sample_data[10]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[2]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.1509,0.5491,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[2].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[21]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[5]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.9490,0.4913,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.3632,0.6278,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0018,0.5399,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[6]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[6]$_DFF_P_/D, hold u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[0]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.9012,0.5759,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.4643,0.6156,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.5915,0.4383,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[26]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[14]$_SDFF_PP0_/Q to u_kick_merge/lane_data[14]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0249,0.5135,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[11]$_SDFF_PP0_/Q to u_kick_merge/lane_data[27]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[9]$_SDFF_PP0_/Q to u_kick_merge/lane_data[25]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.2341,0.3736,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.2399,0.3273,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[60]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[51]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),fast_1p32V_m40C,7.3302,0.2545,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[6]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.2628,0.3776,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[9]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.3108,0.2827,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[4]$_SDFF_PP0_/Q to u_capture/bytes[20]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.3404,0.3194,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.8490,0.7800,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.2133,0.4673,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.2520,0.4101,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),fast_1p32V_m40C,5.7794,0.5624,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.0833,0.8944,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.2489,0.6533,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.5846,0.5149,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[14]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.1296,0.7970,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[11]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
