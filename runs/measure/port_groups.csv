group,placement,corner,setup_slack_ns,hold_slack_ns,source
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),slow_1p08V_125C,2.2580,1.7618,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),slow_1p08V_125C,2.7724,1.5643,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_i[3]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),slow_1p08V_125C,2.0377,2.0685,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,slow_1p08V_125C,4.9396,0.5332,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[10]$_DFF_P_/Q to u_tracker/input_i[10]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),slow_1p08V_125C,3.0213,1.0382,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),slow_1p08V_125C,3.3991,1.2090,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_sequencer/fit_turn[0]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/turn[0]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),slow_1p08V_125C,3.7296,0.9921,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_sequencer/fit_turn[0]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_growth_fit/turn[0]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),slow_1p08V_125C,3.4716,1.2915,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),slow_1p08V_125C,3.6233,1.6190,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),slow_1p08V_125C,4.8828,1.3842,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_addr[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_addr[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),slow_1p08V_125C,4.9060,1.3522,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),slow_1p08V_125C,3.8458,1.6663,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[3].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),slow_1p08V_125C,4.7554,1.3437,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[3]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),slow_1p08V_125C,5.1055,1.7508,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[13]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[5]$_DFF_P_/D, hold u_adc_input/sample_data[11]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),slow_1p08V_125C,5.2798,1.6007,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_data[18]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[2]$_DFF_P_/D, hold u_adc_input/sample_data[19]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),slow_1p08V_125C,5.0086,1.4692,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),slow_1p08V_125C,3.1549,2.0395,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),slow_1p08V_125C,5.0698,1.5718,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[7]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[7]$_DFF_P_/D, hold u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[0]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),slow_1p08V_125C,4.7494,1.6384,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[3].u_lane (MX),slow_1p08V_125C,3.4259,1.8651,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),slow_1p08V_125C,0.0928,1.1292,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[25]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[6]$_SDFF_PP0_/Q to u_kick_merge/lane_data[6]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),slow_1p08V_125C,5.3241,1.3745,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[7]$_SDFF_PP0_/Q to u_kick_merge/lane_data[23]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[4]$_SDFF_PP0_/Q to u_kick_merge/lane_data[20]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),slow_1p08V_125C,5.7935,1.0177,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),slow_1p08V_125C,5.7730,0.9496,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[13]$_SDFF_PP0_/Q to u_kick_merge/lane_data[61]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[51]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),slow_1p08V_125C,6.1786,0.5499,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[7]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),slow_1p08V_125C,5.6876,1.0297,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[9]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),slow_1p08V_125C,6.0766,0.8452,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[23]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),slow_1p08V_125C,6.0797,0.6269,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),slow_1p08V_125C,2.0454,2.2514,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[16]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),slow_1p08V_125C,2.7787,1.4002,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[16]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),slow_1p08V_125C,3.0463,1.3316,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[19]$_DFF_P_/Q to u_readout_control/data[19]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),slow_1p08V_125C,1.7448,1.5266,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[19]$_DFF_P_/Q to u_readout_control/data[19]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),slow_1p08V_125C,2.5688,2.4740,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),slow_1p08V_125C,3.3887,1.8045,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),slow_1p08V_125C,3.7541,1.5480,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[10]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),slow_1p08V_125C,3.0705,2.1670,"build/measure/port_groups/slow_1p08V_125C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[15]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
sum_hop,g_lane[0].u_lane (R0) to g_lane[1].u_lane (MY),fast_1p32V_m40C,5.9300,0.6263,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[0].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[1].u_lane (MY) to g_lane[2].u_lane (R180),fast_1p32V_m40C,6.1149,0.5503,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[1].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[2].u_lane (R180) to g_lane[3].u_lane (MX),fast_1p32V_m40C,5.8037,0.7595,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_sum_hop/sum_out_i[0]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_i[18]$_DFF_P_/D, hold g_lane[2].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/Q to g_lane[3].u_lane/u_sum_hop/sum_out_q[1]$_DFF_P_/D"
sum_hop,g_lane[3].u_lane (MX) to bbfb_top,fast_1p32V_m40C,6.9483,0.1700,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_sum_hop/sum_out_warmup$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_sum_hop/sum_out_i[10]$_DFF_P_/Q to u_tracker/input_i[10]$_DFF_P_/D"
controls,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.2934,0.3347,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_sequencer/fit_turn[12]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/turn[12]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[14]$_SDFFE_PN0P_/Q to g_lane[0].u_lane/u_growth_fit/shift_b[2]$_SDFFE_PN0P_/D"
controls,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.4609,0.3837,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_sequencer/fit_turn[0]$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_growth_fit/turn[0]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[1].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.5681,0.2958,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_fit_gain/fit_gain_a[3]$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_growth_fit/mantissa_a[3]$_SDFFE_PN0P_/D, hold u_sequencer/coef_set$_SDFFE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/active_set$_SDFFE_PN0P_/D"
controls,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5137,0.4396,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_nco/turn_cos[3]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_demodulator/cosine[3]$_SDFFE_PN0P_/D, hold u_fit_gain/fit_gain_b[13]$_SDFFE_PN0P_/Q to g_lane[3].u_lane/u_growth_fit/shift_b[1]$_SDFFE_PN0P_/D"
config,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.4437,0.5222,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[0].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.9525,0.4161,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_addr[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_coefficients/write_addr[0]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[1]$_SDFF_PN0_/Q to g_lane[1].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.9686,0.4058,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[2].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
config,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.5336,0.5376,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_coefficient_port/cfg_data[12]$_SDFFCE_PN0P_/Q to g_lane[3].u_lane/u_coefficients/write_data[12]$_DFF_P_/D, hold u_coefficient_port/cfg_valid[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_coefficients/write_valid$_SDFF_PN0_/D"
samples,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.8321,0.4737,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[0].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[3]$_DFF_P_/Q to g_lane[0].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0155,0.6103,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_data[13]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[5]$_DFF_P_/D, hold u_adc_input/sample_data[8]$_DFF_P_/Q to g_lane[1].u_lane/sample_stage[0]$_DFF_P_/D"
samples,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.0887,0.5493,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_data[18]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[2]$_DFF_P_/D, hold u_adc_input/sample_data[19]$_DFF_P_/Q to g_lane[2].u_lane/sample_stage[3]$_DFF_P_/D"
samples,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.9283,0.4953,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_adc_input/sample_marker$_SDFF_PN0_/Q to g_lane[3].u_lane/u_slot_counter/marker$_SDFF_PN0_/D, hold u_adc_input/sample_data[30]$_DFF_P_/Q to g_lane[3].u_lane/sample_stage[6]$_DFF_P_/D"
readout_request,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.2527,0.6998,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[0].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[0]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0092,0.5541,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[7]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[7]$_DFF_P_/D, hold u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[1].u_lane/u_readout/request_slot[0]$_DFF_P_/D"
readout_request,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.8727,0.5531,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[2].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[2]$_SDFF_PN0_/Q to g_lane[2].u_lane/u_readout/request$_SDFF_PN0_/D"
readout_request,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.3627,0.6337,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup u_readout_control/lane_slot[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_readout/request_slot[0]$_DFF_P_/D, hold u_readout_control/lane_request[3]$_SDFF_PN0_/Q to g_lane[3].u_lane/u_readout/request$_SDFF_PN0_/D"
kick,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.2510,0.3760,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_filter/kick_marker$_SDFF_PP0_/Q to u_capture/slot_hit[25]$_DFF_P_/D, hold g_lane[0].u_lane/u_filter/kick_data[6]$_SDFF_PP0_/Q to u_kick_merge/lane_data[6]$_SDFF_PN0_/D"
kick,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.0862,0.4887,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[28]$_SDFF_PN0_/D, hold g_lane[1].u_lane/u_filter/kick_data[9]$_SDFF_PP0_/Q to u_kick_merge/lane_data[25]$_SDFF_PN0_/D"
kick,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.2817,0.3402,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_filter/kick_data[12]$_SDFF_PP0_/Q to u_kick_merge/lane_data[44]$_SDFF_PN0_/D, hold g_lane[2].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[35]$_SDFF_PN0_/D"
kick,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.2779,0.3346,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_filter/kick_data[13]$_SDFF_PP0_/Q to u_kick_merge/lane_data[61]$_SDFF_PN0_/D, hold g_lane[3].u_lane/u_filter/kick_data[3]$_SDFF_PP0_/Q to u_kick_merge/lane_data[51]$_SDFF_PN0_/D"
capture,g_lane[0].u_lane (R0),fast_1p32V_m40C,7.4078,0.1770,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[1]$_DFF_P_/D, hold g_lane[0].u_lane/capture_data[5]$_SDFF_PP0_/Q to u_capture/bytes[5]$_DFF_P_/D"
capture,g_lane[1].u_lane (MY),fast_1p32V_m40C,7.2138,0.3604,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[9]$_DFF_P_/D, hold g_lane[1].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[15]$_DFF_P_/D"
capture,g_lane[2].u_lane (R180),fast_1p32V_m40C,7.3721,0.2747,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[17]$_DFF_P_/D, hold g_lane[2].u_lane/capture_data[7]$_SDFF_PP0_/Q to u_capture/bytes[23]$_DFF_P_/D"
capture,g_lane[3].u_lane (MX),fast_1p32V_m40C,7.3779,0.2030,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/capture_data[1]$_SDFF_PP0_/Q to u_capture/bytes[25]$_DFF_P_/D, hold g_lane[3].u_lane/capture_data[6]$_SDFF_PP0_/Q to u_capture/bytes[30]$_DFF_P_/D"
readout,g_lane[0].u_lane (R0),fast_1p32V_m40C,5.9498,0.7812,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[16]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_readout/readout_data[63]$_DFF_P_/Q to u_readout_control/data[31]$_SDFFCE_PN0P_/D"
readout,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.1969,0.5037,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_readout/readout_valid$_SDFF_PN0_/Q to u_readout_control/data[16]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
readout,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.3562,0.4767,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_readout/readout_data[19]$_DFF_P_/Q to u_readout_control/data[19]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_readout/readout_data[29]$_DFF_P_/Q to u_readout_control/data[29]$_SDFFCE_PN0P_/D"
readout,g_lane[3].u_lane (MX),fast_1p32V_m40C,5.9294,0.5480,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_readout/readout_data[19]$_DFF_P_/Q to u_readout_control/data[19]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_readout/readout_data[30]$_DFF_P_/Q to u_readout_control/data[30]$_SDFFCE_PN0P_/D"
status,g_lane[0].u_lane (R0),fast_1p32V_m40C,6.1121,0.9052,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[8]$_SDFFCE_PN0P_/D, hold g_lane[0].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[1].u_lane (MY),fast_1p32V_m40C,6.4409,0.6759,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[1].u_lane/u_slot_counter/marker_error$_SDFF_PN0_/Q to u_axi_slave/s_axi_rdata[13]$_SDFFCE_PN0P_/D, hold g_lane[1].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[2].u_lane (R180),fast_1p32V_m40C,6.5388,0.5652,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[10]$_SDFFCE_PN0P_/D, hold g_lane[2].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
status,g_lane[3].u_lane (MX),fast_1p32V_m40C,6.3055,0.8000,"build/measure/port_groups/fast_1p32V_m40C/port_groups.txt: setup g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_axi_slave/s_axi_rdata[11]$_SDFFCE_PN0P_/D, hold g_lane[3].u_lane/u_slot_counter/stage_warm[2]$_SDFF_PN1_/Q to u_sequencer/warm_now$_SDFF_PN0_/D"
