source flow/common/common.tcl
source flow/top/libraries.tcl
source flow/top/htree.tcl
source flow/top/scan_chains.tcl
set build $::env(TOP_BUILD)
set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-22s %5d s" $step [expr {[clock seconds] - $::start}]]
}

read_db $build/3_place.odb
read_strict_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
file mkdir $build/reports

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set clock_net [[$block findBTerm clk] getNet]
set lane_master [$db findMaster bbfb_lane]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {$die_width / 2}]

# the band lies between the north and south lanes
set band_bottom 0.0
set band_top $die_height
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set centre_y [expr {($band_bottom + $band_top) / 2}]

# the clock net's loads before the tree: lane pins, registers, clock gates and SRAMs only
set gate_master [$db findMaster sg13g2_slgcp_1]
set lane_pins {}
set gate_pins {}
set band_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {$master eq $lane_master} {
    lappend lane_pins $iterm
  } elseif {$master eq $gate_master} {
    lappend gate_pins $iterm
  } elseif {[regexp {^sg13g2_(buf|inv|clkbuf)} [$master getName]]} {
    error "the clock net is buffered before the tree: [$inst getName]"
  } else {
    lappend band_pins $iterm
  }
}
if {[llength $lane_pins] != 4} {
  error "expected four lane clock pins, found [llength $lane_pins]"
}

proc row_at {y} {
  set dbu_y [ord::microns_to_dbu $y]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $dbu_y && $dbu_y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y = $y"
}

# a buffer with its left edge at x on the row that holds y, its input pin toward the east or the
# west side: sg13g2_buf_16 has its input at the east end when it lies as its row does
proc place_buffer {name master_name x y input_side {status LOCKED}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set row [row_at $y]
  set inst [odb::dbInst_create $block $master $name]
  set orient [$row getOrient]
  if {$input_side eq "west"} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [[$row getBBox] yMin]
  $inst setPlacementStatus $status
  return $inst
}

proc make_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc on_grid {x} {
  expr {round($x / $::site_width) * $::site_width}
}

# H-tree (specification, Clock tree): one buffer type at mirrored places, wired by the script in
# flow/top/htree.tcl. The trunk runs down the channel from the north pin to the band centre; each
# trunk buffer has its input on the other side from its predecessor's, so that consecutive trunk
# runs on TopMetal1 lie side by side and not end to end. The two arm buffers and the two branch
# buffers stand in the band's middle row, mirrored about the die's vertical centre line, with their
# inputs toward the centre; the centre buffer stands one row above them. The band and gate trees
# take the clock from two buffers on the last trunk run, above the centre buffer.
set buffer sg13g2_buf_16
set buffer_width [ord::dbu_to_microns [[$db findMaster $buffer] getWidth]]
set row_height [ord::dbu_to_microns [[[row_at $centre_y] getBBox] dy]]
set trunk_x [on_grid [expr {$centre_x - $buffer_width / 2}]]
set trunk_length [expr {$die_height - $centre_y}]
set root [place_buffer clk_htree_root $buffer $trunk_x [expr {$die_height - 12.0}] east]
set trunk_1 [place_buffer clk_htree_trunk_1 $buffer $trunk_x [expr {$centre_y + 2 * $trunk_length / 3}] west]
set trunk_2 [place_buffer clk_htree_trunk_2 $buffer $trunk_x [expr {$centre_y + $trunk_length / 3}] east]
set centre [place_buffer clk_htree_centre $buffer $trunk_x [expr {$centre_y + $row_height}] west]
set band_tap [place_buffer clk_htree_band $buffer $trunk_x [expr {$centre_y + 2 * $row_height}] west]
set gate_tap [place_buffer clk_htree_gates $buffer $trunk_x [expr {$centre_y + 3 * $row_height}] west]
set west [place_buffer clk_htree_west $buffer [expr {$trunk_x - $buffer_width}] $centre_y east]
set east [place_buffer clk_htree_east $buffer [expr {$trunk_x + $buffer_width}] $centre_y west]

# branch buffers in the middle row, under the lane clock pins: the west one's outer output finger
# (0.9 um from its west edge) below the west pins, the east one mirrored
set pin_xs {}
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_xs [ord::dbu_to_microns $x]
}
set branch_west_x [on_grid [expr {[tcl::mathfunc::min {*}$pin_xs] - 0.9}]]
set branch_east_x [expr {$die_width - $branch_west_x - $buffer_width}]
set branch_west [place_buffer clk_htree_branch_west $buffer $branch_west_x $centre_y east]
set branch_east [place_buffer clk_htree_branch_east $buffer $branch_east_x $centre_y west]

