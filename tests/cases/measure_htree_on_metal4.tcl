# the H-tree's trunk and tap runs moved from Metal5 and TopMetal1 onto Metal4, as release 1.0 routed
# them; the vias between the two run layers are removed with them
read_db $::env(PLACED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal4 [$tech findLayer Metal4]
set run_layers [list [$tech findLayer Metal5] [$tech findLayer TopMetal1]]

set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

foreach name {clk_htree_trunk_1 clk_htree_trunk_2 clk_htree_trunk_3 clk_htree_tap_west clk_htree_tap_east} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set moved 0

  # regular wiring: decoded into segments, vias and patches, then encoded again
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point ""
    while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
      switch $opcode {
        PATH - SHORT - VWIRE {
          set layer [$decoder getLayer]
          set point ""
        }
        JUNCTION {
          set layer [$decoder getLayer]
          set point [$wire getCoord [$decoder getJunctionValue]]
        }
        POINT - POINT_EXT {
          set next [lrange [$decoder getPoint] 0 1]
          if {$point ne "" && $point ne $next} {
            lappend shapes [list segment $layer {*}$point {*}$next]
          }
          set point $next
        }
        VIA - TECH_VIA {
          set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
          lappend shapes [list $opcode $via {*}$point]
          set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
        RECT {
          # rectangle offsets from the wire's data, as the measurement reads them
          set index [$decoder getJunctionId]
          set offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
          lappend shapes [list patch $layer {*}$point {*}$offsets]
        }
      }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach shape $shapes {
      switch [lindex $shape 0] {
        segment {
          lassign $shape kind layer x0 y0 x1 y1
          if {$layer in $run_layers} {
            set layer $metal4
            incr moved
          }
          $encoder newPath $layer ROUTED
          $encoder addPoint $x0 $y0
          $encoder addPoint $x1 $y1
        }
        VIA - TECH_VIA {
          lassign $shape kind via x y
          if {[$via getBottomLayer] in $run_layers && [$via getTopLayer] in $run_layers} {
            incr moved
            continue
          }
          $encoder newPath [$via getBottomLayer] ROUTED
          $encoder addPoint $x $y
          if {$kind eq "VIA"} {
            $encoder addVia $via
          } else {
            $encoder addTechVia $via
          }
        }
        patch {
          lassign $shape kind layer x y left bottom right top
          $encoder newPath $layer ROUTED
          $encoder addPoint $x $y
          $encoder addRect $left $bottom $right $top
        }
      }
    }
    $encoder end
  }

  # special wiring: each run rectangle replaced by the same rectangle on Metal4
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[$via getBottomLayer] in $run_layers && [$via getTopLayer] in $run_layers} {
          odb::dbSBox_destroy $sbox
          incr moved
        }
      } elseif {[$sbox getTechLayer] in $run_layers} {
        odb::dbSBox_create $swire $metal4 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
          [$sbox getWireShapeType] [$sbox getDirection]
        odb::dbSBox_destroy $sbox
        incr moved
      }
    }
  }

  if {$moved == 0} {
    error "$name has nothing on Metal5 or TopMetal1 to move"
  }
  puts "$name: $moved shapes moved or removed"
}
write_db $::env(CASE)
