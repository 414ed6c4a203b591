source flow/common/common.tcl
source flow/top/libraries.tcl
source flow/top/names.tcl
source flow/top/htree.tcl
set build $::env(TOP_BUILD)
set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-22s %5d s" $step [expr {[clock seconds] - $::start}]]
}

# the slow corner alone, on sign-off's extraction of the routed top
read_db $build/6_final.odb
set ::clock_tree_built 1
read_strict_sdc $::env(TOP_SDC)
check_constraints

# the H-tree's wiring as special wiring again, with its blockages, while the router works, so that
# it stays as drawn
htree::draw_special
htree::block_runs
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
source $platform/setRC.tcl
read_spef build/signoff/top_final/parasitics/slow_1p08V_125C.spef
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/reports/6_1_eco_setup_before.rpt

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Weak cells on the paths under the margin: each drive-1 gate or buffer becomes its drive-4 (else
# drive-2) twin. repair_timing stalled at -0.040 ns on the axi_aclken paths into the register file's
# clock gates, whose fanout tree of sg13g2_buf_1 (8 loads each, 0.3 to 0.38 ns a stage) and
# sg13g2_a21oi_1 ends (0.6 ns slew) it resized only five of; this step took that top from -0.06 to
# +0.11 ns on the same parasitics.
proc upsize_weak_cells {margin} {
  set swapped [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} continue
      if {![regexp {^(sg13g2_[a-z0-9]+)_1$} [get_property $inst ref_name] -> base]} continue
      if {[regexp {dly|sdf|dfr|lgcp|antenna} $base]} continue
      foreach size {4 2} {
        set twin [get_lib_cells -quiet */${base}_$size]
        if {[llength $twin]} {
          replace_cell $inst [lindex $twin 0]
          dict set swapped $name "${base}_1 -> ${base}_$size"
          break
        }
      }
    }
  }
  puts "upsized [dict size $swapped] weak cells on paths under $margin ns"
  dict for {name change} $swapped {
    puts "  $name $change"
  }
}

# slew, capacitance and fanout with margins, the weak cells, then setup in the functional mode;
# the wires that sign-off extracted stand for the unchanged nets
repair_design -slew_margin 20 -cap_margin 20
upsize_weak_cells 0.1
report_worst_slack -max
repair_timing -setup -setup_margin 0.1 -repair_tns 100
elapsed repair

# cells that are new or resized may move; the rest stay
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net on a changed cell is routed again
set rerouted {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $changed] cells changed, [dict size $rerouted] nets rerouted"

global_route -end_incremental -congestion_report_file $build/reports/6_1_eco_congestion.rpt
detailed_route -output_drc $build/reports/6_1_eco_route_drc.rpt -verbose 1
elapsed detailed_route

# rerouted wires can break the antenna rule again
set rounds 0
while {[check_antennas -report_file $build/reports/6_1_eco_antennas.rpt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build/reports/6_1_eco_route_drc.rpt -verbose 1
  incr rounds
}

# plain fill only, since decap cells break Metal1 spacing (M1.b) in the kit's deck
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement -verbose
global_connect
check_supply_connections
rename_clashing_instances

# the H-tree's wiring as the nets' own routing again, for extraction and sign-off
htree::unblock_runs
htree::to_signal
htree::report

save_stage $build/6_1_eco.odb
write_def $build/6_1_eco.def
write_verilog $build/6_1_eco.v

define_process_corner -ext_model_index 0 $platform/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_1_eco.spef
read_spef $build/6_1_eco.spef
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/reports/6_1_eco_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_1_eco_electrical.rpt
report_worst_slack -max
report_tns -max
report_design_area
elapsed done
