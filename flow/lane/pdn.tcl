source flow/common/common.tcl
read_db build/lane/2_3_pins.odb

# supplies, the SRAM's periphery and array supplies both on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supply_connections
set_voltage_domain -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 straps, which are the lane's supply pins.
# Metal5 core straps left every rail beneath them without a via stack
# (PDN-0179), so Metal5 carries supply only across the SRAMs.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins, at a pitch that
# crosses both the VDD! pins of the lower third and the VDDARRAY! pins above
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -error_file build/lane/2_4_pdn_vdd.rpt
check_power_grid -net VSS -error_file build/lane/2_4_pdn_vss.rpt
save_stage build/lane/2_4_pdn.odb
