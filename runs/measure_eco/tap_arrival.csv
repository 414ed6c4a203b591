name,value,limit,verdict,source
tap_arrival_g_lane[0].u_lane_slow_ns,0.8553,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_slow_ns,0.8651,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_slow_ns,0.8652,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_slow_ns,0.8553,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_slow_ps,9.9000,max 100,PASS,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
tap_insertion_min_slow_ns,0.8553,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
tap_insertion_mean_slow_ns,0.8602,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
tap_insertion_max_slow_ns,0.8652,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
register_insertion_min_slow_ns,1.8297,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
register_insertion_mean_slow_ns,2.1476,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
register_insertion_max_slow_ns,2.4089,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
clock_insertion_delay_slow_ns,2.4089,max 5.1,PASS,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[0].u_lane_slow_ns,0.3354,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[0].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[1].u_lane_slow_ns,0.3354,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[1].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[2].u_lane_slow_ns,0.3354,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[3].u_lane_slow_ns,0.3354,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[3].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_bbfb_top_slow_ns,0.4293,,INFO,build/eco/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: u_capture/memory_data_q[0][35]$_DFF_P_/CLK to u_registers/g_select[30].entry_value[6]$_DFF_P_/CLK
tap_arrival_g_lane[0].u_lane_fast_ns,0.3710,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_fast_ns,0.3747,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_fast_ns,0.3747,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_fast_ns,0.3711,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_fast_ps,3.7000,max 100,PASS,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
tap_insertion_min_fast_ns,0.3710,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
tap_insertion_mean_fast_ns,0.3729,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
tap_insertion_max_fast_ns,0.3747,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
register_insertion_min_fast_ns,0.8098,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
register_insertion_mean_fast_ns,0.9484,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
register_insertion_max_fast_ns,1.1114,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
clock_insertion_delay_fast_ns,1.1114,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[0].u_lane_fast_ns,0.2055,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[0].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[1].u_lane_fast_ns,0.2056,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[1].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[2].u_lane_fast_ns,0.2055,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[3].u_lane_fast_ns,0.2056,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[3].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_bbfb_top_fast_ns,0.1762,,INFO,build/eco/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: u_capture/memory_data_q[0][35]$_DFF_P_/CLK to u_registers/g_select[19].entry_value[1]$_DFF_P_/CLK
htree_nets_found,8.0000,min 8,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt)
htree_nets_unwired,0.0000,max 0,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt)
clk_htree_centre_Metal5_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_Metal5_run_um,14.7100,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_TopMetal1_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_TopMetal1_run_um,3.7750,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_Via1_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_Via1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_Via2_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_Via2_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_Via3_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_Via3_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_Via4_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_Via4_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_TopVia1_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_TopVia1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_off_layer_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_centre_off_layer_shapes,0.0000,max 0,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Metal5_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Metal5_run_um,622.9000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Via1_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Via1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Via2_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Via2_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Via3_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Via3_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Via4_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_Via4_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_off_layer_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_east_off_layer_shapes,0.0000,max 0,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Metal2_pin_um,7.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Metal2_run_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Metal5_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Metal5_run_um,0.0600,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_TopMetal1_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_TopMetal1_run_um,466.5000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Via1_pin_vias,1.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Via1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Via2_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Via2_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Via3_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Via3_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Via4_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_Via4_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_TopVia1_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_TopVia1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_off_layer_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_east_off_layer_shapes,0.0000,max 0,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Metal2_pin_um,7.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Metal2_run_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Metal5_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Metal5_run_um,0.0600,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_TopMetal1_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_TopMetal1_run_um,466.5000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Via1_pin_vias,1.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Via1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Via2_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Via2_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Via3_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Via3_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Via4_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_Via4_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_TopVia1_pin_vias,3.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_TopVia1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_off_layer_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_tap_west_off_layer_shapes,0.0000,max 0,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Metal5_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Metal5_run_um,0.2500,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_TopMetal1_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_TopMetal1_run_um,377.8000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Via1_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Via1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Via2_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Via2_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Via3_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Via3_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Via4_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_Via4_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_TopVia1_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_TopVia1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_off_layer_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_1_off_layer_shapes,0.0000,max 0,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Metal5_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Metal5_run_um,0.2500,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_TopMetal1_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_TopMetal1_run_um,392.9200,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Via1_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Via1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Via2_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Via2_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Via3_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Via3_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Via4_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_Via4_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_TopVia1_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_TopVia1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_off_layer_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_2_off_layer_shapes,0.0000,max 0,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Metal5_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Metal5_run_um,0.2500,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_TopMetal1_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_TopMetal1_run_um,389.5500,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Via1_pin_vias,4.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Via1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Via2_pin_vias,4.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Via2_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Via3_pin_vias,4.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Via3_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Via4_pin_vias,4.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_Via4_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_TopVia1_pin_vias,4.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_TopVia1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_off_layer_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_trunk_3_off_layer_shapes,0.0000,max 0,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Metal5_pin_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Metal5_run_um,622.9000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Via1_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Via1_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Via2_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Via2_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Via3_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Via3_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Via4_pin_vias,2.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_Via4_run_vias,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_off_layer_um,0.0000,,INFO,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
clk_htree_west_off_layer_shapes,0.0000,max 0,PASS,build/eco/top/7_1_eco.odb (build/eco/measure/tap_arrival/htree_wiring/htree_wiring.txt): regular