# the roots of the top's own trees: one for the registers and SRAMs, one for the clock gates, which
# start earlier since their registers sit behind the gate and a tree of its own
set band_root [place_buffer clk_band_root $buffer $trunk_x [expr {$centre_y + 5 * $row_height}] east FIRM]
set gate_root [place_buffer clk_gate_root $buffer $trunk_x [expr {$centre_y - 2 * $row_height}] east FIRM]
set htree_cells [list $root $trunk_1 $trunk_2 $centre $band_tap $gate_tap $west $east $branch_west $branch_east]

# the floorplan kept the branch points clear with placement blockages, which now give way to
# the buffers they were kept for
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst $htree_cells {
    set inst_box [$inst getBBox]
    if {[$box xMin] < [$inst_box xMax] && [$inst_box xMin] < [$box xMax]
        && [$box yMin] < [$inst_box yMax] && [$inst_box yMin] < [$box yMax]} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

proc connect {driver load_insts name} {
  set net [make_net $name]
  [$driver findITerm X] connect $net
  foreach load $load_insts {
    [$load findITerm A] connect $net
  }
  return $net
}
[$root findITerm A] connect $clock_net
connect $root [list $trunk_1] clk_htree_trunk_1
connect $trunk_1 [list $trunk_2] clk_htree_trunk_2
connect $trunk_2 [list $centre $band_tap $gate_tap] clk_htree_trunk_3
connect $centre [list $west $east] clk_htree_centre
connect $west [list $branch_west] clk_htree_west
connect $east [list $branch_east] clk_htree_east
connect $band_tap [list $band_root] clk_band_feed
connect $gate_tap [list $gate_root] clk_gate_feed

set tap_west [make_net clk_htree_tap_west]
set tap_east [make_net clk_htree_tap_east]
[$branch_west findITerm X] connect $tap_west
[$branch_east findITerm X] connect $tap_east
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  $iterm connect [expr {[ord::dbu_to_microns $x] < $centre_x ? $tap_west : $tap_east}]
}

set band_net [make_net clk_band]
[$band_root findITerm X] connect $band_net
foreach iterm $band_pins {
  $iterm disconnect
  $iterm connect $band_net
}

set gate_net [make_net clk_gates]
[$gate_root findITerm X] connect $gate_net
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $gate_net
}

# the H-tree's pre-routes as special wiring with blockages beside its runs, which the routers
# leave alone; the final stage turns them into the nets' own routing. The buffers' supply pins are
# joined first, since the wiring marks them untouchable.
global_connect
htree::draw_special
htree::block_runs
htree::report
htree::annotate
puts "H-tree: trunk x $trunk_x, band centre y $centre_y, branches at x $branch_west_x and $branch_east_x"
puts "band tree sinks [llength $band_pins], clock gates [llength $gate_pins]"
global_connect
elapsed h_tree

# nets behind the clock gates get trees of their own
set gated_nets {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  lappend gated_nets [[sta::sta_to_db_net $net] getName]
}
puts "gated clock nets: $gated_nets"

# the H-tree's nets carry no register pin, so they stay on Metal5 and TopMetal1; the trees'
# inner nets use them too
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
estimate_parasitics -placement

# the cells' fanout limit of 8 holds on the clock too (leaf clusters of 8); the band's trunks run on
# Metal5 and TopMetal1, where a buffer every 300 um keeps the slew
clock_tree_synthesis -clk_nets [join [concat clk_band clk_gates $gated_nets] " "] \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -distance_between_buffers 300 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none
elapsed clock_tree_synthesis

