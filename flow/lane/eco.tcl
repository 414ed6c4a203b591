source flow/common/common.tcl
read_db build/lane/6_final.odb
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
set ::clock_tree_built 1
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
check_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# sign-off's extraction of the routed block, one file a corner
set parasitics build/signoff/lane_final/parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > build/lane/reports/6_1_eco_setup_before.rpt

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set changed {}

# The tree builder left a register on a trunk net, beside three leaf buffers,
# where its clock slew was 203 ps against 150 ps at the typical corner. Such a
# register gets a buffer of its own, as a leaf.
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set buffers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {[string match sg13g2_*df* [$master getName]]} {
      lappend registers $term
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} continue
  foreach term $registers {
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    set buffer eco_clock_leaf_$leaves
    set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
    if {[llength $pin] != 1} {
      error "no pin for [$inst getName]/[[$term getMTerm] getName]"
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
    set leaf_net [$term getNet]
    $leaf_net setSigType CLOCK
    foreach leaf_term [$leaf_net getITerms] {
      if {[$leaf_term isOutputSignal]} {
        set buffer [[$leaf_term getInst] getName]
      }
    }
    lappend changed $buffer [$inst getName]
    incr leaves
    puts "[$inst getName] taken off trunk net [$net getName] by $buffer"
  }
}

# drive strengths up on the worst path to every endpoint within the margin
set stronger {
  sg13g2_buf_1 sg13g2_buf_4
  sg13g2_buf_2 sg13g2_buf_4
  sg13g2_nand2_1 sg13g2_nand2_2
  sg13g2_nand2b_1 sg13g2_nand2b_2
  sg13g2_nor2_1 sg13g2_nor2_2
  sg13g2_a21oi_1 sg13g2_a21oi_2
}
set setup_margin 0.1
for {set round 0} {$round < 4} {incr round} {
  set sized 0
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![dict exists $stronger $master]} continue
      set name [get_full_name $cell]
      replace_cell $cell [dict get $stronger $master]
      lappend changed $name
      incr sized
      puts "sized $name $master to [dict get $stronger $master]"
    }
  }
  report_worst_slack -max
  if {$sized == 0} break
}

# drivers over their capacitance limit: one size up where a stronger cell
# exists, else a buf_4 beside the driver takes the net
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
set buffered 0
foreach line [split $report "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins [lindex $line 0]]
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$name in $changed} continue
  lappend changed $name
  if {[dict exists $stronger $master]} {
    replace_cell $cell [dict get $stronger $master]
    puts "sized $name $master to [dict get $stronger $master]"
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set buffer eco_cap_buffer_$buffered
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
  lappend changed $buffer
  incr buffered
  puts "buffered $name ($master) with $buffer"
}

# A gate on a near-critical path that the legalizer left far from every cell
# it connects to adds two long wires to the path. Such gates go back to the
# centre of their neighbours and are legalized again.
set stray_distance 40.0
set dbu [$block getDbUnitsPerMicron]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst isBlock] || [$inst getName] in $changed} continue
    set neighbours {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ![[$other getInst] isBlock]} {
          lappend neighbours [$other getInst]
        }
      }
    }
    if {[llength $neighbours] < 2} continue
    set x 0
    set y 0
    foreach neighbour $neighbours {
      lassign [$neighbour getLocation] nx ny
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
    }
    set x [expr {round($x / [llength $neighbours])}]
    set y [expr {round($y / [llength $neighbours])}]
    set nearest 1e9
    lassign [$inst getLocation] ix iy
    foreach neighbour $neighbours {
      lassign [$neighbour getLocation] nx ny
      set nearest [expr {min($nearest, hypot($nx - $ix, $ny - $iy) / $dbu)}]
    }
    if {$nearest < $stray_distance} continue
    puts "moved [$inst getName] [format %.1f $nearest] um from its nearest neighbour"
    $inst setLocation $x $y
    lappend changed [$inst getName]
  }
}

# setup, then hold at the fast corner. Cells that these add or resize join
# the changed ones.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Sizing only: nets that a buffer would make have no extracted parasitics
# here. The margin covers sign-off's extraction of the rerouted nets, which
# read 0.17 ns worse on the sum hop than this session's view.
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
report_worst_slack -max
report_worst_slack -min

# only the changed cells may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $changed {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net on a changed cell is routed again
set rerouted {}
foreach name [lsort -unique $changed] {
  foreach term [[$block findInst $name] getITerms] {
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
puts "[llength [lsort -unique $changed]] cells changed, [llength $rerouted] nets rerouted"

global_route -end_incremental -congestion_report_file build/lane/reports/6_1_eco_congestion.rpt
detailed_route -output_drc build/lane/reports/6_1_eco_route_drc.rpt -verbose 1

# rerouted wires can break the antenna rule again
set rounds 0
while {[check_antennas -report_file build/lane/reports/6_1_eco_antennas.rpt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc build/lane/reports/6_1_eco_route_drc.rpt -verbose 1
  incr rounds
}

# plain fill only, since decap cells break Metal1 spacing (M1.b) in the kit's deck
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement -verbose
global_connect
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

save_stage build/lane/6_1_eco.odb
write_def build/lane/6_1_eco.def
write_verilog build/lane/6_1_eco.v

# timing on extracted parasitics, as in the final stage
define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef build/lane/6_1_eco.spef
read_spef build/lane/6_1_eco.spef
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout input_pins} -digits 3 > build/lane/reports/6_1_eco_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > build/lane/reports/6_1_eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/lane/reports/6_1_eco_electrical.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
