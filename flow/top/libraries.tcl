set platform $::env(PLATFORM_DIR)
set lane_abstract $::env(TOP_LANE_ABSTRACT)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set capture_sram RM_IHPSG13_1P_512x64_c2_bm_bist

# timing views at the slow and fast corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $lane_abstract/bbfb_lane_slow.lib
read_liberty -corner slow $sram_views/lib/${capture_sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $lane_abstract/bbfb_lane_fast.lib
# the SRAM's only fast view is at -55 C
read_liberty -corner fast $sram_views/lib/${capture_sram}_fast_1p32V_m55C.lib
