source flow/common/common.tcl
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# one corner in this session, since with several loaded the fast view gets the
# slow corner's clock to output
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $::env(VIEWS_SRAMS) {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
foreach block $::env(VIEWS_BLOCKS) {
  read_liberty $::env(VIEWS_BLOCK_VIEWS)/${block}_$corner.lib
}
read_db $::env(VIEWS_DB)

# No port keeps a driving cell, because write_timing_model counts it into
# every arc, and the clock's into every clock to output. SIGNOFF_MODE stays
# unset, so the test controls are free and the views keep the scan arcs.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_strict_sdc $::env(VIEWS_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# LEF and netlist once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap pin [$master getMTerms] {
        expr {[$pin getSigType] in {POWER GROUND} ? [continue] : $pin}
      }]
      if {[llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
}
