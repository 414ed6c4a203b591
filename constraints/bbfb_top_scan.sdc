source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set scan_outside [at_mean_arrival clk]

# scan chains; tester timing in shift is a quarter of the 40 ns period
if {$mode eq "shift"} {
  set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
  set_input_delay {*}$scan_outside -min 0.00 [get_ports {scan_in[*]}]
  set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$scan_outside -min 0.00 [get_ports {scan_out[*]}]
} else {
  # a quarter of the period: the chains through the lanes cross the band to the east pins
  set_input_delay {*}$scan_outside -max 2.10 [get_ports {scan_in[*]}]
  set_input_delay {*}$scan_outside -min 0.00 [get_ports {scan_in[*]}]
  set_output_delay {*}$scan_outside -max 2.10 [get_ports {scan_out[*]}]
  set_output_delay {*}$scan_outside -min 0.00 [get_ports {scan_out[*]}]
}

# scan enable and test mode, free only in the flow: the lanes leave them a fifth of the period
# outside, so the top keeps half of that for its own buffering
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$scan_outside -max 0.84 [get_ports {scan_en test_mode}]
  set_input_delay {*}$scan_outside -min 0.00 [get_ports {scan_en test_mode}]
}
