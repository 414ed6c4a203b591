# The top's own scan chains, 8 and 9; chains 0 to 7 pass through the lanes in the netlist.
#
# Chain 8 takes the east half and chain 9 the west half of the die. Each runs out from the east pins
# along the upper part of its half and back along the lower part. Placement stitches them by
# location alone. Once the clock trees are built, they are stitched again with the flops of each
# clock tree (the band tree, and the tree behind each clock gate) kept together, and the trees in
# the order of their mean clock arrival at the fast corner, latest first (specification, Scan). A
# hop from one tree into another then always runs from a later tree into an earlier one, which
# adds to its hold margin rather than taking from it.

proc top_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return $flops
}

# out along the upper part of the flops' extent, back along the lower part
proc chain_order {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set upper {}
  set lower {}
  foreach flop $flops {
    if {[lindex $flop 2] >= $middle} {
      lappend upper $flop
    } else {
      lappend lower $flop
    }
  }
  return [concat [lsort -real -decreasing -index 1 $upper] [lsort -real -increasing -index 1 $lower]]
}

# Once the ports are buffered, a chain starts at its input port's buffer and ends at its output
# port's buffer: the net behind the one buffer that the input port drives, and the input of the one
# buffer that drives the output port (NULL while the ports are not buffered).
proc chain_start_net {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc chain_end_input {port} {
  set net [$port getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[lindex $iterms 0] isOutputSignal]} {
      return [$inst findITerm A]
    }
  }
  return NULL
}

# tree_of: flop name to its clock tree; arrival: tree to its mean arrival in ns. Without them the
# chains follow location alone.
proc stitch_top_chains {{tree_of {}} {arrival {}}} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set chains [dict create 8 {} 9 {}]
  foreach flop [top_scan_flops] {
    dict lappend chains [expr {[lindex $flop 1] >= $die_width / 2 ? 8 : 9}] $flop
  }
  set orders [dict create]
  dict for {chain members} $chains {
    if {[dict size $tree_of] == 0} {
      dict set orders $chain [chain_order $members]
      continue
    }
    set groups [dict create]
    foreach flop $members {
      set name [[lindex $flop 0] getName]
      if {![dict exists $tree_of $name]} {
        error "scan flop $name is on no known clock tree"
      }
      dict lappend groups [dict get $tree_of $name] $flop
    }
    set trees [lsort -real -decreasing -index 1 [lmap tree [dict keys $groups] {list $tree [dict get $arrival $tree]}]]
    set order {}
    foreach tree $trees {
      lappend order {*}[chain_order [dict get $groups [lindex $tree 0]]]
    }
    dict set orders $chain $order
  }
  dict for {chain order} $orders {
    set previous [chain_start_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $order {
      set inst [lindex $flop 0]
      # the scan enable once, at placement; by the second stitch it is a buffered tree
      set pins [list SCD $previous]
      if {[dict size $tree_of] == 0} {
        lappend pins SCE $scan_enable
      }
      foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $previous
      }
    }

    # the chain's end: the output port's buffer once the ports are buffered
    set port [$block findBTerm "scan_out\[$chain\]"]
    set end [chain_end_input $port]
    if {$end ne "NULL"} {
      if {[$end getNet] ne $previous} {
        $end disconnect
        $end connect $previous
      }
      puts "scan chain $chain: [llength $order] flops"
      continue
    }

    # the RTL ties the chain's output low until it is stitched
    set tied [$port getNet]
    if {$tied ne $previous} {
      $port disconnect
      $port connect $previous
      if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tied
        }
      }
    }
    puts "scan chain $chain: [llength $order] flops"
  }
  return $orders
}
