set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 8.40 shift 40.0} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls, held in sign-off modes and left free in the flow so that
# shift paths also get hold repair
set test_controls [get_ports {scan_en test_mode}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # func runs with scan off, shift with scan enabled and clock gates open
  set_case_analysis [expr {$mode eq "shift"}] $test_controls
}

# port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and per-turn controls, registered at the port
set control_inputs [get_ports {rst_n chain_head coef_set nco_cos[*] nco_sin[*] fit_gain_a[*] fit_gain_b[*] fit_turn[*] fit_update}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# sample
set sample_inputs [get_ports {sample_data[*] sample_marker}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# sum chain, one adder between the inputs and the output register
set sum_inputs [get_ports {sum_in_i[*] sum_in_q[*] sum_in_first sum_in_warmup}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $sum_inputs
set_input_delay {*}$outside -min 0.0 $sum_inputs
set sum_outputs [get_ports {sum_out_i[*] sum_out_q[*] sum_out_first sum_out_warmup}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $sum_outputs
set_output_delay {*}$outside -min 0.0 $sum_outputs

# register writes
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# kick, capture and status
set kick_outputs [get_ports {kick_data[*] kick_marker capture_data[*] warmup marker_error}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] $kick_outputs
set_output_delay {*}$outside -min 0.0 $kick_outputs

# readout
set readout_inputs [get_ports {readout_req readout_slot[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $readout_inputs
set_input_delay {*}$outside -min 0.0 $readout_inputs
set readout_outputs [get_ports {readout_valid readout_data[*] readout_reply_slot[*]}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] $readout_outputs
set_output_delay {*}$outside -min 0.0 $readout_outputs