# the clock network from the root buffer, through the tree's buffers and the clock gates
proc clock_nets {} {
  set found {}
  set nets [list [get_nets -of_objects [get_pins clk_htree_root/A]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|dlygate|slgcp)} [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $found
}

# clock nets that the builder left over the fanout limit are split by position into equal groups
set max_fanout 8
set split 0
foreach net [clock_nets] {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= $max_fanout} continue
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set by_x [lsort -real -index 1 [lmap pin $loads {
    list $pin [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]
  }]]
  puts "[get_full_name $net]: [llength $loads] loads split into $groups groups"
  for {set group 0} {$group < $groups} {incr group} {
    set pins [lmap entry [lrange $by_x [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $pins \
      -buffer_name clock_split_${split}_$group -net_name clock_split_${split}_$group
  }
  incr split
}
detailed_placement
check_placement -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean arrival at the lanes' registers: their pins' arrival plus the lane's own mean latency
proc lane_latency {corner} {
  set file [open $::lane_abstract/bbfb_lane_$corner.latency]
  set mean [lindex [read $file] 0]
  close $file
  return $mean
}

proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {[dict get $times clk $corner] * 1e9}
}

proc lane_pin_names {} {
  lmap iterm [concat [[[ord::get_db_block] findNet clk_htree_tap_west] getITerms] \
    [[[ord::get_db_block] findNet clk_htree_tap_east] getITerms]] {
    if {[[$iterm getInst] getMaster] ne $::lane_master} continue
    expr {"[[$iterm getInst] getName]/clk"}
  }
}

proc lane_mean {corner} {
  set taps [lmap name [lane_pin_names] {pin_arrival $name $corner}]
  expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + [lane_latency $corner]}
}

# register clock pins behind a net and its buffers, SRAMs left out
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# mean over registers of each one's latest clock arrival, in ns
proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set latest {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      lappend latest [dict get $corners $corner]
    }
    set sum [expr {$sum + [tcl::mathfunc::max {*}$latest]}]
  }
  expr {$sum / [llength $pins] * 1e9}
}

set band_sinks [tree_sinks [get_nets clk_band]]
set gated_sinks [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  dict set gated_sinks [get_full_name $gate] [tree_sinks [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}

proc balance_report {label} {
  set line $label
  foreach corner {slow fast} {
    set taps [lmap name [lane_pin_names] {pin_arrival $name $corner}]
    set lanes [expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + [lane_latency $corner]}]
    set band [mean_arrival $::band_sinks $corner]
    dict set ::deficit $corner [expr {$lanes - $band}]
    append line [format "  %s: taps %.3f to %.3f, lane registers %.3f, band registers %.3f" $corner \
      [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $lanes $band]
  }
  puts $line
  return $line
}

# the balanced tree starts behind a chain of buffers that makes up the lane's own latency
set balance_report [open $build/reports/4_1_balance.rpt w]
puts $balance_report [balance_report "before delay"]
set delay_cell sg13g2_buf_2
set chain 0
set step 0.0
while {1} {
  set slow_deficit [dict get $::deficit slow]
  if {$chain > 0} {
    set step [expr {($previous - $slow_deficit) / $added}]
  }
  set previous $slow_deficit
  if {$step <= 0.0} {
    set added [expr {$slow_deficit > 0.1 ? 1 : 0}]
  } else {
    set added [expr {int(round($slow_deficit / $step))}]
  }
  if {$added <= 0 || $chain >= 40} break
  for {set i 0} {$i < $added} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins [list clk_band_root/A] \
      -location [list $centre_x [expr {$centre_y + 6 * $row_height}]] \
      -buffer_name clk_band_delay_$chain -net_name clk_band_delay_$chain
    incr chain
  }
  detailed_placement
  estimate_parasitics -placement
  puts $balance_report [balance_report "after $chain delay buffers"]
}
elapsed balance

# each gated tree to the lanes' registers as well. A chain ahead of the gates' tree brings the
# latest gated tree there, and each earlier one gets a delay cell or buffers at its gate's clock pin.
# With both corners loaded a generated clock takes its latency from the other corner, so the
# generated clocks are removed while the trees are balanced and clk is timed through the gates.
# The constraints are read again below.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    delete_generated_clock $clock
  }
}
set_propagated_clock [all_clocks]

