# A different outline: the core loses 30 um on its east side, so it is near 1.23:1 and fuller

set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - [ord::microns_to_dbu 30]}] [$core yMax]]
