# Data macros stand in two rows of two, with the datapath channel between the inner column (next to the inner,
# west edge, mirrored so that its pins face east) and the outer column. The two macros of a row share their
# fill data nets and are the two inputs of each read data select, so both buses cross the channel on the
# horizontal layers. Stacked in one column, the same nets ran the full column height on M3 and M5 and overflowed
# global routing where they passed the gap between the two macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set data_macros {}
set tag_macro ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend data_macros $inst }
        fakeregfile_128x64 { set tag_macro $inst }
    }
}
set data_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_macros]
if {[llength $data_macros] != 4 || $tag_macro eq ""} {
    utl::error FLW 900 "vpf_bank needs four fakeram7_64x256 and one fakeregfile_128x64"
}

# rows by the fill data net on wd_in[0], columns by the enable on ce_in (one depth half each)
proc vpf_group {macros pin} {
    set groups [dict create]
    foreach inst $macros {
        set net [[$inst findITerm $pin] getNet]
        dict lappend groups [expr {$net eq "NULL" ? [$inst getName] : [$net getName]}] $inst
    }
    return [dict values $groups]
}
set rows [vpf_group $data_macros {wd_in[0]}]
set columns [vpf_group $data_macros ce_in]
if {[llength $rows] != 2 || [llength $columns] != 2} {
    utl::error FLW 903 "vpf_bank data macros do not pair by fill data and enable"
}

# The row with the lower data half goes north, where the pin plan has fill_data[255:0] and most of
# ret_data[255:0]. The inner column takes the depth half of g_data[0].
set upper_row [lindex $rows [expr {[lsearch [lindex $rows 0] [lindex $data_macros 0]] >= 0 ? 0 : 1}]]
set lower_row [lindex $rows [expr {[lindex $rows 0] eq $upper_row ? 1 : 0}]]
set inner_column [lindex $columns [expr {[lsearch [lindex $columns 0] [lindex $data_macros 0]] >= 0 ? 0 : 1}]]

# channel width
# Each macro input needs room for about five hold buffers next to its pin, at the placement density,
# along the macro's height. The channel takes that strip for both facing columns and as much again for
# the read data select and the fill data registers.
set data_master [[lindex $data_macros 0] getMaster]
set macro_width [expr {[$data_master getWidth] / double($dbu)}]
set macro_height [expr {[$data_master getHeight] / double($dbu)}]
set macro_inputs 0
foreach mterm [$data_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr macro_inputs }
}
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set hold_area [expr {[$hold_master getWidth] * double([$hold_master getHeight]) / ($dbu * $dbu)}]
set hold_strip [expr {5 * $macro_inputs * $hold_area / ($macro_height * $::env(PLACE_DENSITY))}]
set channel [expr {4 * $hold_strip}]

# macro origins on a 0.432 um grid, a multiple of the site width and of the M3, M4 and M5 pitches
proc vpf_snap {value} { expr {0.432 * round($value / 0.432)} }

# the outer column leaves a strip for the channel port buffers at the outer edge
set outer_strip 4.0
set column_gap 2.0
set outer_x [vpf_snap [expr {$core_right - $outer_strip - $macro_width}]]
set inner_x [vpf_snap [expr {$outer_x - $channel - $macro_width}]]

# The rows stand on the south edge of the core. The band north of them then spans the bank from the demand and
# prefetch pins at the top of the inner edge to the channel request and fill tag pins at the top of the outer
# edge, and holds the in-flight table. Centred, the pair left the table a strip 47 um wide and 125 um tall
# beside the inner column, and its broadcast nets set the worst paths.
set bottom_y [expr {0.432 * ceil($core_bottom / 0.432)}]
set top_y [vpf_snap [expr {$bottom_y + $macro_height + $column_gap}]]
if {$inner_x - $core_left < 20.0} {
    utl::error FLW 901 [format "no room for the tag macro and control: %.1f um west of the inner column" [expr {$inner_x - $core_left}]]
}

# Neither row is flipped, so each macro has its address and control pins at its north end. The upper row's then
# lie at the mouth of the channel, next to the lookup and fill logic in the north band. Flipped, they met the
# lower row's at the gap between the rows, 47 um down the channel, and the address paths were the worst.
foreach row [list $upper_row $lower_row] y [list $top_y $bottom_y] {
    foreach inst $row {
        if {$inst in $inner_column} {
            place_macro -macro_name [$inst getName] -location [list $inner_x $y] -orientation MY
        } else {
            place_macro -macro_name [$inst getName] -location [list $outer_x $y] -orientation R0
        }
    }
}

# The tag macro is centred on the clock pin's height, with a strip for the inner edge registers west of it.
# It is mirrored (MY) so that its pins face east, into the lookup logic: facing the inner edge, its read and
# write data wrapped round its south end and overflowed global routing there.
set tag_master [$tag_macro getMaster]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set tag_x [vpf_snap [expr {$core_left + 8.0}]]
set tag_y [vpf_snap [expr {($core_bottom + $core_top - $tag_height) / 2}]]
place_macro -macro_name [$tag_macro getName] -location [list $tag_x $tag_y] -orientation MY

puts [format "vpf_bank macros: channel %.1f um, inner column at %.3f, outer column at %.3f, tag at %.3f" \
    $channel $inner_x $outer_x $tag_x]
