source flow/common/common.tcl
read_db build/lane/2_2_macro_place.odb

set block [ord::get_db_block]
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ne "clk" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}

set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]

# clock on the south edge 29.76 um west of the port region, on a Metal2
# track, so that mirrored copies keep it on the track grid
set clock_x [expr {$die_width - 629.76}]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0.0] -pin_size {0.20 1.00} -force_to_die_boundary

# every signal port on the south edge within 600 um of the east corner
set port_region_start [expr {$die_width - 600.0}]
set_io_pin_constraint -pin_names $signal_pins -region bottom:$port_region_start-[expr {$die_width - 9.6}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

save_stage build/lane/2_3_pins.odb
