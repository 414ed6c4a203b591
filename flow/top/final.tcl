source flow/common/common.tcl
source flow/top/libraries.tcl
source flow/top/names.tcl
source flow/top/htree.tcl
set build $::env(TOP_BUILD)
read_db $build/5_2_detail_route.odb
set ::clock_tree_built 1
read_strict_sdc $::env(TOP_SDC)
check_constraints

# plain fill only, since decap cells break Metal1 spacing (M1.b) in the kit's deck
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement -verbose
global_connect
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

rename_clashing_instances

# the H-tree's pre-routes, special wiring while the routers worked, become the nets' own routing,
# which extraction and sign-off read
htree::unblock_runs
htree::to_signal
htree::report

# database, DEF and netlist before extraction, which drops the router's patches
save_stage $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# timing on extracted parasitics, one rule set for both corners; axi_clk's figures need one corner
define_process_corner -ext_model_index 0 $platform/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/reports/6_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build/reports/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_electrical.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
