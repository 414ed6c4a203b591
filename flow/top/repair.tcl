source flow/common/common.tcl
source flow/top/libraries.tcl
source flow/top/htree.tcl
source flow/top/rebuffer_chains.tcl
set build $::env(TOP_BUILD)
set step $::env(TOP_REPAIR)
lassign [dict get {setup {4_1_cts 4_2_setup} hold {4_2_setup 4_3_hold}} $step] source target

# one corner per session: setup at the slow one, hold at the fast one
read_db $build/$source.odb
set ::clock_tree_built 1
read_strict_sdc $::env(TOP_SDC)
htree::annotate
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
estimate_parasitics -placement

if {$step eq "setup"} {
  # functional mode only: shift runs at 40 ns, and scan_en and test_mode stay free for hold
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # short wires and margins against the router's lengthening, as at placement
  repair_design -max_wire_length 400 -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.3 -repair_tns 100
  if {[remove_rebuffer_chains 4] > 0} {
    repair_timing -setup -setup_margin 0.3 -repair_tns 100
    remove_rebuffer_chains 4 count
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
} else {
  repair_timing -hold -hold_margin 0.1
}
detailed_placement
check_placement -verbose
global_connect
check_supply_connections

estimate_parasitics -placement
set corner [lindex $top_corners 0]
set kind [dict get {setup max hold min} $step]
report_checks -path_delay $kind -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/reports/${target}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${target}_electrical.rpt
report_worst_slack -$kind
report_tns -$kind
report_design_area
save_stage $build/$target.odb
