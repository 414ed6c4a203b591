read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(MEASURE_WIRING) w]

proc microns {args} {
  join [lmap value $args {format %.4f [ord::dbu_to_microns $value]}]
}

proc box_microns {box} {
  microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc via_text {net form via x y} {
  set box [$via getBBox]
  set bottom [$via getBottomLayer]
  set text "via $net $form [[$bottom getUpperLayer] getName] [$bottom getName] [[$via getTopLayer] getName] "
  append text [microns [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

# a segment's rectangle: half the width either side, and the extension beyond each end, half the
# width unless the point gives its own
proc segment_text {net layer width from to} {
  lassign $from x0 y0 ext0
  lassign $to x1 y1 ext1
  set half [expr {$width / 2}]
  if {$ext0 eq ""} {
    set ext0 $half
  }
  if {$ext1 eq ""} {
    set ext1 $half
  }
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
  }
  if {$y0 == $y1} {
    set box [list [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y1 + $half}]]
  } elseif {$x0 == $x1} {
    set box [list [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x1 + $half}] [expr {$y1 + $ext1}]]
  } else {
    error "$net has a diagonal segment on [$layer getName] from ($x0 $y0) to ($x1 $y1)"
  }
  return "segment $net regular [$layer getName] [microns [expr {$x1 - $x0 + $y1 - $y0}]] [microns {*}$box]"
}

set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

# layers in the technology's order
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $out "layer [$layer getName] [string tolower [$layer getType]]"
  }
}

set nets [lmap net [$block getNets] {
  if {![string match clk_htree_* [$net getName]]} continue
  set net
}]
foreach net $nets {
  set name [$net getName]
  set lines {}

  foreach iterm [$net getITerms] {
    lappend lines "pin $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [box_microns [$iterm getBBox]]"
  }

  # regular wiring: centre-line lengths between the path's points
  set regular 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set rule ""
    set point ""
    while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
      switch $opcode {
        PATH - SHORT - VWIRE {
          set layer [$decoder getLayer]
          set rule ""
          set point ""
        }
        JUNCTION {
          set layer [$decoder getLayer]
          set rule ""
          set point [$wire getCoord [$decoder getJunctionValue]]
        }
        RULE {
          set rule [$decoder getRule]
        }
        POINT - POINT_EXT {
          set next [expr {$opcode eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}]
          if {$point ne "" && [lrange $point 0 1] ne [lrange $next 0 1]} {
            set width [expr {$rule ne "" && [$rule getLayer] eq $layer ? [$rule getWidth] : [$layer getWidth]}]
            lappend lines [segment_text $name $layer $width $point $next]
            incr regular
          }
          set point $next
        }
        VIA - TECH_VIA {
          set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
          lassign $point x y
          lappend lines [via_text $name regular $via $x $y]
          incr regular
          set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
        RECT {
          # The decoder's rectangle offsets cannot be read from Tcl, so a patch is read from the
          # wire's data: the rectangle opcode (14) and three operands (11) hold four offsets from
          # the current point.
          set index [$decoder getJunctionId]
          foreach step {0 1 2 3} code {14 11 11 11} {
            if {([$wire getOpcode [expr {$index + $step}]] & 0x1f) != $code} {
              error "$name has a patch at $point that cannot be read"
            }
          }
          lassign $point x y
          set offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
          lassign $offsets left bottom right top
          set box [microns [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
          lappend lines "patch $name regular [$layer getName] $box"
          incr regular
        }
      }
    }
  }

  # special wiring: each rectangle's length is its longer side
  set special 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        lappend lines [via_text $name special $via $x $y]
      } else {
        set length [microns [expr {max([$sbox getDX], [$sbox getDY])}]]
        lappend lines "segment $name special [[$sbox getTechLayer] getName] $length [box_microns $sbox]"
      }
      incr special
    }
  }

  puts $out "net $name $regular $special"
  foreach line $lines {
    puts $out $line
  }
}
puts $out "end [llength $nets]"
close $out
