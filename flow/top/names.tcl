# A Verilog reader can't hold a cell and a net of one name, and the H-tree names its buffers and
# their output nets alike, so such a cell takes the suffix _cell before the netlist is written
proc rename_clashing_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    if {![$inst rename ${name}_cell]} {
      error "could not rename $name"
    }
    incr renamed
  }
  puts "cells renamed apart from nets: $renamed"
}
