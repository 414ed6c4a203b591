source flow/common/common.tcl
read_db build/lane/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# lane SRAMs by the unit that holds them
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set history_west [find_macro u_history/u_recent/*]
set history_east [find_macro u_history/u_older/*]
set iq_state [find_macro u_demodulator/*]
set fit_state [find_macro u_growth_fit/*]

set master [$history_west getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set macro_gap 14.0
set pin_channel 64.26

proc place_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# history row along the north edge, pins facing south
set history_y [expr {$core_top - $sram_height}]
place_macro $history_west $core_left $history_y R0
place_macro $history_east [expr {$core_left + $sram_width + $macro_gap}] $history_y R0

# I/Q state below it on the west edge, mirrored so that its pins face north
# into the same channel
set iq_y [expr {$history_y - $pin_channel - $sram_height}]
place_macro $iq_state $core_left $iq_y MX

# fit state below that, pins facing south into the west datapath
set fit_y [expr {$iq_y - $macro_gap - $sram_height}]
place_macro $fit_state $core_left $fit_y R0

# no cells in the slivers between SRAMs or beside them
proc add_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set history_gap_x [expr {$core_left + $sram_width}]
add_blockage $history_gap_x $history_y [expr {$history_gap_x + $macro_gap}] $core_top
set history_east_edge [expr {$history_gap_x + $macro_gap + $sram_width}]
if {$core_right - $history_east_edge < 40.0} {
  add_blockage $history_east_edge $history_y $core_right $core_top
}
add_blockage $core_left [expr {$fit_y + $sram_height}] [expr {$core_left + $sram_width}] $iq_y

# rows end 7.5 um short of the SRAMs, which also clears the 14 um gap
# between the history SRAMs of rows that no supply strap would cross
cut_rows -halo_width_x 7.5 -halo_width_y 1.0

# A row whose n-well edge faces an SRAM edge 2.0 to 2.3 um away broke NW.b1
# (1.8 um of p-well between n-wells of different nets) at sign-off. Such rows
# go; a row that faces an SRAM with its ground rail stays.
set well_clearance [ord::microns_to_dbu 2.5]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro [list $history_west $history_east $iq_state $fit_state] {
    set edge [$macro getBBox]
    if {[$box xMax] <= [$edge xMin] || [$box xMin] >= [$edge xMax]} continue
    set below [expr {[$edge yMin] - [$box yMax]}]
    set above [expr {[$box yMin] - [$edge yMax]}]
    if {([$row getOrient] eq "R0" && $below >= 0 && $below < $well_clearance) ||
        ([$row getOrient] eq "MX" && $above >= 0 && $above < $well_clearance)} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "rows removed beside SRAM edges: $removed"

check_macros
save_stage build/lane/2_2_macro_place.odb
