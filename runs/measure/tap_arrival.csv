name,value,limit,verdict,source
tap_arrival_g_lane[0].u_lane_slow_ns,0.9693,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_slow_ns,1.0293,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_slow_ns,1.0239,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_slow_ns,0.9701,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_slow_ps,60.0000,max 100,PASS,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
tap_insertion_min_slow_ns,0.9693,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
tap_insertion_mean_slow_ns,0.9982,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
tap_insertion_max_slow_ns,1.0293,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
register_insertion_min_slow_ns,2.1111,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
register_insertion_mean_slow_ns,2.3263,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
register_insertion_max_slow_ns,2.5968,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt
clock_insertion_delay_slow_ns,2.5968,max 5.1,PASS,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: u_registers/g_select[29].entry_value[7]$_DFF_P_/CLK
branch_skew_g_lane[0].u_lane_slow_ns,0.3360,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[0].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[1].u_lane_slow_ns,0.3359,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[1].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[2].u_lane_slow_ns,0.3359,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[3].u_lane_slow_ns,0.3360,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/u_coefficients/g_tap[0].set1[10]$_DFF_P_/CLK to g_lane[3].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_bbfb_top_slow_ns,0.4857,,INFO,build/measure/tap_arrival/slow_1p08V_125C/arrivals.txt: u_tracker/y[12]$_DFFE_PP_/CLK to u_registers/g_select[29].entry_value[7]$_DFF_P_/CLK
tap_arrival_g_lane[0].u_lane_fast_ns,0.4531,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_fast_ns,0.4927,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_fast_ns,0.4882,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_fast_ns,0.4537,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_fast_ps,39.6000,max 100,PASS,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
tap_insertion_min_fast_ns,0.4531,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
tap_insertion_mean_fast_ns,0.4719,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
tap_insertion_max_fast_ns,0.4927,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
register_insertion_min_fast_ns,0.9584,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
register_insertion_mean_fast_ns,1.0631,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
register_insertion_max_fast_ns,1.2392,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt
clock_insertion_delay_fast_ns,1.2392,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[0].u_lane_fast_ns,0.2050,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[0].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[1].u_lane_fast_ns,0.2049,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[1].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[2].u_lane_fast_ns,0.2052,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_g_lane[3].u_lane_fast_ns,0.2049,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/u_coefficients/g_tap[0].set1[12]$_DFF_P_/CLK to g_lane[3].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
branch_skew_bbfb_top_fast_ns,0.1824,,INFO,build/measure/tap_arrival/fast_1p32V_m40C/arrivals.txt: u_tracker/y[12]$_DFFE_PP_/CLK to u_registers/g_select[29].entry_value[7]$_DFF_P_/CLK
