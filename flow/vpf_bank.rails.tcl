# Large clock cells apart on the supply rails, after the tree (sourced by vpf_bank.post_cts.tcl)
# The bank's largest supply currents after the macros are its clock cells: the tree's BUFx24 buffers, the clock
# gates and the tree's clock inverters, 20 to 48 uW each in B16's sign-off power against about 1 uW for a logic
# cell. A rail reaches the M5 straps through one via stack every 5.4 um, so two such cells on one rail between the
# same two strap pairs draw through one stack; the tree builder leaves them so where it puts a branch's buffers in
# neighbouring rows, and after the straps at the macro edges such pairs held B16's worst drop (0.59% on VDD at
# clkbuf_4_0_0_clk_regs and clkbuf_4_1_0_clk_regs, one rail at 15.9, 36.5 um; runs/bank-floorplan.rst, B20).
# Each large clock cell is centred on the supply pair of its span and given a rail span to itself, by pairs of
# rows (keeping its orientation) or whole strap pitches along its row, nearest first; the detailed placement that
# follows legalizes the cells around it.
source $::env(PROJECT_ROOT)/flow/vpf_bank.straps.tcl
set pair_centre $::vpf_pair_centre
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set site_left [[lindex [$block getRows] 0] getBBox]
set site_left [$site_left xMin]

# rows by their y, with their x extents, to keep a moved cell on a row
set ::vpf_row_spans [vpf_row_table $block]
proc vpf_on_row {x y width} {
    if {![dict exists $::vpf_row_spans $y]} { return 0 }
    foreach span [dict get $::vpf_row_spans $y] {
        if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} { return 1 }
    }
    return 0
}

set heavy {}
foreach inst [$block getInsts] {
    if {[vpf_heavy_clock_cell [[$inst getMaster] getName]]} {
        lappend heavy [list [$inst getName] $inst]
    }
}
# candidate moves, nearest first: whole strap pitches along the row, and pairs of rows (0.54 um)
set moves {}
foreach shift {0 1 -1 2 -2 3 -3} {
    foreach rows {0 2 -2 4 -4 6 -6} {
        lappend moves [list $shift $rows [expr {abs($shift) * 5.4 + abs($rows) * 0.27}]]
    }
}
set moves [lsort -real -index 2 $moves]
set taken [dict create]
set moved 0
set stuck 0
foreach entry [lsort -index 0 $heavy] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set placed 0
    set span [lindex [split [lindex [vpf_rail_keys $x $y $width $height] 0] ,] 1]
    foreach move $moves {
        lassign $move shift rows
        # centred on the supply pair of its span, on the site grid, an even number of rows up or down so that
        # it keeps its orientation
        set centre [expr {$::vpf_strap_phase + $pair_centre + ($span + $shift) * $::vpf_strap_pitch}]
        set nx [expr {$site_left + $site * round(($centre - $width / 2.0 - $site_left) / double($site))}]
        set ny [expr {$y + $rows * $height}]
        if {![vpf_on_row $nx $ny $width]} continue
        set keys [vpf_rail_keys $nx $ny $width $height]
        if {[dict exists $taken [lindex $keys 0]] || [dict exists $taken [lindex $keys 1]]} continue
        foreach key $keys { dict set taken $key 1 }
        $inst setLocation $nx $ny
        if {$shift != 0 || $rows != 0} { incr moved }
        set placed 1
        break
    }
    if {!$placed} {
        foreach key [vpf_rail_keys $x $y $width $height] { dict set taken $key 1 }
        incr stuck
    }
}
puts "vpf_bank rails: [llength $heavy] large clock cells, $moved moved to a span of their own, $stuck left sharing a rail span"
