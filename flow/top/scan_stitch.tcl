# chains 8 and 9 through the top's own scan flops, stitched by location after global placement;
# chains 0 to 7 pass through the lanes in the netlist
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# chain 8 takes the east half and chain 9 the west half of the die. Each runs out from the east
# pins along the upper part of its half and back along the lower part.
proc chain_order {flops} {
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

set chains [dict create 8 {} 9 {}]
foreach flop $flops {
  dict lappend chains [expr {[lindex $flop 1] >= $die_width / 2 ? 8 : 9}] $flop
}

dict for {chain members} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [chain_order $members] {
    set inst [lindex $flop 0]
    foreach {pin net} [list SCD $previous SCE $scan_enable] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # the RTL ties the chain's output low until it is stitched
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength $members] flops"
}
