name,value,limit,verdict,source
tap_arrival_g_lane[0].u_lane_slow_ns,0.9843,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_slow_ns,1.0380,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_slow_ns,1.0382,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_slow_ns,0.9844,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_slow_ps,53.9000,max 100,PASS,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
tap_insertion_min_slow_ns,0.9843,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
tap_insertion_mean_slow_ns,1.0112,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
tap_insertion_max_slow_ns,1.0382,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
register_insertion_min_slow_ns,2.0944,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
register_insertion_mean_slow_ns,2.3385,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
register_insertion_max_slow_ns,2.5921,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
clock_insertion_delay_slow_ns,2.5921,max 5.1,PASS,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[0].u_lane_slow_ns,0.3361,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[0].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[1].u_lane_slow_ns,0.3360,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[1].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[2].u_lane_slow_ns,0.3360,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[3].u_lane_slow_ns,0.3360,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[3].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_bbfb_top_slow_ns,0.4790,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: u_capture/memory_data_q[0][35]$_DFF_P_/CLK to u_registers/g_select[29].entry_value[7]$_DFF_P_/CLK
tap_arrival_g_lane[0].u_lane_fast_ns,0.4594,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_fast_ns,0.4923,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_fast_ns,0.4924,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_fast_ns,0.4594,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_fast_ps,33.0000,max 100,PASS,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
tap_insertion_min_fast_ns,0.4594,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
tap_insertion_mean_fast_ns,0.4759,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
tap_insertion_max_fast_ns,0.4924,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
register_insertion_min_fast_ns,0.9418,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
register_insertion_mean_fast_ns,1.0676,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
register_insertion_max_fast_ns,1.2392,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
clock_insertion_delay_fast_ns,1.2392,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[0].u_lane_fast_ns,0.2050,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[0].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[1].u_lane_fast_ns,0.2049,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[1].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[2].u_lane_fast_ns,0.2049,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[3].u_lane_fast_ns,0.2050,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[3].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_bbfb_top_fast_ns,0.1822,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: u_capture/memory_data_q[0][35]$_DFF_P_/CLK to u_registers/g_select[29].entry_value[7]$_DFF_P_/CLK
