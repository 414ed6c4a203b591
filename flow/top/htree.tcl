# H-tree wiring of the top (specification, Clock tree): the pre-routes of every H-tree net, from
# the root buffer's output to the lane clock pins, drawn by script from the buffers' and lanes' pins.
#
# Vertical runs lie on TopMetal1 and horizontal runs on Metal5, under the non-default rule HTREE
# (Metal5 0.80 um wide, 0.80 um spacing; TopMetal1 1.64 um wide, 3.28 um spacing). Via stacks stand
# only where a run meets a buffer pin or a lane pin. Each net is described once, as paths of
# points and vias, and written either as special wiring, which the global and detailed routers
# leave alone, or as the net's ordinary routing, which extraction and sign-off read. Routing
# blockages beside each run hold the rule's spacing against the signal router.

namespace eval htree {
  variable nets {clk_htree_trunk_1 clk_htree_trunk_2 clk_htree_trunk_3 clk_htree_centre
    clk_htree_west clk_htree_east clk_htree_tap_west clk_htree_tap_east}
  variable rule HTREE
  variable width {Metal5 0.80 TopMetal1 1.64}
  variable spacing {Metal5 0.80 TopMetal1 3.28}
  # the kit's least spacing beside wide wires; blockages add the rest of the rule's spacing
  variable least_spacing {Metal5 0.24 TopMetal1 1.64}
  # a lane pin's stack stands this far outside the lane edge, clear of the lane's TopMetal1
  # obstruction by the layer's spacing
  variable lane_pin_offset 3.0
}

proc htree::dbu {um} {
  expr {int(round($um * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

proc htree::layer {name} {
  [[ord::get_db] getTech] findLayer $name
}

# the rule HTREE, once a block
proc htree::make_rule {} {
  variable rule
  variable width
  variable spacing
  if {[[ord::get_db_block] findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -width $width -spacing $spacing
  }
  [ord::get_db_block] findNonDefaultRule $rule
}

# via arrays: name, cut layer, cut rows and columns, enclosures below and above (x y) in um
proc htree::make_via {name lower cut upper rows columns lower_enclosure upper_enclosure} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set cut_layer [layer $cut]
  # the cut size of every via layer up to Via4 (Via1 has no WIDTH in the technology LEF)
  set size [dbu 0.19]
  set params [odb::dbViaParams]
  $params setBottomLayer [layer $lower]
  $params setCutLayer $cut_layer
  $params setTopLayer [layer $upper]
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing [dbu 0.29]
  $params setYCutSpacing [dbu 0.29]
  $params setXBottomEnclosure [dbu [lindex $lower_enclosure 0]]
  $params setYBottomEnclosure [dbu [lindex $lower_enclosure 1]]
  $params setXTopEnclosure [dbu [lindex $upper_enclosure 0]]
  $params setYTopEnclosure [dbu [lindex $upper_enclosure 1]]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# Via1 cuts along a pin: two across a buffer's input pin (1.18 um wide), four up one finger of its
# output pin (2.55 um tall), which carries the net's whole charge; then 2 x 2 arrays of Via2 to Via4,
# and one TopVia1 of the kit
proc htree::vias {} {
  list \
    via1_horizontal [make_via htree_via1_h Metal1 Via1 Metal2 1 2 {0.05 0.01} {0.05 0.05}] \
    via1_vertical [make_via htree_via1_v4 Metal1 Via1 Metal2 4 1 {0.01 0.05} {0.05 0.05}] \
    via2 [make_via htree_via2 Metal2 Via2 Metal3 2 2 {0.05 0.05} {0.05 0.05}] \
    via3 [make_via htree_via3 Metal3 Via3 Metal4 2 2 {0.05 0.05} {0.05 0.05}] \
    via4 [make_via htree_via4 Metal4 Via4 Metal5 2 2 {0.05 0.05} {0.05 0.05}] \
    top_via [[[ord::get_db] getTech] findVia TopVia1EWNS]
}

# pin shapes of an instance terminal in die coordinates, in dbu: {layer x1 y1 x2 y2} each. The
# master's shapes are turned by the instance's orientation inside its placed outline.
proc htree::pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName]: orientation $orient"
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      if {$flip_x} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$flip_y} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend boxes [list [[$shape getTechLayer] getName] [expr {$left + $x1}] [expr {$bottom + $y1}] \
        [expr {$left + $x2}] [expr {$bottom + $y2}]]
    }
  }
  return $boxes
}

