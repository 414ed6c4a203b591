source flow/common/common.tcl
source flow/top/libraries.tcl
source flow/top/names.tcl
source flow/top/htree.tcl
set out $::env(ECO_OUT)
set stage $::env(ECO_STAGE)
set reports $out/reports
file mkdir $reports
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_strict_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# the H-tree stays as drawn while the router works
htree::draw_special
htree::block_runs

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# fit_valid's next state is release 1.1's AND NOT warm_now, which equals the patched RTL: the
# old next-state net and warm_now meet in one sg13g2_nor2b_1 (Y = !A & B_N) before the D pin
set fit_valid [find_register {u_sequencer/fit_valid$*}]
set warm_now [find_register {u_sequencer/warm_now$*}]
set data [$fit_valid findITerm D]
set old_next [$data getNet]
set warm [[$warm_now findITerm Q] getNet]
if {$old_next eq "NULL" || $warm eq "NULL"} {
  error "fit_valid/D or warm_now/Q is on no net"
}

remove_fillers
global_route -start_incremental

set next [odb::dbNet_create $block u_sequencer/eco_fit_valid_next]
set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] u_sequencer/eco_fit_valid_clear]
$data disconnect
[$gate findITerm A] connect $warm
[$gate findITerm B_N] connect $old_next
[$gate findITerm Y] connect $next
$data connect $next

set loads 0
foreach term [$warm getITerms] {
  if {[$term isInputSignal]} {
    incr loads
  }
}
if {$loads > 8} {
  error "[$warm getName] has $loads loads, above the fanout limit of 8"
}

# the gate starts at the register and legalizes with every other cell locked
lassign [$fit_valid getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $gate} {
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

# the three nets on the gate are routed again
set rerouted {}
foreach net [list $old_next $warm $next] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
lassign [$gate getLocation] gate_x gate_y
puts [format "%s at (%.2f, %.2f) um, next to %s; nets rerouted: %s" [$gate getName] \
  [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] [$fit_valid getName] [join $rerouted ", "]]
set listing [open $out/rerouted.txt w]
puts $listing [join $rerouted "\n"]
close $listing

global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -output_drc $reports/${stage}_route_drc.rpt -verbose 1

# rerouted wires can break the antenna rule again
set rounds 0
while {[check_antennas -report_file $reports/${stage}_antennas.rpt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -verbose 1
  incr rounds
}

# plain fill only, since decap cells break Metal1 spacing (M1.b) in the kit's deck
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement -verbose
global_connect
check_supply_connections

# the H-tree's wiring as the nets' own routing again, for extraction and sign-off
htree::unblock_runs
htree::to_signal
htree::report

save_stage $out/$stage.odb
write_def $out/$stage.def
write_verilog $out/$stage.v

define_process_corner -ext_model_index 0 $platform/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$stage.spef
read_spef $out/$stage.spef
report_checks -path_delay max -through [get_pins u_sequencer/eco_fit_valid_clear/Y] -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_worst_slack -max
report_tns -max
report_design_area
