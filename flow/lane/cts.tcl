source flow/common/common.tcl
read_db build/lane/3_4_detail_place.odb
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
check_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# one tie cell per load, since a shared tie net into every reset and SRAM
# test pin breaks the slew and fanout limits
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
estimate_parasitics -placement

# the cells' fanout limit of 8 holds on the clock too, so leaf clusters stay
# at 8 sinks and the root net is buffered every 100 um. Dummy loads are left
# out because the tree builder finds no layout for its inverter (CTS-0118).
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size 8 \
  -distance_between_buffers 100 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# the builder leaves the clock gates' nets unbuffered at 16 sinks, so their
# loads are split by position into groups within the fanout limit
set max_fanout 8
set split 0
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set gate_name [get_full_name $gate]
  set net [get_nets -of_objects [get_pins $gate_name/GCLK]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= $max_fanout} continue
  set by_x [lsort -real -index 1 [lmap pin $loads {
    list [get_full_name $pin] [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]
  }]]
  set group 0
  for {set first 0} {$first < [llength $by_x]} {incr first $max_fanout} {
    set pins [lmap entry [lrange $by_x $first [expr {$first + $max_fanout - 1}]] {lindex $entry 0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $pins \
      -buffer_name gated_clock_leaf_${split}_$group -net_name gated_clock_leaf_${split}_$group
    incr group
  }
  incr split
}

# SRAM pins have slew and capacitance limits far below the cells', and routed
# nets came out longer than their estimate (B_DIN slew 0.81 ns against 0.60,
# A_DOUT 79 fF against 64 at sign-off), so a long net gets a buffer just
# outside the pin edge
proc buffer_sram_pins {max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      if {[string match *CLK [[$iterm getMTerm] getName]]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set net_box [$net getTermBBox]
      set length [expr {([$net_box dx] + [$net_box dy]) / double($dbu)}]
      if {$length <= $max_length} continue
      lassign [$iterm getAvgXY] found x y
      set side [expr {$y < $middle_y ? -6.0 : 6.0}]
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $side}]]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set name sram_pin_buffer_$count
      if {[$iterm isInputSignal]} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
          -location $location -buffer_name $name -net_name $name
      } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
          -location $location -buffer_name $name -net_name $name
      }
      incr count
    }
  }
  puts "buffered $count SRAM pins"
}
buffer_sram_pins 150.0
detailed_placement

# port budgets follow the tree, so the constraints are read again with it built
set ::clock_tree_built 1
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
check_constraints
estimate_parasitics -placement
report_clock_latency -include_internal_latency > build/lane/reports/4_1_clock_latency.rpt

# setup margin against the loss seen at global route and at sign-off's maximum
# RC (0.4 ns on the sum chain's adder), hold margin for sign-off's own extraction
repair_timing -setup -setup_margin 0.5 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

global_connect
check_supply_connections

# nets over the fanout limit, clocks included
set over_fanout 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $max_fanout} {
    puts "fanout $loads on [$net getName]"
    incr over_fanout
  }
}
puts "nets over the fanout limit: $over_fanout"

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout input_pins} -digits 3 > build/lane/reports/4_1_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > build/lane/reports/4_1_hold_paths.rpt
report_clock_skew -digits 3
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage build/lane/4_1_cts.odb
