source flow/common/common.tcl
read_db build/lane/orfs/results/ihp-sg13g2/bbfb_lane/base/1_synth.odb
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
check_constraints

# die of 3,145 sites by 249 rows, 52% utilization at 1.6:1, with margins of
# its own in place of the platform's 17.5 um
set die_width 1509.60
set die_height 941.22
set margin_x 9.60
set margin_y 11.34
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# synthesis buffers go, repair_design buffers the placed nets again
remove_buffers

# scan flops, swapped before the power grid because scan_replace crashes on IHP after it
set_dft_config -max_chains 2 -clock_mixing clock_mix
scan_replace
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

save_stage build/lane/2_1_floorplan.odb
