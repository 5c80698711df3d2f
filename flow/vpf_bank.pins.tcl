# Pin plan for the R0 bank: the inner edge (west) faces the spine and the outer edge (east) faces the channel
# controller. The left column of the top mirrors the bank (MY), so this one plan serves both columns and the
# two banks of a row present each signal at the same height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# bus bits in index order, then single ports, by name pattern
proc vpf_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} { lappend found $name }
        }
        foreach name [lsort -dictionary $found] {
            if {$name ni $names} { lappend names $name }
        }
    }
    return $names
}

# pins spread evenly from y0 to y1 on M4 tracks, in the given order
proc vpf_place_column {names x y0 y1} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($y1 - $y0) / max($count, 1)}]
    set index 0
    foreach name $names {
        set y [expr {$y0 + ($index + 0.5) * $step}]
        set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
        incr index
    }
}

# inner edge, north to south: requests in, then returns with the clock at the middle of the edge, then reports
set edge_margin 2.0
set middle [expr {($die_bottom + $die_top) / 2}]
set upper [vpf_pins {cfg_* rst_n scan_en scan_in* dmd_* slot_* pf_*}]
set returns [vpf_pins {ret_valid ret_port ret_hit ret_pending* ret_tag* ret_rid* ret_entry* ret_stream* ret_index ret_data* ret_*}]
set half [expr {[llength $returns] / 2}]
set upper [concat $upper [lrange $returns 0 [expr {$half - 1}]]]
set lower [concat [lrange $returns $half end] [vpf_pins {evt_* scan_out*}]]
set outer [vpf_pins {ch_qlevel* ch_req_ready ch_req_valid ch_req_data* ch_fill_valid ch_fill_ready ch_fill_tag* ch_fill_data*}]

# a port that no group names yet goes with the reports, or with the channel if it is one
foreach name [vpf_pins *] {
    if {$name eq "clk" || $name in $upper || $name in $lower || $name in $outer} continue
    if {[string match ch_* $name]} {
        lappend outer $name
    } else {
        lappend lower $name
    }
}

vpf_place_column [lreverse $upper] $die_left [expr {$middle + 0.24}] [expr {$die_top - $edge_margin}]
place_pin -pin_name clk -layer M4 -location [list $die_left [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}]] \
    -pin_size {0.192 0.024} -force_to_die_boundary
vpf_place_column [lreverse $lower] $die_left [expr {$die_bottom + $edge_margin}] [expr {$middle - 0.24}]

# outer edge, north to south: channel requests, then the fill
vpf_place_column [lreverse $outer] $die_right [expr {$die_bottom + $edge_margin}] [expr {$die_top - $edge_margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 902 "vpf_bank pins left unplaced: [lrange $unplaced 0 9]"
}
puts "vpf_bank pins: [llength $upper] above and [llength $lower] below the clock on the inner edge, [llength $outer] on the outer edge"
