# floorplan and scan targets of the lane, held by scripts/check_floorplan.tcl
set die_size {1509.60 941.22}
set aspect_ratio {1.55 1.65}
set utilization_pct {45.0 60.0}
set macro_orientation {
  u_history/u_recent/* R0
  u_history/u_older/* R0
  u_demodulator/* MX
  u_growth_fit/* R0
}
set pin_channel 60.0
set pin_edge bottom
set pin_region_from_east 600.0
set clock_pin {clk 879.84 5.0}
set pin_layers {Metal2 Metal3 Metal4}
set scan_chains 2
set top_signal_layer Metal5
