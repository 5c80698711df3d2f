# cells of each unit at synthesis: instances grouped by their first hierarchy level, macros counted apart
read_db $::env(RESULTS_DIR)/1_synth.odb
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macros" : "cells"}]
    dict update counts $unit entry { dict incr entry $kind }
}
set total 0
foreach unit [lsort -dictionary [dict keys $counts]] {
    set entry [dict get $counts $unit]
    set cells [expr {[dict exists $entry cells] ? [dict get $entry cells] : 0}]
    set macros [expr {[dict exists $entry macros] ? [dict get $entry macros] : 0}]
    incr total $cells
    puts [format "%-48s %7d cells %3d macros" $unit $cells $macros]
}
puts [format "%-48s %7d cells" "$::env(DESIGN_NAME) total" $total]
