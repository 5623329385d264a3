# Shrink the core from the west
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {200 * [$block getDbUnitsPerMicron]}]
$block setCoreArea [odb::new_Rect [expr {[$core xMin] + $cut}] [$core yMin] [$core xMax] [$core yMax]]
