source flow/top/libraries.tcl
set build $::env(TOP_BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $lane_abstract/bbfb_lane.lef
read_lef $sram_views/lef/$capture_sram.lef
read_verilog $::env(TOP_NETLIST)
link_design bbfb_top
foreach sdc $::env(TOP_SDC) {
  read_sdc $sdc
}

# every buffer from synthesis goes, as REMOVE_ABC_BUFFERS does in the stock flow; there is no clock tree yet
remove_buffers
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

set block [ord::get_db_block]
set db [ord::get_db]
set lane_master [$db findMaster bbfb_lane]
set sram_master [$db findMaster $capture_sram]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[$inst getMaster] eq $lane_master ? [$inst getName] : [continue]}
}]]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[$inst getMaster] eq $sram_master ? [$inst getName] : [continue]}
}]]

# logic cells of the top: no macros, buffers or ties
set logic_cells 0
set logic_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_(buf|tiehi|tielo)} [$master getName]]} continue
  incr logic_cells
  set logic_area [expr {$logic_area + $area}]
}
puts [format "top logic cells %d (%.0f um2), all standard cells %.0f um2" $logic_cells $logic_area $cell_area]

# die from the lane outline: two lanes and the channel wide, two lanes and the band high
set site_width 0.48
set row_height 3.78
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set channel [expr {floor(40.0 / $site_width) * $site_width}]
set die_width [expr {2 * $lane_width + $channel}]

# band at 52% with the capture SRAMs, after 40% growth from scan, repair and the tree (the
# first routed top grew from 320,554 to 449,797 um2); the plan's 90 rows (340 um) are the
# least that keep 60 um in front of the SRAMs and room for the tree
set band_need [expr {(1.40 * $cell_area + [llength $srams] * $sram_width * $sram_height) / 0.52}]
set band_rows [expr {max(90, int(ceil($band_need / $die_width / $row_height)))}]
set band [expr {$band_rows * $row_height}]
set die_height [expr {2 * $lane_height + $band}]
set band_bottom $lane_height
set band_top [expr {$lane_height + $band}]
puts [format "die %.2f x %.2f um, band %d rows (%.2f um), channel %.2f um" $die_width $die_height $band_rows $band $channel]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# lanes around the central cross, inner edges toward the centre
set east [expr {$lane_width + $channel}]
set lane_places [list \
  "0 $band_top R0" \
  "$east $band_top MY" \
  "$east 0 R180" \
  "0 0 MX"]
foreach lane $lanes place $lane_places {
  lassign $place x y orientation
  place_macro -macro_name $lane -location "$x $y" -orientation $orientation
}

# capture SRAMs flat at the ends of the band, against its north edge, pins facing south, two
# rows below the lanes. They stand 60 um in from the die edges, so that the band-edge pins
# run the whole band height: 209 east pins below the SRAM alone overflowed global routing.
set macro_gap 7.56
set sram_edge_gap [expr {125 * $site_width}]
set sram_y [expr {floor(($band_top - $macro_gap - $sram_height) / $row_height) * $row_height}]
set sram_west_x $sram_edge_gap
set sram_east_x [expr {$die_width - $sram_edge_gap - $sram_width}]
place_macro -macro_name [lindex $srams 0] -location "$sram_west_x $sram_y" -orientation R0
place_macro -macro_name [lindex $srams 1] -location "$sram_east_x $sram_y" -orientation MY

foreach name [concat $lanes $srams] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%-28s %-5s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# no rows under the macros, nor in the slivers beside the SRAMs
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 20.0

# the channel's end rows lie under the pins, where their rails can't reach the straps
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [[$block getDieArea] yMax]} {
    odb::dbRow_destroy $row
  }
}

proc block_placement {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# SRAMs with a 10 um halo
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  block_placement [expr {[ord::dbu_to_microns [$box xMin]] - 10}] [expr {[ord::dbu_to_microns [$box yMin]] - 10}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + 10}] [expr {[ord::dbu_to_microns [$box yMax]] + 10}]
}

# H-tree branch points, kept clear for their buffers: band centre under the lanes' clock pins,
# and the root at the die centre
set band_middle [expr {($band_bottom + $band_top) / 2}]
set branch_xs {}
foreach name $lanes {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  lappend branch_xs [expr {round([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]
}
set branch_xs [lsort -unique -real $branch_xs]
puts "H-tree branch points at x = $branch_xs, y = $band_middle"
foreach x [concat $branch_xs [expr {$die_width / 2}]] {
  block_placement [expr {$x - 12}] [expr {$band_middle - 12}] [expr {$x + 12}] [expr {$band_middle + 12}]
}

# pins: north and south in the channel, alternating Metal2 and Metal4 on every other track
proc place_channel_pins {names edge centre} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : 0}]
  set x [expr {$centre - ([llength $names] - 1) * 0.48 / 2}]
  set x [expr {round($x / 0.48) * 0.48}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size {0.20 1.00} -force_to_die_boundary
    set x [expr {$x + 0.48}]
    incr index
  }
}

proc bus_bits {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set channel_centre [expr {$die_width / 2}]

# lanes 0 and 3 take the west half, lanes 1 and 2 the east half
set north_pins [concat [bus_bits adc_data 7 0] [bus_bits adc_data 31 24] rst_n clk axi_aclken adc_marker \
  [bus_bits adc_data 23 16] [bus_bits adc_data 15 8]]
place_channel_pins $north_pins north $channel_centre

set south_pins [concat [bus_bits kick_data 15 0] [bus_bits kick_data 63 48] kick_marker \
  [bus_bits kick_data 47 32] [bus_bits kick_data 31 16]]
place_channel_pins $south_pins south $channel_centre

# band edges: crossing bus in on the west, the rest on the east, over the band's height
set pin_top [expr {$band_top - 10}]
set pin_bottom [expr {$band_bottom + 10}]
set_io_pin_constraint -pin_names [get_ports {xbus_in[*]}] -region left:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names [get_ports {xbus_out[*] s_axi_* scan_* test_mode}] -region right:$pin_bottom-$pin_top
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

# scan flops before the grid
scan_replace

source flow/top/power_grid.tcl

write_db $build/2_floorplan.odb
