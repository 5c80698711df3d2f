# The bank's regular M5 supply straps, in um from the core's west edge: one VSS and one VDD strap 0.12 um wide,
# 0.072 um apart, every 5.4 um, so that VSS lies at 0.24 to 0.36 um and VDD at 0.432 to 0.552 um (pdngen draws a
# strap 0.06 um west of its offset). The grid (vpf_bank.pdn.tcl), the tree stage (vpf_bank.rails.tcl) and the clock
# split (vpf_bank.clock_split.tcl) read them from here, with the rail spans, large clock cells and rows below.
set ::vpf_strap_pitch_um 5.4
set ::vpf_strap_width_um 0.12
set ::vpf_strap_spacing_um 0.072
set ::vpf_strap_offset_um 0.3
set ::vpf_vss_edge_um [expr {$::vpf_strap_offset_um - $::vpf_strap_width_um / 2.0}]
set ::vpf_vdd_edge_um [expr {$::vpf_vss_edge_um + $::vpf_strap_width_um + $::vpf_strap_spacing_um}]
set ::vpf_pair_width_um [expr {2 * $::vpf_strap_width_um + $::vpf_strap_spacing_um}]

# the same in database units on the open block: pitch, the first pair's west edge, and the pair's centre from it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::vpf_strap_pitch [expr {round($::vpf_strap_pitch_um * $dbu)}]
set ::vpf_strap_phase [expr {[[$block getCoreArea] xMin] + round($::vpf_vss_edge_um * $dbu)}]
set ::vpf_pair_centre [expr {round($::vpf_pair_width_um / 2.0 * $dbu)}]

# A cell's rail span: the rails of its row's bottom and top edges between the two strap pairs around its centre
# (a rail reaches the straps through one via stack a pair), so that two large clock cells with a key in common draw
# through the same stack.
proc vpf_rail_keys {x y width height} {
    set span [expr {int(floor(($x + $width / 2.0 - $::vpf_strap_phase) / $::vpf_strap_pitch))}]
    return [list "$y,$span" "[expr {$y + $height}],$span"]
}

# the large clock cells that take a rail span each: tree buffers, clock gates and clock inverters
proc vpf_heavy_clock_cell {master_name} {
    return [regexp {^(BUFx24|BUFx16f|BUFx12f|ICGx|CKINVDC)} $master_name]
}

# rows by their y: each row's x extent and orientation
proc vpf_row_table {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}
