# lane 2's scan enable tied low at the top, so its flops load their functional inputs during shift
# while both of its chains still trace whole

read_db $::env(DATABASE)
set block [ord::get_db_block]
set lane [$block findInst {g_lane\[2\].u_lane}]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_tie]
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L_LO] connect $low
[$lane findITerm scan_en] disconnect
[$lane findITerm scan_en] connect $low
write_db $::env(CASE)
