set platform $::env(PLATFORM_DIR)
set lane_abstract $::env(TOP_LANE_ABSTRACT)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set capture_sram RM_IHPSG13_1P_512x64_c2_bm_bist

# timing views at the slow and fast corners. A session that repairs loads one of them, since with
# both loaded the generated axi_clk takes its latency from the fast corner against slow data.
set top_corners {slow fast}
if {[info exists ::env(TOP_CORNERS)]} {
  set top_corners $::env(TOP_CORNERS)
}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C bbfb_lane_slow slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C bbfb_lane_fast fast_1p32V_m55C}
}
define_corners {*}$top_corners
foreach corner $top_corners {
  lassign [dict get $corner_views $corner] cells lane sram_corner
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $lane_abstract/$lane.lib
  # the SRAM's only fast view is at -55 C
  read_liberty -corner $corner $sram_views/lib/${capture_sram}_$sram_corner.lib
}
