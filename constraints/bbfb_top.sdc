source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set period [dict get {func 8.40 shift 40.0} $mode]
create_clock -name clk -period $period [get_ports clk]

# axi clock at the output of its clock gate
set axi_clock_pin {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
  if {[string match *axi_clock_gate* [get_full_name $gate]]} {
    set axi_clock_pin [get_pins -of_objects $gate -filter "direction == output"]
  }
}
if {$mode eq "shift"} {
  # scan_en and test_mode hold the gate open in shift, so axi_clk is clk itself
  create_generated_clock -name axi_clk -source [get_ports clk] -combinational $axi_clock_pin
} else {
  # axi_aclken lets every second clk pulse through, so axi_clk is a divided clock of 16.8 ns. A
  # -combinational clock would time the AXI side at 8.4 ns, where the 8.4 ns port budgets leave
  # nothing. The enable comes straight from its port, so the latency follows only the gate's clock arc.
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_clock_pin
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # held low in func and high in shift; the flow leaves them free so that shift paths get hold repair
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
}

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# core control
set_input_delay {*}$core_outside -max 4.20 [get_ports {rst_n axi_aclken}]
set_input_delay {*}$core_outside -min 0.00 [get_ports {rst_n axi_aclken}]

# adc samples
set_input_delay {*}$core_outside -max 3.80 [get_ports {adc_data[*] adc_marker}]
set_input_delay {*}$core_outside -min 0.00 [get_ports {adc_data[*] adc_marker}]

# kicks
set_output_delay {*}$core_outside -max 3.40 [get_ports {kick_data[*] kick_marker}]
set_output_delay {*}$core_outside -min 0.00 [get_ports {kick_data[*] kick_marker}]

# crossing bus
set_input_delay {*}$core_outside -max 4.20 [get_ports {xbus_in[*]}]
set_input_delay {*}$core_outside -min 0.00 [get_ports {xbus_in[*]}]
set_output_delay {*}$core_outside -max 4.20 [get_ports {xbus_out[*]}]
set_output_delay {*}$core_outside -min 0.00 [get_ports {xbus_out[*]}]

# axi4-lite slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 8.40 $axi_inputs
set_input_delay {*}$axi_outside -min 0.00 $axi_inputs
set_output_delay {*}$axi_outside -max 8.40 $axi_outputs
set_output_delay {*}$axi_outside -min 0.00 $axi_outputs
