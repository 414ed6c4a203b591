source flow/common/common.tcl
read_db build/lane/2_4_pdn.odb
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
check_constraints 0
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# density near the 52% target after repair, spread a little for routing
set timing_driven [expr {[info exists ::env(LANE_TIMING_DRIVEN)] ? $::env(LANE_TIMING_DRIVEN) : 1}]
set placer_options {-density 0.60 -pad_left 1 -pad_right 1 -routability_driven}
if {$timing_driven} {
  lappend placer_options -timing_driven
}
global_placement {*}$placer_options

save_stage build/lane/3_1_global_place.odb
