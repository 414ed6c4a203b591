group,placement,corner,setup_slack_ns,hold_slack_ns,source
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),slow_1p08V_125C,2.2705,1.9203,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[3]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),slow_1p08V_125C,2.7742,1.5019,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_q[2]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[19]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),slow_1p08V_125C,2.0655,2.0055,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,slow_1p08V_125C,4.7760,0.7458,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[6]$_DFF_P_/Q to u_tracker/input_i[6]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),slow_1p08V_125C,3.0608,0.8295,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),slow_1p08V_125C,3.7447,1.2984,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_fit_gain/fit_gain_a[3]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/mantissa_a[3]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),slow_1p08V_125C,3.8005,0.9859,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),slow_1p08V_125C,3.5512,1.0772,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),slow_1p08V_125C,3.8452,1.2107,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),slow_1p08V_125C,5.0767,1.4489,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),slow_1p08V_125C,5.0405,1.1754,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),slow_1p08V_125C,3.9577,1.5157,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),slow_1p08V_125C,4.8164,1.2323,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[3]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),slow_1p08V_125C,5.2346,1.6931,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[9]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[1]$_DFF_P_/D, hold u_adc_input/sample_data[11]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),slow_1p08V_125C,5.5659,1.5315,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[18]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[2]$_DFF_P_/D, hold u_adc_input/sample_data[21]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[5]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),slow_1p08V_125C,5.0922,1.3674,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),slow_1p08V_125C,3.4464,1.8281,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),slow_1p08V_125C,5.1113,1.4455,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[6]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[6]$_DFF_P_/D, hold u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[0]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),slow_1p08V_125C,4.8948,1.5700,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[3].u_lane (MX),slow_1p08V_125C,3.7078,1.7261,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),slow_1p08V_125C,1.1010,1.3300,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[26]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[14]$_SDFF_PP0_/Q to u_kick_merge/lane_data[14]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),slow_1p08V_125C,5.0450,1.5368,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[11]$_SDFF_PP0_/Q to u_kick_merge/lane_data[27]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[9]$_SDFF_PP0_/Q to u_kick_merge/lane_data[25]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),slow_1p08V_125C,5.6079,1.1181,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),slow_1p08V_125C,5.6079,0.9872,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[60]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[51]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),slow_1p08V_125C,5.9957,0.7636,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[6]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),slow_1p08V_125C,5.7013,1.1492,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[9]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),slow_1p08V_125C,5.8928,0.9264,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[4]$_SDFF_PP0_/Q to u_capture/bytes[20]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),slow_1p08V_125C,5.9524,0.9632,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),slow_1p08V_125C,1.7072,2.2657,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),slow_1p08V_125C,2.7347,1.4471,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),slow_1p08V_125C,2.6226,1.2166,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),slow_1p08V_125C,1.2696,1.6063,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),slow_1p08V_125C,2.4101,2.5030,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),slow_1p08V_125C,2.6943,1.8539,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),slow_1p08V_125C,3.7606,1.4934,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[14]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),slow_1p08V_125C,2.5865,2.2211,"build/eco/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[11]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),fast_1p32V_m40C,5.9189,0.7069,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),fast_1p32V_m40C,6.1087,0.5292,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_q[2]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[19]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),fast_1p32V_m40C,5.8423,0.7320,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,fast_1p32V_m40C,6.9108,0.2394,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[10]$_DFF_P_/Q to u_tracker/input_i[10]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.3111,0.2769,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.5285,0.4646,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_fit_gain/fit_gain_a[0]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/mantissa_a[0]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.5942,0.3399,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_fit_gain/fit_gain_b[6]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_growth_fit/mantissa_b[6]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5327,0.3892,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.5214,0.4008,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.9917,0.4672,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_addr[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_addr[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.9778,0.3845,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[9]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[9]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5530,0.5074,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.8448,0.4529,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[0]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[0]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0204,0.6142,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_data[9]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[1]$_DFF_P_/D, hold u_adc_input/sample_data[10]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[2]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.1506,0.5490,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[2].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[21]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[5]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.9486,0.4912,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.3633,0.6277,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0019,0.5398,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[6]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[6]$_DFF_P_/D, hold u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[0]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.9013,0.5758,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.4643,0.6155,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.5914,0.4384,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[26]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[14]$_SDFF_PP0_/Q to u_kick_merge/lane_data[14]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0248,0.5136,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[11]$_SDFF_PP0_/Q to u_kick_merge/lane_data[27]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[9]$_SDFF_PP0_/Q to u_kick_merge/lane_data[25]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.2340,0.3737,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.2398,0.3274,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[60]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[51]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),fast_1p32V_m40C,7.3301,0.2546,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[6]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.2627,0.3777,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[9]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.3107,0.2828,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[4]$_SDFF_PP0_/Q to u_capture/bytes[20]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.3403,0.3195,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.8489,0.7801,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.2132,0.4674,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.2519,0.4102,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),fast_1p32V_m40C,5.7793,0.5624,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.0832,0.8945,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.2521,0.6533,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.5879,0.5148,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[14]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.1296,0.7971,"build/eco/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[11]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