# a buffer's input pin: its one Metal1 rectangle's centre
proc htree::input_point {inst} {
  lassign [lindex [pin_boxes [$inst findITerm A]] 0] layer x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# a buffer's output pin: the middle of the full-height Metal1 finger nearest to x
proc htree::output_point {inst x} {
  set best {}
  foreach box [pin_boxes [$inst findITerm X]] {
    lassign $box layer x1 y1 x2 y2
    if {$y2 - $y1 < [dbu 2.0] || $x2 - $x1 > [dbu 0.3]} continue
    set centre [expr {($x1 + $x2) / 2}]
    if {$best eq {} || abs($centre - $x) < abs([lindex $best 0] - $x)} {
      set best [list $centre [expr {($y1 + $y2) / 2}]]
    }
  }
  if {$best eq {}} {
    error "[$inst getName]: no output finger"
  }
  return $best
}

# paths of one net. A path is a list of steps: {start LAYER x y} begins it, at a pin or at a point
# that an earlier path reached with a 'to' step, where it branches; {to x y} draws the current layer
# to a point; {via NAME} changes layer. The first path of a net runs from pin to pin, and the others
# branch from it to the remaining pins.

# from a Metal5 point down the stack onto a buffer's input pin
proc htree::down_to_input {inst y} {
  array set via [vias]
  lassign [input_point $inst] pin_x pin_y
  list [list to $pin_x $y] [list to $pin_x $pin_y] [list via $via(via4)] [list via $via(via3)] \
    [list via $via(via2)] [list via $via(via1_horizontal)]
}

# from a Metal5 point down the stack onto a buffer's output finger nearest to x
proc htree::down_to_output {inst x y} {
  array set via [vias]
  lassign [output_point $inst $x] pin_x pin_y
  list [list to $pin_x $y] [list to $pin_x $pin_y] [list via $via(via4)] [list via $via(via3)] \
    [list via $via(via2)] [list via $via(via1_vertical)]
}

# from a buffer's input pin up the stack to Metal5 at height y
proc htree::up_from_input {inst y} {
  array set via [vias]
  lassign [input_point $inst] pin_x pin_y
  list [list start Metal1 $pin_x $pin_y] [list via $via(via1_horizontal)] [list via $via(via2)] \
    [list via $via(via3)] [list via $via(via4)] [list to $pin_x $y]
}

# from a buffer's output finger nearest to x up the stack to Metal5 at height y
proc htree::up_from_output {inst x y} {
  array set via [vias]
  lassign [output_point $inst $x] pin_x pin_y
  list [list start Metal1 $pin_x $pin_y] [list via $via(via1_vertical)] [list via $via(via2)] \
    [list via $via(via3)] [list via $via(via4)] [list to $pin_x $y]
}

# a lane's clock pin on Metal2, and the height of its stack outside the lane's edge
proc htree::lane_pin {iterm} {
  lassign [lindex [pin_boxes $iterm] 0] layer x1 y1 x2 y2
  if {$layer ne "Metal2"} {
    error "lane clock pin on $layer, expected Metal2"
  }
  set lane [[$iterm getInst] getBBox]
  set offset [dbu $::htree::lane_pin_offset]
  set pin_y [expr {($y1 + $y2) / 2}]
  set stack_y [expr {$pin_y > ([$lane yMin] + [$lane yMax]) / 2 ? [$lane yMax] + $offset : [$lane yMin] - $offset}]
  list [expr {($x1 + $x2) / 2}] $pin_y $stack_y
}

proc htree::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc htree::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# every H-tree net's paths, from the placed buffers and lane pins
proc htree::paths {} {
  variable nets
  array set via [vias]
  set block [ord::get_db_block]
  set result [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "H-tree net $name not found"
    }
    set driver [driver $net]
    set loads [lmap iterm [loads $net] {$iterm getInst}]
    set paths {}
    switch -glob $name {
      clk_htree_trunk_* {
        # down the channel on TopMetal1 at the loads' input x, from the driver's nearest output
        # finger; a stack down at each load
        set sorted [lsort -integer -decreasing -index 1 [lmap inst $loads {list $inst [lindex [input_point $inst] 1]}]]
        set x [lindex [input_point [lindex $sorted 0 0]] 0]
        lassign [output_point $driver $x] finger_x finger_y
        set path [concat [up_from_output $driver $x $finger_y] [list [list to $x $finger_y] [list via $via(top_via)]]]
        foreach load $sorted {
          lassign $load inst load_y
          if {[lindex [input_point $inst] 0] != $x} {
            error "$name: the input of [$inst getName] is not at x = $x"
          }
          lappend path [list to $x $load_y]
        }
        lappend path [list via $via(top_via)] {*}[down_to_input [lindex $sorted end 0] [lindex $sorted end 1]]
        lappend paths $path
        foreach load [lrange $sorted 0 end-1] {
          lassign $load inst load_y
          lappend paths [concat [list [list start TopMetal1 $x $load_y] [list via $via(top_via)]] \
            [down_to_input $inst $load_y]]
        }
      }
      clk_htree_centre {
        # along the arms' row middle on Metal5 from one arm's input to the other's, and up one row
        # on TopMetal1 to the centre buffer's middle output finger
        if {[llength $loads] != 2} {
          error "$name should drive the two arms"
        }
        lassign [lsort -integer -index 1 [lmap inst $loads {list $inst [lindex [input_point $inst] 0]}]] west east
        set row_y [row_middle [lindex [input_point [lindex $west 0]] 1]]
        set box [$driver getBBox]
        lassign [output_point $driver [expr {([$box xMin] + [$box xMax]) / 2}]] x finger_y
        set path [up_from_input [lindex $west 0] $row_y]
        lappend path [list to $x $row_y] {*}[down_to_input [lindex $east 0] $row_y]
        lappend paths $path
        lappend paths [concat [list [list start Metal5 $x $row_y] [list via $via(top_via)] [list to $x $finger_y] \
          [list via $via(top_via)]] [down_to_output $driver $x $finger_y]]
      }
      clk_htree_west - clk_htree_east {
        # along the row middle on Metal5 from the arm's outer output finger to the branch buffer
        set load [lindex $loads 0]
        lassign [input_point $load] load_x load_y
        set row_y [row_middle $load_y]
        set box [$driver getBBox]
        set edge [expr {$load_x < [$box xMin] ? [$box xMin] : [$box xMax]}]
        set path [up_from_output $driver $edge $row_y]
        lappend path {*}[down_to_input $load $row_y]
        lappend paths $path
      }
      clk_htree_tap_* {
        # from the north lane's clock pin to the south lane's on TopMetal1 at the pins' x, with the
        # branch buffer's output finger joined at its row
        set pins [lsort -integer -decreasing -index 2 [lmap iterm [loads $net] {list $iterm {*}[lane_pin $iterm]}]]
        if {[llength $pins] != 2} {
          error "$name should reach two lane clock pins"
        }
        lassign [lindex $pins 0] north x north_pin_y north_y
        lassign [lindex $pins 1] south south_x south_pin_y south_y
        if {$south_x != $x} {
          error "$name: the lane clock pins are not one above the other"
        }
        lassign [output_point $driver $x] finger_x finger_y
        set path [list [list start Metal2 $x $north_pin_y] [list to $x $north_y] [list via $via(via2)] \
          [list via $via(via3)] [list via $via(via4)] [list via $via(top_via)] [list to $x $finger_y] \
          [list to $x $south_y] [list via $via(top_via)] [list via $via(via4)] [list via $via(via3)] \
          [list via $via(via2)] [list to $x $south_pin_y]]
        lappend paths $path
        lappend paths [concat [list [list start TopMetal1 $x $finger_y] [list via $via(top_via)]] \
          [down_to_output $driver $x $finger_y]]
      }
      default {
        error "no wiring for $name"
      }
    }
    dict set result $name $paths
  }
  return $result
}

