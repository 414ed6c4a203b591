# The lane's abstract from its database after clock tree synthesis, one corner per session: with
# several corners loaded, every view gets the slow corner's clock to output.
# Usage: TOP_LANE_DB=... CORNER=slow|typ|fast openroad -exit flow/top/lane_abstract.tcl
set corner $::env(CORNER)
set output $::env(TOP_BUILD)/lane_abstract
set platform $::env(PLATFORM_DIR)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells sram_corner

read_liberty $platform/lib/$cells.lib
read_liberty $sram_views/lib/${sram}_$sram_corner.lib
read_db $::env(TOP_LANE_DB)
foreach sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc} {
  read_sdc $sdc
}
source $platform/setRC.tcl

# the top's own drivers time the lane's inputs, so the model leaves out the budget's driving cell
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $output
write_timing_model -library_name bbfb_lane_$corner $output/bbfb_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/bbfb_lane.lef
}
