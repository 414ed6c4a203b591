source flow/common/common.tcl
set corner $::env(LANE_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

# the mean clock arrival at the lane's registers from its clock pin, on the
# views' extraction, one corner per session; the top balances its own tree to it
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
read_db build/lane/6_1_eco.odb
set ::clock_tree_built 1
read_strict_sdc {constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc}
set_propagated_clock [all_clocks]

# The constraints drive every input with buf_4, which made the mean 0.13 ns
# later than flat timing shows. At the top the H-tree's buf_16 drives clk.
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports clk]
read_spef build/lane/views/bbfb_lane_$corner.spef

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set times [lmap {pin corners} $latencies {lindex $corners 1}]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
set low [expr {[tcl::mathfunc::min {*}$times] * 1e9}]
set high [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
set report [open build/lane/views/bbfb_lane_$corner.latency w]
puts $report [format "%.4f %.4f %.4f %d" $mean $low $high [llength $times]]
close $report
puts [format "lane clock latency at %s: mean %.3f ns, %.3f to %.3f ns over %d registers" $corner $mean $low $high [llength $times]]