# the middle of the row that holds y
proc htree::row_middle {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  error "no row at y = $y"
}

# the rectangle of a wire from (x1, y1) to (x2, y2) of a width, extended by half the width
proc htree::wire_box {x1 y1 x2 y2 width} {
  set half [expr {$width / 2}]
  list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
}

proc htree::layer_width {name} {
  variable width
  if {[dict exists $width $name]} {
    return [dbu [dict get $width $name]]
  }
  [layer $name] getWidth
}

# the other layer of a via from the current one
proc htree::via_layers {via} {
  set layers {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING" && [lsearch $layers [$layer getName]] < 0} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

proc htree::other_layer {via current} {
  set layers [via_layers $via]
  if {[llength $layers] != 2 || [lsearch $layers $current] < 0} {
    error "via [$via getName] does not join $current"
  }
  lindex [lsearch -inline -not -all $layers $current] 0
}

# walks a net's paths and calls back for each wire {layer x1 y1 x2 y2} and via {via x y}
proc htree::walk {paths wire_command via_command} {
  foreach path $paths {
    set layer {}
    set x {}
    set y {}
    foreach step $path {
      switch [lindex $step 0] {
        start {
          lassign $step kind layer x y
        }
        to {
          lassign $step kind to_x to_y
          if {$to_x != $x && $to_y != $y} {
            error "wire from ($x, $y) to ($to_x, $to_y) is not straight"
          }
          if {$to_x != $x || $to_y != $y} {
            {*}$wire_command $layer $x $y $to_x $to_y
          }
          set x $to_x
          set y $to_y
        }
        via {
          set via [lindex $step 1]
          {*}$via_command $via $x $y
          set layer [other_layer $via $layer]
        }
      }
    }
  }
}

proc htree::special_wire {swire layer x1 y1 x2 y2} {
  lassign [wire_box $x1 $y1 $x2 $y2 [layer_width $layer]] a b c d
  odb::dbSBox_create $swire [layer $layer] $a $b $c $d NONE
}

proc htree::special_via {swire via x y} {
  odb::dbSBox_create $swire $via $x $y NONE
}

# every H-tree net as special wiring, with its rule, its cells and nets fixed for repair
proc htree::draw_special {} {
  set ndr [make_rule]
  set block [ord::get_db_block]
  dict for {name paths} [paths] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net setNonDefaultRule $ndr
    $net setSpecial
    set swire [odb::dbSWire_create $net FIXED]
    walk $paths [list htree::special_wire $swire] [list htree::special_via $swire]
    fix_net $net
  }
}

# blockages along each run that hold the rule's spacing against the signal router, once a block
proc htree::block_runs {} {
  variable spacing
  variable least_spacing
  set block [ord::get_db_block]
  set boxes {}
  dict for {name paths} [paths] {
    walk $paths [list htree::collect_run boxes] {list}
  }
  set count 0
  foreach box $boxes {
    lassign $box name a b c d
    set margin [dbu [expr {[dict get $spacing $name] - [dict get $least_spacing $name]}]]
    odb::dbObstruction_create $block [layer $name] [expr {$a - $margin}] [expr {$b - $margin}] \
      [expr {$c + $margin}] [expr {$d + $margin}]
    incr count
  }
  puts "H-tree: $count routing blockages beside its runs"
}

# the blockages go before the wiring becomes the nets' own routing, since a check of the routed
# database reads a net's shape inside a blockage as a short
proc htree::unblock_runs {} {
  variable spacing
  variable least_spacing
  set block [ord::get_db_block]
  set boxes {}
  dict for {name paths} [paths] {
    walk $paths [list htree::collect_run boxes] {list}
  }
  set wanted [dict create]
  foreach box $boxes {
    lassign $box name a b c d
    set margin [dbu [expr {[dict get $spacing $name] - [dict get $least_spacing $name]}]]
    dict set wanted [list $name [expr {$a - $margin}] [expr {$b - $margin}] [expr {$c + $margin}] [expr {$d + $margin}]] 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $wanted $key]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [dict size $wanted]} {
    error "H-tree: removed $removed of [dict size $wanted] blockages beside its runs"
  }
  puts "H-tree: $removed routing blockages removed"
}

