# die and core from the synthesized area: cells and macros over the core at the target utilization, with each
# flip-flop at the size of the scan flip-flop that replaces it after the floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFH${drive}_$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$area * 100.0 / $::env(CORE_UTILIZATION_TARGET)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {$core_width * $::env(CORE_ASPECT)}]

# The die width is a multiple of 1.728 um, which holds whole sites and M1, M3, M5 and M7 tracks, so the mirrored
# copies at the top stay on track. The height is a multiple of 4.32 um, whole rows and M2, M4 and M6 tracks.
set inset 1.08
set die_width [expr {1.728 * round(($core_width + 2 * $inset) / 1.728)}]
set die_height [expr {4.32 * round(($core_height + 2 * $inset) / 4.32)}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
puts [format "vpf_bank outline: %.1f um2 of cells and macros, die %.3f x %.3f um" $area $die_width $die_height]
