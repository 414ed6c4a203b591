source flow/common/common.tcl
source flow/top/libraries.tcl
set build $::env(TOP_BUILD)
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_strict_sdc $::env(TOP_SDC)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# wires that the router lengthened can break the antenna rule again
set rounds 0
while {[check_antennas -report_file $build/reports/5_2_antennas.rpt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
  incr rounds
}
global_connect
check_supply_connections
save_stage $build/5_2_detail_route.odb
