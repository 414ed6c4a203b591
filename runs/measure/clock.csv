name,value,limit,verdict,source
clock_insertion_delay_slow_ns,3.1077,max 5.1,PASS,build/measure/clock/slow_1p08V_125C/arrivals.txt: u_registers/damp2_turns[11]$_SDFFE_PN0P_/CLK
tap_arrival_g_lane[0].u_lane_slow_ns,1.0845,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_slow_ns,1.0855,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_slow_ns,1.0859,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_slow_ns,1.0845,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_slow_ps,1.4000,max 100,PASS,build/measure/clock/slow_1p08V_125C/arrivals.txt
flat_clock_skew_slow_ns,1.9036,max 0.8,FAIL,build/measure/clock/slow_1p08V_125C/arrivals.txt: u_kick_merge/kick_data[11]$_SDFF_PN0_/CLK to u_registers/damp2_turns[11]$_SDFFE_PN0P_/CLK
path_clock_skew_setup_slow_ns,1.7648,,INFO,build/measure/clock/slow_1p08V_125C/sta.log
path_clock_skew_hold_slow_ns,-1.5394,,INFO,build/measure/clock/slow_1p08V_125C/sta.log
clock_insertion_delay_fast_ns,1.3878,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: u_registers/damp2_turns[11]$_SDFFE_PN0P_/CLK
tap_arrival_g_lane[0].u_lane_fast_ns,0.4765,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_fast_ns,0.4822,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_fast_ns,0.4825,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_fast_ns,0.4765,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_fast_ps,6.0000,max 100,PASS,build/measure/clock/fast_1p32V_m40C/arrivals.txt
flat_clock_skew_fast_ns,0.8442,max 0.8,FAIL,build/measure/clock/fast_1p32V_m40C/arrivals.txt: u_kick_merge/kick_data[11]$_SDFF_PN0_/CLK to u_registers/damp2_turns[11]$_SDFFE_PN0P_/CLK
path_clock_skew_setup_fast_ns,0.8750,,INFO,build/measure/clock/fast_1p32V_m40C/sta.log
path_clock_skew_hold_fast_ns,-0.6669,,INFO,build/measure/clock/fast_1p32V_m40C/sta.log
