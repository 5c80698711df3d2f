# A bank floorplan with two faults that check_floorplan.tcl must report: one data macro of the inner column
# turned to R0, so its pins face the tag macro instead of the channel, and the clock pin moved to the outer edge.
set block [ord::get_db_block]
set inner {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} { lappend inner $inst }
}
set macro [lindex $inner 0]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus LOCKED

set die [$block getDieArea]
foreach bpin [[$block findBTerm clk] getBPins] {
    set box [$bpin getBBox]
    set width [$box dx]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    foreach shape [$bpin getBoxes] { odb::dbBox_destroy $shape }
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
}
