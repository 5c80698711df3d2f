# Pin plan of the top: load ports, descriptor and clock on the spine's north edge, APB, its clock and reset and
# scan on the south edge, and each channel on the outer edge of its bank, level with the bank's own pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# bus bits in index order, by name pattern
proc vpf_ports {patterns} {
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

# pins spread evenly from x0 to x1 along a north or south edge, every other one on M5 and on M7
proc vpf_place_row {names y x0 x1} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($x1 - $x0) / $count}]
    set index 0
    foreach name $names {
        set x [expr {$x0 + ($index + 0.5) * $step}]
        if {$index % 2} {
            set x [expr {0.016 + 0.064 * round(($x - 0.016) / 0.064)}]
            place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.256} -force_to_die_boundary
        } else {
            set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
            place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
        }
        incr index
    }
}

# the spine lies between the columns of banks
set spine_left $die_left
set spine_right $die_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpf_bank"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
    }
}
set margin 2.0
set middle [expr {($spine_left + $spine_right) / 2}]

# north edge, clock in the middle
set descriptor [vpf_ports {desc_valid desc_ready desc_data*}]
set half [expr {[llength $descriptor] / 2}]
set west [concat [vpf_ports {ld0_*}] [lrange $descriptor 0 [expr {$half - 1}]]]
set east [concat [lrange $descriptor $half end] [vpf_ports {rst_n ld1_*}]]
vpf_place_row $west $die_top [expr {$spine_left + $margin}] [expr {$middle - 0.25}]
place_pin -pin_name clk -layer M7 -location [list [expr {0.016 + 0.064 * round(($middle - 0.016) / 0.064)}] $die_top] \
    -pin_size {0.032 0.256} -force_to_die_boundary
vpf_place_row $east $die_top [expr {$middle + 0.25}] [expr {$spine_right - $margin}]

# south edge, pclk in the middle
set west [vpf_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot* presetn}]
set east [vpf_ports {apb_prdata* apb_pready apb_pslverr scan_en scan_in* scan_out*}]
vpf_place_row $west $die_bottom [expr {$spine_left + $margin}] [expr {$middle - 0.25}]
place_pin -pin_name pclk -layer M7 -location [list [expr {0.016 + 0.064 * round(($middle - 0.016) / 0.064)}] $die_bottom] \
    -pin_size {0.032 0.256} -force_to_die_boundary
vpf_place_row $east $die_bottom [expr {$middle + 0.25}] [expr {$spine_right - $margin}]

# channel N on the outer edge of bank N, each pin level with the bank's pin of the same name
set channels 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpf_bank"} continue
    regexp {(\d+)\D*$} [$inst getName] -> number
    set x [expr {[$inst getOrient] eq "MY" ? $die_left : $die_right}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match ch_* $pin]} continue
        set port ch${number}[string range $pin 2 end]
        if {[$block findBTerm $port] eq "NULL"} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
        incr channels
    }
}
puts "vpf_top pins: $channels channel pins on the outer edges"
