source flow/common/common.tcl
read_db build/lane/3_3_resize.odb
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
check_constraints
set_routing_layers -signal Metal2-Metal5

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# cells added by repair need their supplies
global_connect
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner with estimated parasitics
estimate_parasitics -placement
file mkdir build/lane/reports
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout input_pins} -digits 3 > build/lane/reports/3_4_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > build/lane/reports/3_4_hold_paths.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

save_stage build/lane/3_4_detail_place.odb
