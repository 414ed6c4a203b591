name,value,limit,verdict,source
clock_insertion_delay_slow_ns,2.4048,max 5.1,PASS,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
tap_arrival_g_lane[0].u_lane_slow_ns,0.8529,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_slow_ns,0.8627,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_slow_ns,0.8627,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_slow_ns,0.8529,,INFO,build/measure/clock/slow_1p08V_125C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_slow_ps,9.8000,max 100,PASS,build/measure/clock/slow_1p08V_125C/arrivals.txt
flat_clock_skew_slow_ns,0.5751,max 0.8,PASS,build/measure/clock/slow_1p08V_125C/arrivals.txt: u_capture/memory_data_q[0][35]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
path_clock_skew_setup_slow_ns,1.4262,,INFO,build/measure/clock/slow_1p08V_125C/sta.log
path_clock_skew_hold_slow_ns,-1.2176,,INFO,build/measure/clock/slow_1p08V_125C/sta.log
clock_insertion_delay_fast_ns,1.1097,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
tap_arrival_g_lane[0].u_lane_fast_ns,0.3700,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[0].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[1].u_lane_fast_ns,0.3737,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[1].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[2].u_lane_fast_ns,0.3738,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[2].u_lane/clkbuf_regs_0_clk/A
tap_arrival_g_lane[3].u_lane_fast_ns,0.3701,,INFO,build/measure/clock/fast_1p32V_m40C/arrivals.txt: g_lane[3].u_lane/clkbuf_regs_0_clk/A
tap_arrival_spread_fast_ps,3.8000,max 100,PASS,build/measure/clock/fast_1p32V_m40C/arrivals.txt
flat_clock_skew_fast_ns,0.2999,max 0.8,PASS,build/measure/clock/fast_1p32V_m40C/arrivals.txt: u_capture/memory_data_q[0][35]$_DFF_P_/CLK to g_lane[2].u_lane/u_history/recent_word[5]$_DFF_P_/CLK
path_clock_skew_setup_fast_ns,0.7776,,INFO,build/measure/clock/fast_1p32V_m40C/sta.log
path_clock_skew_hold_fast_ns,-0.5669,,INFO,build/measure/clock/fast_1p32V_m40C/sta.log
