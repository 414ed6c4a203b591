# the lane's outline made square at its own width, so its aspect ratio is 1.0
read_db $::env(PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
write_db $::env(CASE)