proc gate_report {label} {
  set line $label
  foreach corner {slow fast} {
    set band [mean_arrival $::band_sinks $corner]
    set means [lmap {gate sinks} $::gated_sinks {mean_arrival $sinks $corner}]
    append line [format "  %s: band registers %.3f, gated trees %.3f to %.3f" $corner $band \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
  puts $line
  return $line
}

puts $balance_report [gate_report "gated trees before delay"]

# delay cells for the trims with their delay at the slow corner in ns, largest first. A trim takes
# the largest that overshoots by 50 ps at most.
set trim_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_2 0.11}
set gate_chain 0
set trim 0
for {set round 0} {$round < 8} {incr round} {
  set target [lane_mean slow]
  set means [dict map {gate sinks} $::gated_sinks {mean_arrival $sinks slow}]
  set common [expr {$target - [tcl::mathfunc::max {*}[dict values $means]]}]
  set added 0
  # a chain buffer adds 0.1 to 0.15 ns at the slow corner, so the chain falls short and grows
  if {$common > 0.06} {
    set added [expr {max(1, int($common / 0.15))}]
    for {set i 0} {$i < $added} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list clk_gate_root/A] \
        -location [list $centre_x [expr {$centre_y - 3 * $row_height}]] \
        -buffer_name clk_gate_delay_$gate_chain -net_name clk_gate_delay_$gate_chain
      incr gate_chain
    }
  } else {
    dict for {gate mean} $means {
      set residual [expr {$target - $mean}]
      set cell {}
      foreach {trim_cell delay} $trim_cells {
        if {$delay < $residual + 0.05} {
          set cell $trim_cell
          break
        }
      }
      if {$cell eq {}} continue
      lassign [[sta::sta_to_db_inst [get_cells $gate]] getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_gate_trim_$trim -net_name clk_gate_trim_$trim
      incr trim
      incr added
    }
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
  puts $balance_report [gate_report "after $gate_chain chain buffers and $trim trims"]
}

# each gated tree against the band tree, mean arrivals in ns
set band_means [lmap corner {slow fast} {mean_arrival $::band_sinks $corner}]
puts $balance_report [format "%-48s %9s %7s %7s %7s %7s" gate registers slow "" fast ""]
puts $balance_report [format "%-48s %9s %7.3f %7s %7.3f" "band tree" [llength $band_sinks] \
  [lindex $band_means 0] "" [lindex $band_means 1]]
dict for {gate sinks} $::gated_sinks {
  set line [format "%-48s %9d" $gate [llength $sinks]]
  foreach corner {slow fast} band $band_means {
    set mean [mean_arrival $sinks $corner]
    append line [format " %7.3f %+7.3f" $mean [expr {$mean - $band}]]
  }
  puts $balance_report $line
}
close $balance_report
elapsed gated_balance

# the top's scan chains stitched again: each clock tree's flops together, and the trees in the
# order of their mean arrival at the fast corner, latest first (specification, Scan)
set tree_of [dict create]
set tree_arrival [dict create band [mean_arrival $band_sinks fast]]
foreach pin $band_sinks {
  dict set tree_of [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] band
}
dict for {gate sinks} $::gated_sinks {
  dict set tree_arrival $gate [mean_arrival $sinks fast]
  foreach pin $sinks {
    dict set tree_of [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $gate
  }
}
set scan_report [open $build/reports/4_1_scan_order.rpt w]
puts $scan_report "top scan chains by clock tree, mean arrival at the fast corner in ns, latest first"
dict for {chain order} [stitch_top_chains $tree_of $tree_arrival] {
  set previous {}
  set hops 0
  set line {}
  foreach flop $order {
    set tree [dict get $tree_of [[lindex $flop 0] getName]]
    if {$tree ne $previous} {
      if {$previous ne {}} {
        incr hops
        if {[dict get $tree_arrival $tree] > [dict get $tree_arrival $previous]} {
          error "scan chain $chain hops from $previous into the later tree $tree"
        }
      }
      lappend line [list $tree 0]
      set previous $tree
    }
    lset line end 1 [expr {[lindex $line end 1] + 1}]
  }
  puts $scan_report "chain $chain: [llength $order] flops, [llength $line] trees, $hops hops between trees"
  foreach entry $line {
    lassign $entry tree count
    puts $scan_report [format "  %-48s %5d %7.3f" $tree $count [dict get $tree_arrival $tree]]
  }
}
close $scan_report
estimate_parasitics -placement
elapsed scan_order

# the fanout limit on every clock net, trims and chains included
foreach net [clock_nets] {
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$loads > $max_fanout} {
    error "clock net [get_full_name $net] drives $loads pins, over the limit of $max_fanout"
  }
}

# port budgets follow the tree, so the constraints are read again with it built
set ::clock_tree_built 1
read_strict_sdc $::env(TOP_SDC)
check_constraints
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/reports/4_1_clock_latency.rpt
global_connect
check_supply_connections

set taps [open $build/reports/4_1_tap_arrival.rpt w]
foreach corner {slow fast} {
  foreach name [lane_pin_names] {
    puts $taps [format "%-6s %-28s %.4f" $corner $name [pin_arrival $name $corner]]
  }
}
close $taps
report_clock_skew -digits 3
save_stage $build/4_1_cts.odb
elapsed done
