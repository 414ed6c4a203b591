# 3,000 more hold cells in the lane, unplaced, which take its hold padding well past a tenth of
# the cell area
read_db $::env(PLACED)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
write_db $::env(CASE)
