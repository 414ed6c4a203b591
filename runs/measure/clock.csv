name,value,limit,verdict,source
clock_insertion_delay_slow_ns,2.5968,max 5.1,PASS,build/measure/clock/slow_1p08V_125C/arrivals.txt: u_registers/g_select[29].entry_value[7]$_DFF_P_/CLK
tap_arrival_g_lane[0].u_lane_slow_ns,0.9693,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_slow_ns,1.0293,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_slow_ns,1.0239,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_slow_ns,0.9701,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_slow_ps,60.0000,max 100,PASS,build/measure/clock/slow_1p08V_125C/arrivals.txt
flat_clock_skew_slow_ns,0.4857,max 0.8,PASS,build/measure/clock/slow_1p08V_125C/arrivals.txt: u_tracker/y[12]$_DFFE_PP_/CLK to u_registers/g_select[29].entry_value[7]$_DFF_P_/CLK
path_clock_skew_setup_slow_ns,1.4369,,INFO,build/measure/clock/slow_1p08V_125C/sta.log
path_clock_skew_hold_slow_ns,-1.2359,,INFO,build/measure/clock/slow_1p08V_125C/sta.log
clock_insertion_delay_fast_ns,1.2392,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
tap_arrival_g_lane[0].u_lane_fast_ns,0.4531,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_fast_ns,0.4927,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_fast_ns,0.4882,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_fast_ns,0.4537,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_fast_ps,39.6000,max 100,PASS,build/measure/clock/fast_1p32V_m40C/arrivals.txt
flat_clock_skew_fast_ns,0.2808,max 0.8,PASS,build/measure/clock/fast_1p32V_m40C/arrivals.txt: u_tracker/y[12]$_DFFE_PP_/CLK to g_lane[1].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
path_clock_skew_setup_fast_ns,0.7775,,INFO,build/measure/clock/fast_1p32V_m40C/sta.log
path_clock_skew_hold_fast_ns,-0.5683,,INFO,build/measure/clock/fast_1p32V_m40C/sta.log
