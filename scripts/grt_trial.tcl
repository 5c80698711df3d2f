# A placed database is routed alone, before the clock tree, so that floorplans compare at one derating of every
# layer (TRIAL_ADJUST, the platform's 0.25 unless given).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# TRIAL_ODB is relative to the results folder or absolute
set odb [file join $::env(RESULTS_DIR) [expr {[info exists ::env(TRIAL_ODB)] ? $::env(TRIAL_ODB) : "3_place.odb"}]]
read_db $odb
read_sdc [file rootname $odb].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# cell area over free area in 10 um bins, north row first
set bin 10.0
set die [$block getDieArea]
set columns [expr {int(ceil([ord::dbu_to_microns [$die dx]] / $bin))}]
set rows [expr {int(ceil([ord::dbu_to_microns [$die dy]] / $bin))}]
array set cells {}
array set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set kind [expr {[[$inst getMaster] isBlock] ? "blocked" : "cells"}]
    for {set column [expr {int($x0 / $bin)}]} {$column <= int($x1 / $bin) && $column < $columns} {incr column} {
        for {set row [expr {int($y0 / $bin)}]} {$row <= int($y1 / $bin) && $row < $rows} {incr row} {
            set dx [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
            set dy [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
            if {$dx > 0 && $dy > 0} {
                set key $column,$row
                if {![info exists ${kind}($key)]} { set ${kind}($key) 0.0 }
                set ${kind}($key) [expr {[set ${kind}($key)] + $dx * $dy}]
            }
        }
    }
}
puts "density in $bin um bins (percent of the area free of macros, -- where a macro covers most of it), north first"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%5.0f |" [expr {$row * $bin}]]
    for {set column 0} {$column < $columns} {incr column} {
        set key $column,$row
        set free [expr {$bin * $bin - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
        set used [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
        if {$free < 0.25 * $bin * $bin} {
            append line "  --"
        } else {
            append line [format " %3.0f" [expr {100.0 * $used / $free}]]
        }
    }
    puts $line
}

# derating and layers
# TRIAL_ADJUST is one derating for every layer, or pairs of layer and derating (M2 0.5 M3 0.35 ...)
set adjust [expr {[info exists ::env(TRIAL_ADJUST)] ? $::env(TRIAL_ADJUST) : 0.25}]
if {[llength $adjust] == 1} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjust
} else {
    foreach {layer value} $adjust {
        set_global_routing_layer_adjustment $layer $value
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set name [expr {[info exists ::env(TRIAL_NAME)] ? $::env(TRIAL_NAME) : "trial"}]
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/${name}_[string map {. p { } _} $adjust].rpt

estimate_parasitics -global_routing
puts "trial $odb at derating $adjust"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_design_area
exit
