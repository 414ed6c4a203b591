source flow/common/common.tcl
read_db build/lane/5_1_global_route.odb
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
set ::clock_tree_built 1
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route -output_drc build/lane/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# wires that the router lengthened can break the antenna rule again
set rounds 0
while {[check_antennas -report_file build/lane/reports/5_2_antennas.rpt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc build/lane/reports/5_2_route_drc.rpt \
    -verbose 1
  incr rounds
}

global_connect
check_supply_connections
save_stage build/lane/5_2_detail_route.odb
