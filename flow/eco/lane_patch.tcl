source flow/common/common.tcl
set start $::env(ECO_START)
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
read_db $start
read_corners RM_IHPSG13_2P_256x32_c2_bm_bist
set ::clock_tree_built 1
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

remove_fillers
global_route -start_incremental

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [expr {[$inst getPlacementStatus] ne "FIRM"}]
}

# old cones: every gate behind the changed endpoints, up to registers, macros and ports
set endpoint_nets {}
set touched {}
foreach endpoint $eco_endpoints {
  if {[lindex $endpoint 0] eq "register"} {
    lassign $endpoint kind name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "register $name is not in the layout"
    }
    lappend endpoint_nets [[$inst findITerm $pin] getNet]
  } else {
    set net [$block findNet [lindex $endpoint 1]]
    if {$net eq "NULL"} {
      error "output net [lindex $endpoint 1] is not in the layout"
    }
    lappend endpoint_nets $net
  }
}
set old_cone [dict create]
set stack $endpoint_nets
while {[llength $stack] > 0} {
  set stack [lassign $stack net]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {![is_logic $inst] || [dict exists $old_cone [$inst getName]]} continue
    dict set old_cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
}
puts "old cones: [dict size $old_cone] gates"

# endpoints leave their old drivers
foreach endpoint $eco_endpoints {
  if {[lindex $endpoint 0] eq "register"} {
    lassign $endpoint kind name pin
    set term [[$block findInst $name] findITerm $pin]
    lappend touched [$term getNet]
    $term disconnect
  } else {
    set net [$block findNet [lindex $endpoint 1]]
    lappend touched $net
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [dict exists $old_cone [[$term getInst] getName]]} {
        $term disconnect
      }
    }
  }
}

# new cones, from the patched netlist
proc layout_net {connection} {
  global block touched tie_count
  switch [lindex $connection 0] {
    net {
      set net [$block findNet [lindex $connection 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $connection 1]]
      }
    }
    pin {
      set inst [$block findInst [lindex $connection 1]]
      if {$inst eq "NULL"} {
        error "[lindex $connection 1] is not in the layout"
      }
      set net [[$inst findITerm [lindex $connection 2]] getNet]
      if {$net eq "NULL"} {
        error "[lindex $connection 1]/[lindex $connection 2] is on no net"
      }
    }
    default {
      error "unexpected connection $connection"
    }
  }
  lappend touched $net
  return $net
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach {pin connection} $connections {
    [$inst findITerm $pin] connect [layout_net $connection]
  }
}
foreach endpoint $eco_endpoints {
  if {[lindex $endpoint 0] eq "register"} {
    lassign $endpoint kind name pin connection
    [[$block findInst $name] findITerm $pin] connect [layout_net $connection]
  }
}

# sweep: old gates that drive nothing any more, with the diodes on their nets
set removed {}
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $old_cone] {
    set inst [dict get $old_cone $name]
    set used 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set net [$term getNet]
      if {[llength [$net getBTerms]] > 0} {
        set used 1
      }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![string match sg13g2_antenna* [[[$sink getInst] getMaster] getName]]} {
          set used 1
        }
      }
    }
    if {$used} continue
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} {
        lappend nets [$term getNet]
      }
    }
    lappend removed $name
    dict unset old_cone $name
    odb::dbInst_destroy $inst
    foreach net $nets {
      set touched [lsearch -all -inline -not -exact $touched $net]
      lappend touched $net
      set users 0
      foreach term [$net getITerms] {
        if {[string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} continue
        incr users
      }
      if {$users == 0 && [llength [$net getBTerms]] == 0} {
        foreach term [$net getITerms] {
          lappend removed [[$term getInst] getName]
          odb::dbInst_destroy [$term getInst]
        }
        set touched [lsearch -all -inline -not -exact $touched $net]
        odb::dbNet_destroy $net
      }
    }
    set swept 1
  }
}
set removed [lsort -unique $removed]
puts "removed [llength $removed] cells, added [llength $new_cells]"

