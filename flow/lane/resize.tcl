source flow/common/common.tcl
read_db build/lane/3_2_scan_stitch.odb
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
check_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# slew, capacitance and fanout, then buffers on the long port nets
repair_design
buffer_ports
repair_design

report_worst_slack -max
report_tns -max
save_stage build/lane/3_3_resize.odb
