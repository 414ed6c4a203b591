# crossing-bus stages beside their pins (specification, Crossing bus): the first
# stage within 200 um of the west pins, the second within 200 um of the east
# pins. Both nets of a stage have two pins, so the placer is free to slide the
# registers anywhere along the band and it left the second stage in the west.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]
set pin_distance [ord::microns_to_dbu 16.0]
set column_pitch [ord::microns_to_dbu 12.0]

proc bus_register {port pin_name} {
  set found {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin_name} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "$port should connect to one register $pin_name, found [llength $found]"
  }
  return [lindex $found 0]
}

set bus_registers {}
foreach {side port_name pin_name} {west xbus_in D east xbus_out Q} {
  for {set bit 0} {$bit < 72} {incr bit} {
    set port "$port_name\[$bit\]"
    set register [bus_register $port $pin_name]
    set pin_y [[[$block findBTerm $port] getBBox] yMin]
    set row [expr {($pin_y - [$core yMin]) / $row_height}]
    set column [expr {$bit % 2}]
    if {$side eq "west"} {
      set x [expr {[$core xMin] + $pin_distance + $column * $column_pitch}]
    } else {
      set x [expr {[$core xMax] - $pin_distance - $column * $column_pitch - [[$register getMaster] getWidth]}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $register setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $register setPlacementStatus FIRM
    lappend bus_registers $register
  }
}
puts "crossing-bus registers placed beside their pins: [llength $bus_registers]"
