source flow/common/common.tcl
set corner $::env(LANE_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

# one corner in this session, since with several loaded every view gets the
# slow corner's clock to output
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
read_db $::env(ECO_DB)
source $platform_dir/setRC.tcl

# the clock port keeps no driving cell, because write_timing_model would count
# it into every arc and the top's own tree drives the pin
rename ::set_driving_cell ::budget_set_driving_cell
proc ::set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] {
    expr {$port in $data_inputs ? $port : [continue]}
  }]
  ::budget_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
rename ::set_driving_cell {}
rename ::budget_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(ECO_VIEWS)/bbfb_lane_$corner.spef
read_spef $::env(ECO_VIEWS)/bbfb_lane_$corner.spef
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name bbfb_lane_$corner $::env(ECO_VIEWS)/bbfb_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ECO_VIEWS)/bbfb_lane.lef
}
