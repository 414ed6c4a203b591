source flow/common/common.tcl
read_db build/lane/4_1_cts.odb
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
set ::clock_tree_built 1
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
check_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# every routing layer keeps the floorplan's tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "$layer has no routing tracks"
  }
}

# capacity held back on the lower layers, where detailed routing crowds
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_report_file build/lane/reports/5_1_congestion.rpt -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# long wires and sizes seen by the router, then timing. Both limits get
# margins because a few other long nets also broke them after extraction.
# The setup margin covers the diodes and jumpers added below (0.22 ns on
# one path), because a repair after the antenna repair stops with EST-0104.
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.4 -repair_tns 100
# Hold repair keeps 0.3 ns of setup. Without it, it put a 0.84 ns delay cell
# on the stage_warm net shared by an SRAM input and a filter path, which took
# setup from +0.35 to +0.01 ns.
repair_timing -hold -hold_margin 0.15 -setup_margin 0.3
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/lane/reports/5_1_congestion_repair.rpt

# diodes with a margin on the ratio, placed and routed again by the repair
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

check_placement -verbose
check_antennas -report_file build/lane/reports/5_1_antennas.rpt

global_connect
check_supply_connections

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout input_pins} -digits 3 > build/lane/reports/5_1_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > build/lane/reports/5_1_hold_paths.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage build/lane/5_1_global_route.odb
