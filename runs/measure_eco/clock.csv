name,value,limit,verdict,source
clock_insertion_delay_slow_ns,2.4089,max 5.1,PASS,build/eco/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
tap_arrival_g_lane[0].u_lane_slow_ns,0.8553,,INFO,build/eco/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_slow_ns,0.8651,,INFO,build/eco/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_slow_ns,0.8652,,INFO,build/eco/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_slow_ns,0.8553,,INFO,build/eco/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_slow_ps,9.9000,max 100,PASS,build/eco/measure/clock/slow_1p08V_125C/arrivals.txt
flat_clock_skew_slow_ns,0.5792,max 0.8,PASS,build/eco/measure/clock/slow_1p08V_125C/arrivals.txt: u_capture/memory_data_q[0][35]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
path_clock_skew_setup_slow_ns,1.4262,,INFO,build/eco/measure/clock/slow_1p08V_125C/sta.log
path_clock_skew_hold_slow_ns,-1.2176,,INFO,build/eco/measure/clock/slow_1p08V_125C/sta.log
clock_insertion_delay_fast_ns,1.1114,,INFO,build/eco/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
tap_arrival_g_lane[0].u_lane_fast_ns,0.3710,,INFO,build/eco/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_fast_ns,0.3747,,INFO,build/eco/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_fast_ns,0.3747,,INFO,build/eco/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_fast_ns,0.3711,,INFO,build/eco/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_fast_ps,3.7000,max 100,PASS,build/eco/measure/clock/fast_1p32V_m40C/arrivals.txt
flat_clock_skew_fast_ns,0.3016,max 0.8,PASS,build/eco/measure/clock/fast_1p32V_m40C/arrivals.txt: u_capture/memory_data_q[0][35]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
path_clock_skew_setup_fast_ns,0.7776,,INFO,build/eco/measure/clock/fast_1p32V_m40C/sta.log
path_clock_skew_hold_fast_ns,-0.5669,,INFO,build/eco/measure/clock/fast_1p32V_m40C/sta.log
