source flow/common/common.tcl
source flow/top/libraries.tcl
source flow/top/htree.tcl
source flow/top/rebuffer_chains.tcl
set build $::env(TOP_BUILD)
set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-22s %5d s" $step [expr {[clock seconds] - $::start}]]
}

# the slow corner alone: setup and electrical repair after routing
read_db $build/4_3_hold.odb
set ::clock_tree_built 1
read_strict_sdc $::env(TOP_SDC)
htree::annotate
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# The lane's abstract carries no antenna areas, so a net into a lane or driven by one can break the
# antenna rule in the layout while check_antennas passes. Each such net gets a diode beside the lane
# pin it enters and beside each gate that a lane output drives.
set block [ord::get_db_block]
set db [ord::get_db]
set lane_master [$db findMaster bbfb_lane]
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set name lane_antenna_$::diodes
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}
set band_edges {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set box [$inst getBBox]
  set north [expr {[$box yMin] > [[$block getDieArea] yMax] / 2}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    # just outside the lane edge, in the band
    set y [expr {$north ? [$box yMin] - 4000 : [$box yMax] + 1000}]
    if {[$iterm isInputSignal]} {
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        if {[[$load getInst] getMaster] eq $lane_master} continue
        lassign [$load getAvgXY] found load_x load_y
        add_diode $net $load_x $load_y
      }
    }
  }
}
puts "antenna diodes at lane nets: $diodes"
global_connect
detailed_placement
check_placement -verbose
elapsed diodes

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# TopMetal1 carries few pins, and at 0.15 the channel's vertical column
# overflowed by one to three tracks
set_global_routing_layer_adjustment TopMetal1 0.0

pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -congestion_iterations 50 -verbose
elapsed global_route

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# Long wires are split before the tree. Here a limit of 400 um found 1,064 routes over it, took
# 19 minutes and cost the capture packer 0.25 ns, so only the slew, capacitance and fanout limits
# are repaired, with scan_en and test_mode low as in the setup stage.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.2 -repair_tns 100
remove_rebuffer_chains 4 count

# setup repair adds loads to nets that the design repair had split, up to 13 against 8
repair_design -slew_margin 30 -cap_margin 30
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# legalisation and rerouting left a capture address net at 3.7 ns of slew, so the limits are
# repaired once more on the new routes
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
elapsed repair

estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.rpt
global_connect
check_supply_connections

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/reports/5_1_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_1_electrical.rpt
report_worst_slack -max
report_tns -max
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "functional mode: worst slack %.3f ns, tns %.2f ns, %d failing endpoints" [expr {1e9 * [sta::worst_slack_cmd max]}] \
  [expr {1e9 * [sta::total_negative_slack_cmd max]}] [sta::endpoint_violation_count max]]
unset_case_analysis [get_ports {scan_en test_mode}]
report_design_area
save_stage $build/5_1_global_route.odb
elapsed done