# the sweep stays inside the patched module's old cones; antenna diodes go with their nets
set prefix [file dirname [lindex [lindex $eco_cells 0] 0]]/
foreach name $removed {
  if {![string match $prefix* $name] && ![string match ANTENNA* $name]} {
    error "the sweep removed $name, outside $prefix"
  }
}
set listing [open $out/removed.txt w]
puts $listing [join $removed "\n"]
close $listing

# Synthesis leaves up to 10 loads on a gate and the library allows 8, so the
# loads beyond that go to buffers of their own, the new cones' loads first.
set max_fanout 8
set fanout_buffers 0
foreach net [lsort -unique $touched] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver NULL
  set old_sinks {}
  set new_sinks {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver $inst
    } elseif {[$term isInputSignal] && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      if {[string match ${prefix}eco_* [$inst getName]]} {
        lappend new_sinks $term
      } else {
        lappend old_sinks $term
      }
    }
  }
  set sinks [concat $old_sinks $new_sinks]
  if {[llength $sinks] <= $max_fanout} continue
  if {$driver eq "NULL"} {
    error "[$net getName] has [llength $sinks] loads and no driving cell"
  }
  while {[llength $sinks] > $max_fanout} {
    set count [expr {min($max_fanout, [llength $sinks] - $max_fanout + 1)}]
    set moved [lrange $sinks end-[expr {$count - 1}] end]
    set sinks [lrange $sinks 0 end-$count]
    set pins {}
    foreach term $moved {
      lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    lassign [$driver getLocation] x y
    set buffer ${prefix}eco_fanout_$fanout_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
    set inst NULL
    foreach term [[[lindex $moved 0] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set inst [$term getInst]
      }
    }
    puts "[$inst getName] takes [llength $moved] loads of [$net getName]"
    lappend new_cells $inst
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend touched [$term getNet]
      }
    }
    lappend sinks [$inst findITerm A]
    incr fanout_buffers
  }
}
puts "$fanout_buffers buffers for fanout"

# new cells start at the centre of the placed cells they connect to
foreach round {1 2 3 4} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] nx ny
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] has no placed neighbour"
  }
}

# The new cells spread from there by global placement, with every other cell
# fixed. Legalizing them straight from the centre scatters connected cells
# around a ring, and the routed cones then missed setup by 5 ns.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_placement -skip_initial_place -density 0.75 -skip_io
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# the new cones are sized on the placement estimate, with every other cell held
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set added [dict create]
foreach inst $new_cells {
  dict set added [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
report_checks -path_delay max -corner slow -to [get_cells u_log_magnitude/log_magnitude*] -digits 3

repair_timing -setup -setup_margin 0.3 -skip_buffering -skip_gate_cloning -skip_pin_swap
foreach inst $held {
  $inst setDoNotTouch 0
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name] || ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
report_checks -path_delay max -corner slow -to [get_cells u_log_magnitude/log_magnitude*] -digits 3
report_checks -path_delay max -corner slow -to [get_cells capture_data*] -digits 3

# only the new and resized cells may move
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
global_connect
foreach inst $changed {
  if {![dict exists $added [$inst getName]]} {
    lappend new_cells $inst
  }
}

# every net whose pins changed is routed again
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend touched [$term getNet]
    }
  }
}
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "[llength $new_cells] cells added, [llength $removed] removed, [llength $rerouted] nets rerouted"
set listing [open $out/rerouted.txt w]
puts $listing [join $rerouted "\n"]
close $listing

global_route -end_incremental -congestion_report_file $reports/7_1_patch_congestion.rpt
detailed_route -output_drc $reports/7_1_patch_route_drc.rpt -verbose 1

# rerouted wires can break the antenna rule again
set rounds 0
while {[check_antennas -report_file $reports/7_1_patch_antennas.rpt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports/7_1_patch_route_drc.rpt -verbose 1
  incr rounds
}

set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $out/7_1_patch.odb
write_def $out/7_1_patch.def
write_verilog $out/7_1_patch.v

define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/7_1_patch.spef
read_spef $out/7_1_patch.spef
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout input_pins} -digits 3 > $reports/7_1_patch_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/7_1_patch_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_patch_electrical.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
