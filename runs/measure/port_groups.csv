group,placement,corner,setup_slack_ns,hold_slack_ns,source
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),slow_1p08V_125C,2.1145,1.8799,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),slow_1p08V_125C,2.8079,1.5696,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_i[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),slow_1p08V_125C,1.9084,2.0798,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,slow_1p08V_125C,4.9048,0.6236,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[6]$_DFF_P_/Q to u_tracker/input_i[6]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),slow_1p08V_125C,2.9954,0.9570,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),slow_1p08V_125C,3.6246,1.3204,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_sequencer/fit_turn[0]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/turn[0]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),slow_1p08V_125C,3.7370,1.0041,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),slow_1p08V_125C,3.5332,1.1850,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),slow_1p08V_125C,3.6789,1.2978,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),slow_1p08V_125C,4.9915,1.2459,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),slow_1p08V_125C,4.9647,1.2350,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[9]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[9]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),slow_1p08V_125C,3.8860,1.6126,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),slow_1p08V_125C,4.7109,1.2824,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[5]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[5]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),slow_1p08V_125C,5.0730,1.7917,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[9]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[1]$_DFF_P_/D, hold u_adc_input/sample_data[8]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[0]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),slow_1p08V_125C,5.5099,1.5197,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[18]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[2]$_DFF_P_/D, hold u_adc_input/sample_data[19]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),slow_1p08V_125C,4.9748,1.4901,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),slow_1p08V_125C,3.3576,1.9442,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),slow_1p08V_125C,4.9267,1.4240,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[6]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[6]$_DFF_P_/D, hold u_readout_control/lane_slot[5]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[5]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),slow_1p08V_125C,4.7935,1.5844,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_slot[7]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[7]$_DFF_P_/D"
readout_request,g_lane[3].u_lane (MX),slow_1p08V_125C,3.6036,1.8370,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),slow_1p08V_125C,0.2882,1.1808,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[27]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[14]$_SDFF_PP0_/Q to u_kick_merge/lane_data[14]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),slow_1p08V_125C,5.1770,1.5025,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[11]$_SDFF_PP0_/Q to u_kick_merge/lane_data[27]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[9]$_SDFF_PP0_/Q to u_kick_merge/lane_data[25]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),slow_1p08V_125C,5.6089,1.1073,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),slow_1p08V_125C,5.6690,0.8827,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[60]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[15]$_SDFF_PP0_/Q to u_kick_merge/lane_data[63]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),slow_1p08V_125C,6.0153,0.5506,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[7]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),slow_1p08V_125C,5.9490,1.0544,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[14]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),slow_1p08V_125C,6.0124,0.8499,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[2]$_SDFF_PP0_/Q to u_capture/bytes[18]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),slow_1p08V_125C,6.1059,0.8253,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),slow_1p08V_125C,1.7780,2.0924,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[16]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),slow_1p08V_125C,2.8103,1.4460,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[16]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),slow_1p08V_125C,2.8465,1.1019,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),slow_1p08V_125C,1.6446,1.5561,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),slow_1p08V_125C,2.7992,2.2970,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),slow_1p08V_125C,3.0275,1.7413,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),slow_1p08V_125C,3.9390,1.4776,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[10]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),slow_1p08V_125C,2.8527,2.1598,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[11]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),fast_1p32V_m40C,5.8750,0.6691,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),fast_1p32V_m40C,6.1225,0.5490,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),fast_1p32V_m40C,5.7729,0.7661,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,fast_1p32V_m40C,6.9575,0.2109,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[10]$_DFF_P_/Q to u_tracker/input_i[10]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.2980,0.3122,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.4906,0.4392,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_fit_gain/fit_gain_a[0]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/mantissa_a[0]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.5758,0.3129,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_fit_gain/fit_gain_b[6]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_growth_fit/mantissa_b[6]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5255,0.4173,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_sequencer/fit_turn[14]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/turn[14]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.4693,0.4204,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.9971,0.3767,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.9813,0.3750,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[9]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[9]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5369,0.5318,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_coefficients/write_data[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.8048,0.4639,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[5]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[5]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.9895,0.6148,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_data[9]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[1]$_DFF_P_/D, hold u_adc_input/sample_data[8]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[0]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.1341,0.5185,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[2].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[19]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.9050,0.5191,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.3427,0.6599,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.9703,0.5109,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[6]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[6]$_DFF_P_/D, hold u_readout_control/lane_slot[5]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[5]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.8888,0.5579,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_slot[7]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[7]$_DFF_P_/D"
readout_request,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.4393,0.6407,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.3144,0.3948,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[27]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[14]$_SDFF_PP0_/Q to u_kick_merge/lane_data[14]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0450,0.5211,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[11]$_SDFF_PP0_/Q to u_kick_merge/lane_data[27]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[9]$_SDFF_PP0_/Q to u_kick_merge/lane_data[25]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.2171,0.3871,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.2510,0.3027,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[60]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[15]$_SDFF_PP0_/Q to u_kick_merge/lane_data[63]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),fast_1p32V_m40C,7.3316,0.1754,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[7]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.3181,0.3665,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[14]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.3284,0.2765,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[2]$_SDFF_PP0_/Q to u_capture/bytes[18]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.3815,0.2846,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.8621,0.7356,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[16]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.2081,0.4928,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[16]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.3067,0.3853,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),fast_1p32V_m40C,5.9063,0.5540,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[17]$_DFF_P_/Q to u_readout_control/data[17]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.2041,0.8218,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.3333,0.6249,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.6007,0.5191,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[10]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.2128,0.7693,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[11]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
