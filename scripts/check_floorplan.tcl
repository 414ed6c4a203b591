source $::env(TARGETS)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# die size and aspect ratio
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
lassign $die_size target_width target_height
if {abs($width - $target_width) > 0.001 || abs($height - $target_height) > 0.001} {
  fail "die is $width x $height um, not $target_width x $target_height"
}
set ratio [expr {$width / $height}]
puts [format "die %.2f x %.2f um, ratio %.3f" $width $height $ratio]
if {$ratio < [lindex $aspect_ratio 0] || $ratio > [lindex $aspect_ratio 1]} {
  fail "aspect ratio $ratio outside $aspect_ratio"
}

# utilization of cells and macros over the core, fill and taps aside
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "[$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < [lindex $utilization_pct 0] || $utilization > [lindex $utilization_pct 1]} {
  fail "utilization $utilization% outside $utilization_pct"
}

# macro orientation and open core in front of each pin edge
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$pins eq ""} {
      set pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    lassign $pins x1 y1 x2 y2
    set pins [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] \
      [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
  }
  lassign $pins x1 y1 x2 y2
  if {$y1 == [$box yMin] && $y2 < [$box yMax]} { return bottom }
  if {$y2 == [$box yMax] && $y1 > [$box yMin]} { return top }
  if {$x1 == [$box xMin] && $x2 < [$box xMax]} { return left }
  return right
}

foreach inst $macros {
  set name [$inst getName]
  set expected ""
  foreach {pattern orient} $macro_orientation {
    if {[string match $pattern $name]} {
      set expected $orient
    }
  }
  if {$expected eq ""} {
    fail "$name matches no macro target"
  } elseif {[$inst getOrient] ne $expected} {
    fail "$name is at [$inst getOrient], not $expected"
  }

  set box [$inst getBBox]
  set depth [expr {round($pin_channel * $dbu)}]
  set edge [pin_edge $inst]
  switch $edge {
    bottom { set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    top { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    left { set front [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
    right { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
  }
  lassign $front x1 y1 x2 y2
  puts "$name [$inst getOrient], pins $edge"
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    fail "$name has less than $pin_channel um of core in front of its pins"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$x1 < [$other_box xMax] && [$other_box xMin] < $x2 && $y1 < [$other_box yMax] && [$other_box yMin] < $y2} {
      fail "[$other getName] lies within $pin_channel um of the pins of $name"
    }
  }
}

# pin side, region and layers
set layer_numbers {}
foreach layer [[ord::get_db_tech] getLayers] {
  dict set layer_numbers [$layer getName] [$layer getRoutingLevel]
}
set top_level [dict get $layer_numbers $top_signal_layer]
lassign $clock_pin clock_name clock_x clock_tolerance
set region_start [expr {$width - $pin_region_from_east}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMin] != [$die yMin]} {
      fail "port $name is not on the $pin_edge edge"
    }
    if {$layer ni $pin_layers} {
      fail "port $name is on $layer"
    }
    if {$name eq $clock_name} {
      if {abs($x - $clock_x) > $clock_tolerance} {
        fail "clock pin at x = $x um, not $clock_x"
      }
    } elseif {$x < $region_start} {
      fail "port $name at x = $x um lies outside the port region"
    }
  }
}

# routing layers of signal wires, where routed
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed above $top_signal_layer"
      break
    }
  }
}

# scan chains, traced from each scan_in port to a scan_out port through the
# buffers that repair added
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] findMTerm SCD] eq "NULL"}]
}

proc next_in_chain {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach port [$net getBTerms] {
      if {[string match "scan_out*" [$port getName]]} {
        return [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set flops [$inst getName] 0
  }
}
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$ended eq ""} {
    lassign [next_in_chain $net] kind next
    if {$kind eq "port"} {
      set ended $next
    } elseif {$kind eq "" || [dict get $flops [$next getName]]} {
      set ended none
    } else {
      dict set flops [$next getName] 1
      incr length
      set net [[$next findITerm Q] getNet]
    }
  }
  if {$ended eq "none"} {
    fail "chain from [$bterm getName] does not reach a scan output"
  } else {
    incr chains
    puts "chain [$bterm getName] to $ended: $length flops"
  }
}
if {$chains != $scan_chains} {
  fail "$chains scan chains, not $scan_chains"
}
set outside [llength [lsearch -all [dict values $flops] 0]]
if {$outside > 0} {
  fail "$outside of [dict size $flops] flops are in no chain"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
