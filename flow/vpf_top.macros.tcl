# Four rows of two banks flank the spine, bank 0 and 1 in the north row. Odd banks form the right column in R0,
# inner edge west; even banks form the left column mirrored (MY), inner edge east, so one pin plan serves both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set strip $::env(PORT_STRIP)
set channel $::env(BANK_CHANNEL)

set banks [dict create]
set history {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        vpf_bank {
            regexp {(\d+)\D*$} [$inst getName] -> number
            dict set banks $number $inst
        }
        fakeram7_128x64 { lappend history $inst }
    }
}
if {[dict size $banks] != 8 || [llength $history] != 2} {
    utl::error FLW 910 "vpf_top needs eight vpf_bank and two fakeram7_128x64"
}

# x on the 1.728 um grid of sites and vertical tracks, y on 0.96 um, a multiple of the M4 and M6 pitches
proc vpf_snap_x {value} { expr {1.728 * round($value / 1.728)} }
proc vpf_snap_y {value} { expr {0.96 * round($value / 0.96)} }

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set left_x [vpf_snap_x [expr {$core_left + $strip}]]
set right_x [vpf_snap_x [expr {$core_right - $strip - $bank_width}]]
dict for {number inst} $banks {
    set row [expr {$number / 2}]
    set y [vpf_snap_y [expr {$core_top - $strip - $bank_height - $row * ($bank_height + $channel)}]]
    if {$number % 2} {
        place_macro -macro_name [$inst getName] -location [list $right_x $y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $left_x $y] -orientation MY
    }
}

# The stride history macros sit on the spine's centre line beside the stream engine, between the second and
# third rows, clear of the banks' inner edges. They block only M1 to M4, so the trunk passes over them.
set history [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history]
set history_master [[lindex $history 0] getMaster]
set history_width [expr {[$history_master getWidth] / double($dbu)}]
set history_height [expr {[$history_master getHeight] / double($dbu)}]
set centre [expr {($left_x + $bank_width + $right_x) / 2}]
set middle [expr {($core_top + $core_bottom) / 2}]
set x [vpf_snap_x [expr {$centre - $history_width / 2}]]
place_macro -macro_name [[lindex $history 0] getName] -location [list $x [vpf_snap_y [expr {$middle + 2.0}]]] -orientation R0
place_macro -macro_name [[lindex $history 1] getName] -location [list $x [vpf_snap_y [expr {$middle - 2.0 - $history_height}]]] -orientation R0