proc htree::collect_run {var layer x1 y1 x2 y2} {
  upvar 2 $var boxes
  if {$layer ni {Metal5 TopMetal1}} return
  # runs only, not the short pieces inside a stack
  if {abs($x2 - $x1) + abs($y2 - $y1) < [dbu 10.0]} return
  lappend boxes [list $layer {*}[wire_box $x1 $y1 $x2 $y2 [layer_width $layer]]]
}

# every H-tree net as its ordinary routing, for extraction and sign-off; the paths are drawn again
# from the same buffers and pins, so the shapes are the special wiring's
proc htree::to_signal {} {
  set ndr [make_rule]
  set block [ord::get_db_block]
  dict for {name paths} [paths] {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearSpecial
    $net setNonDefaultRule $ndr
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach path $paths {
      set layer {}
      set x {}
      set y {}
      foreach step $path {
        switch [lindex $step 0] {
          start {
            lassign $step kind layer x y
            set key "$layer $x $y"
            if {[dict exists $junctions $key]} {
              $encoder newPath [dict get $junctions $key] FIXED [$ndr getLayerRule [htree::layer $layer]]
            } else {
              set layer_rule [$ndr getLayerRule [htree::layer $layer]]
              if {$layer_rule eq "NULL"} {
                $encoder newPath [htree::layer $layer] FIXED
              } else {
                $encoder newPath [htree::layer $layer] FIXED $layer_rule
              }
              dict set junctions $key [$encoder addPoint $x $y]
            }
          }
          to {
            lassign $step kind to_x to_y
            if {$to_x != $x || $to_y != $y} {
              set x $to_x
              set y $to_y
              dict set junctions "$layer $x $y" [$encoder addPoint $x $y]
            }
          }
          via {
            set via [lindex $step 1]
            if {[string match "*dbTechVia*" $via]} {
              $encoder addTechVia $via
            } else {
              $encoder addVia $via
            }
            set layer [htree::other_layer $via $layer]
          }
        }
      }
    }
    $encoder end
    fix_net $net
  }
}

