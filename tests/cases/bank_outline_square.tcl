# A bank outline that bank_outline.tcl must reject: the die widened to a square of the same height, so the
# aspect falls to 1.0.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]
