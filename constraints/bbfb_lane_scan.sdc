source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]

# scan enable and test mode fan out to every scan flop and clock gate
set_input_delay {*}$outside -max [expr {0.20 * $period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# scan chains
set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
