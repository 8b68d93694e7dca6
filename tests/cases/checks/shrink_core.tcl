# Floorplan copy with its core a tenth lower, so that it is not the frozen core and the starting utilization rises
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set height [expr {[$core yMax] - [$core yMin]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $height / 10}]]
write_db $::env(CHECK_DAMAGED)
