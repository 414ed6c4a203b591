# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: Metal1 rails, TopMetal1 straps in the band and channel, TopMetal2 straps across the die.
# Each TopMetal1 pair stands about a centre line at the channel's pitch; the pair's 20 um gap in the
# channel holds the H-tree's trunk runs (1.15 and 10.85 um from the trunk buffers' west edge, 1.64 um
# wide) with 3.28 um to either strap, and every pair in the band stays 17 um or more from the tap
# runs under the lane clock pins (specification, Clock tree and Power grid)
set strap_pitch 75.60
set strap_width 2.20
set strap_spacing 20.00
set pair_start [expr {$channel_centre - $strap_width - $strap_spacing / 2}]
set strap_offset [expr {fmod($pair_start, $strap_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 6.00 -spacing 6.00 -pitch $strap_pitch -offset 20.00 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: their TopMetal1 supply pins join the TopMetal2 straps
define_pdn_grid -name lane -macro -cells bbfb_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# capture SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name capture -macro -cells $capture_sram -halo 2.0
add_pdn_stripe -grid capture -layer Metal5 -width 2.00 -spacing 2.00 -pitch 20.00 -offset 5.00
add_pdn_connect -grid capture -layers {Metal4 Metal5}
add_pdn_connect -grid capture -layers {Metal5 TopMetal1}

pdngen
