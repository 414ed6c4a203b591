source flow/common/common.tcl
set out $::env(ECO_OUT)
set reports $out/reports
read_db $out/7_1_patch.odb
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
set ::clock_tree_built 1
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
check_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# sign-off's extraction of the patched lane, one file a corner
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $reports/7_2_eco_setup_before.rpt
report_checks -path_delay min -corner fast -digits 3 > $reports/7_2_eco_hold_before.rpt

# A round only where sign-off's parasitics leave less than these margins on the
# registers that the new cones feed. Paths elsewhere are release 1.1's and are
# left to the sign-off check.
set setup_margin 0.1
set hold_margin 0.03
set endpoints [get_pins -of_objects [get_cells {u_log_magnitude/log_magnitude* capture_data*}] -filter "direction == input"]
proc worst {kind endpoints} {
  set paths [find_timing_paths -path_delay $kind -to $endpoints -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
set setup [worst max $endpoints]
set hold [worst min $endpoints]
puts "before the round, at the patched registers: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -to $endpoints -digits 3 > $reports/7_2_eco_patched_setup.rpt
report_checks -path_delay min -corner fast -to $endpoints -digits 3 > $reports/7_2_eco_patched_hold.rpt
set block [ord::get_db_block]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "no repair needed"
  save_stage $out/7_2_eco.odb
  write_def $out/7_2_eco.def
  write_verilog $out/7_2_eco.v
  exit
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
remove_fillers
global_route -start_incremental

# only the patched module's cells may change
set masters [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![string match u_log_magnitude/eco_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin [expr {$setup_margin + 0.1}] -skip_gate_cloning
repair_timing -hold -hold_margin [expr {$hold_margin + 0.02}] -setup_margin $setup_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "[llength $changed] cells added or resized"

# only the changed cells may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $rerouted} continue
    lappend rerouted $net
  }
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/7_2_eco_congestion.rpt
detailed_route -output_drc $reports/7_2_eco_route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/7_2_eco_antennas.rpt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports/7_2_eco_route_drc.rpt -verbose 1
  incr rounds
}
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_connections

save_stage $out/7_2_eco.odb
write_def $out/7_2_eco.def
write_verilog $out/7_2_eco.v
