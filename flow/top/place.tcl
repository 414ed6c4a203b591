source flow/top/libraries.tcl
source flow/top/rebuffer_chains.tcl
set build $::env(TOP_BUILD)
set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-22s %5d s" $step [expr {[clock seconds] - $::start}]]
}

read_db $build/2_floorplan.odb
foreach sdc $::env(TOP_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
file mkdir $build/reports

# Each capture SRAM output may carry 64 fF, and the placer pulled some read registers 220 um
# toward the read mux. Every register that reads an output is fixed under its pin, in the two rows
# below the SRAM's halo, with neighbours in alternate rows.
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster $capture_sram]
set read_registers {}
foreach sram [$block getInsts] {
  if {[$sram getMaster] ne $sram_master} continue
  set halo_edge [expr {[[$sram getBBox] yMin] - [ord::microns_to_dbu 10.0]}]
  set outputs {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[[$load getMTerm] getName] eq "D" ? [$load getInst] : [continue]}}]
    if {[llength [[$iterm getNet] getITerms]] != 2 || [llength $loads] != 1} {
      error "[$sram getName]/[[$iterm getMTerm] getName] should drive one register's D alone"
    }
    lassign [$iterm getAvgXY] found x y
    lappend outputs [list $x [lindex $loads 0]]
  }
  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output pin_x register
    set row_top [expr {$halo_edge - ($index % 2) * [ord::microns_to_dbu 3.78]}]
    set row NULL
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMax] <= $row_top && [$box yMax] > $row_top - [ord::microns_to_dbu 3.78]
          && [$box xMin] <= $pin_x && $pin_x < [$box xMax]} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} {
      error "no row under [$sram getName] at x = [ord::dbu_to_microns $pin_x]"
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + round(($pin_x - [[$register getMaster] getWidth] / 2 - $origin) / double($site)) * $site}]
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    lappend read_registers $register
    incr index
  }
}
puts "capture read registers placed under their SRAM outputs: [llength $read_registers]"

source flow/top/crossing_bus.tcl

# Timing driven, as in the lane, where the open scan chains did no harm. Without it the capture
# packer's path zigzagged over 2,600 um between the hit logic, held east by the select list, and the
# fill registers by the port mux at the die centre.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
foreach register [concat $read_registers $bus_registers] {
  $register setPlacementStatus PLACED
}
elapsed global_placement

source flow/top/scan_stitch.tcl

# ports, slew, capacitance and setup
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Sign-off's extraction read long nets about 1.5 times the placement estimate, and a sg13g2_buf_1
# in the middle of a 2,000 um capture write-data net then drove 532 fF. Wires of at most 400 um
# keep such nets under the slew and capacitance limits once routed.
repair_design -max_wire_length 400
elapsed repair_design
repair_timing -setup -setup_margin 0.05
if {[remove_rebuffer_chains 4] > 0} {
  repair_timing -setup -setup_margin 0.05
  remove_rebuffer_chains 4 count
}
elapsed repair_timing

detailed_placement
check_placement -verbose
elapsed detailed_placement

global_connect
write_db $build/3_place.odb

# band utilization: cells and SRAMs in the band over the band's area
set block [ord::get_db_block]
set lane [[ord::get_db] findMaster bbfb_lane]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set band_top [expr {[ord::dbu_to_microns [$die yMax]] - $lane_height}]
set used 0.0
set channel_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $lane} continue
  set box [$inst getBBox]
  set y [ord::dbu_to_microns [$box yMin]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$y >= $lane_height && $y < $band_top} {
    set used [expr {$used + $area}]
  } else {
    incr channel_cells
  }
}
set band_area [expr {$die_width * ($band_top - $lane_height)}]
set utilization [format "band utilization %.1f%% (%.0f of %.0f um2), %d cells in the channel" \
  [expr {100 * $used / $band_area}] $used $band_area $channel_cells]
puts $utilization
set report [open $build/reports/place_band.rpt w]
puts $report $utilization
close $report

# reports: setup at the slow corner, hold at the fast one
estimate_parasitics -placement
report_worst_slack -max > $build/reports/place_slack.rpt
report_tns >> $build/reports/place_slack.rpt
report_worst_slack -min >> $build/reports/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/reports/place_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $build/reports/place_paths.rpt
tee -quiet -file $build/reports/place_area.rpt {report_design_area}

elapsed reports
