source flow/common/common.tcl
read_db build/lane/3_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops have a scan data pin, clock gates only a scan enable
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# two chains, west and east halves of the flops, each a serpentine through
# 50 um bands from the south edge up
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y [$inst getName]]
}
set by_x {}
foreach flop $flops {
  lappend by_x [list {*}[location $flop] $flop]
}
set by_x [lsort -integer -index 0 [lsort -index 2 $by_x]]
set half [expr {([llength $by_x] + 1) / 2}]
set halves [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]

set band_height [expr {50 * $dbu}]
set chains {}
foreach half_flops $halves {
  set bands {}
  foreach entry $half_flops {
    dict lappend bands [expr {[lindex $entry 1] / $band_height}] $entry
  }
  set chain {}
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set order [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $order -index 0 [dict get $bands $band]] {
      lappend chain [lindex $entry 3]
    }
    set eastward [expr {!$eastward}]
  }
  lappend chains $chain
}

# stitch scan_in[k] through chain k to scan_out[k]
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_[$flop getName]"]
    }
    set previous [$output getNet]
  }

  # the RTL ties scan_out low, that tie goes once the port is moved
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "chain $index: [llength $chain] flops"
  incr index
}

save_stage build/lane/3_2_scan_stitch.odb
