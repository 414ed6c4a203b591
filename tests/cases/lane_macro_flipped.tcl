# the east history SRAM turned to MX, so its pins face the die edge
read_db $::env(PLACED)
set macro [[ord::get_db_block] findInst u_history/u_older/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM
write_db $::env(CASE)