# wire length in um on each layer, for the log
proc htree::report {} {
  set dbu_per_um [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name paths} [paths] {
    set lengths [dict create]
    walk $paths [list htree::add_length lengths] {list}
    set line [format "%-22s" $name]
    dict for {layer length} $lengths {
      append line [format "  %s %.1f" $layer [expr {$length / double($dbu_per_um)}]]
    }
    puts $line
  }
}

proc htree::add_length {var layer x1 y1 x2 y2} {
  upvar 2 $var lengths
  dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}

# the net and its driver and load buffers are left alone by repair
proc htree::fix_net {net} {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# Until the final stage the H-tree nets are special wiring, which the parasitics estimate leaves
# out, so each carries its wire capacitance as a load: its drawn length on each layer times the
# technology LEF's area capacitance at the drawn width plus its edge capacitance on both sides
# (CPERSQDIST and EDGECAPACITANCE, in pF/um2 and pF/um). The database's own layer values hold the
# placement estimate's per-um figures for least-width wires, so they are not used. The wires'
# resistance, a few ohms on TopMetal1 and under 100 ohms on a Metal5 arm, is left out.
namespace eval htree {
  variable area_capacitance {Metal2 1.81e-5 Metal5 7.13e-6 TopMetal1 5.64e-6}
  variable edge_capacitance {Metal2 4.47e-5 Metal5 4.37e-5 TopMetal1 5.08e-5}
}

proc htree::annotate {} {
  variable area_capacitance
  variable edge_capacitance
  set dbu_per_um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  dict for {name paths} [paths] {
    set lengths [dict create]
    walk $paths [list htree::add_length lengths] {list}
    set capacitance 0.0
    dict for {layer_name length} $lengths {
      set width [expr {[layer_width $layer_name] / $dbu_per_um}]
      set per_um [expr {[dict get $area_capacitance $layer_name] * $width + 2 * [dict get $edge_capacitance $layer_name]}]
      set capacitance [expr {$capacitance + $per_um * $length / $dbu_per_um}]
    }
    set_load $capacitance [get_nets $name]
    puts [format "H-tree net %-22s wire capacitance %.4f pF" $name $capacitance]
  }
}
