source flow/common/common.tcl
set design $::env(VIEWS_DESIGN)
set mode $::env(SIGNOFF_MODE)

# the slow corner alone, so that each port budget's reference pin is the
# register nearest the mean arrival there
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $::env(VIEWS_SRAMS) {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
foreach block $::env(VIEWS_BLOCKS) {
  read_liberty $::env(VIEWS_BLOCK_VIEWS)/${block}_slow.lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_strict_sdc $::env(VIEWS_SDC)
check_constraints
report_worst_slack -max
report_worst_slack -min
write_sdc -digits 6 $::env(VIEWS_OUT)/${design}_$mode.sdc
