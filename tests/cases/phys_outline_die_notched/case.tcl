# Cut a notch from the north-east corner of the die
set block [ord::get_db_block]
set die [$block getDieArea]
set notch [expr {100 * [$block getDbUnitsPerMicron]}]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set points [odb::new_Points]
foreach {x y} [list $x0 $y0 $x1 $y0 $x1 [expr {$y1 - $notch}] [expr {$x1 - $notch}] [expr {$y1 - $notch}] \
        [expr {$x1 - $notch}] $y1 $x0 $y1] {
    odb::Points_push $points [odb::new_Point $x $y]
}
$block setDieArea [odb::new_Polygon $points]
