# Placed timing in func at both corners, with the constraints' derates and uncertainty; utilization, Vt mix,
# and a small picture of the level.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

puts "placed $::env(DESIGN_NAME), func"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1

# cells by threshold voltage, macros and physical cells aside
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells %d, %.0f um2: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total $cell_area [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]

# picture: drawn fine enough that cells show, then scaled down, with the supply straps left out
set size [ord::dbu_to_microns [expr {max([[$block getBBox] getDX], [[$block getBBox] getDY])}]]
set full $::env(REPORTS_DIR)/3_place_full.png
save_image -resolution [expr {$size / 3200.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} $full
exec convert $full -resize 640x640 $::env(REPORTS_DIR)/3_place.png
