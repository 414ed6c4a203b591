# every block and macro east of the die's centre moved 20 um further east, so the vertical
# channel between the lane columns is 20 um wider
read_db $::env(PLACED)
set block [ord::get_db_block]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set shift [ord::microns_to_dbu 20]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] xMin] < $centre} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
}
write_db $::env(CASE)
