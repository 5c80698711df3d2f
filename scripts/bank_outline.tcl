source [file join [file dirname [info script]] check_faults.tcl]

if {![info exists ::env(FLOORPLAN_ODB)] || ![file readable $::env(FLOORPLAN_ODB)]} {
    give_up "FLOORPLAN_ODB [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : {}}] is missing"
}
read_db $::env(FLOORPLAN_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

# starting utilization: cells and macros over the core, before taps and repair
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# outline
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set aspect [expr {$height / $width}]

puts [format "%s starting floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    [$block getName] $cell_area $macro_area $core_area $utilization]
puts [format "die %.3f x %.3f um, aspect %.3f (height over width)" $width $height $aspect]

set target $::env(UTILIZATION_TARGET_PCT)
set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
if {abs($utilization - $target) > $tolerance} {
    lappend faults [format "starting utilization %.1f%% is outside %s%% +- %s" $utilization $target $tolerance]
}
set target $::env(ASPECT_TARGET)
set tolerance $::env(ASPECT_TOLERANCE)
if {abs($aspect - $target) > $tolerance} {
    lappend faults [format "aspect %.3f is outside %s +- %s" $aspect $target $tolerance]
}

stop_on_faults
puts "CHECK PASS: bank outline and starting utilization"
