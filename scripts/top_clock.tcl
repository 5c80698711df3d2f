# Clock trunk of vpf_top, built before the tree. clk enters at the middle of the north edge and runs down the spine
# centre on M7 as a balanced tree of SLVT buffers: a root by the port, a north and a south repeater, a driver for each
# row at the balance height between the rows, a driver for each bank at the middle of its pair of rows and a tap
# beside each bank's clock pin, so that every bank pin lies the same length of wire and the same five buffers from
# the port. Each row's spine branch and clock gates take their clock from a small buffer beside the bank drivers, off
# the way to the banks. The tree builder then grows a tree below each branch and each gate. The SRAM clock pins join
# the register tree afterwards.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

proc vpf_microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc vpf_centre {box} {
    list [vpf_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [vpf_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers stand clear of the macros by 2 um. A buffer whose place falls on a macro moves east of it.
proc vpf_on_macro {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $dbu >= [$box xMin] - 2 * $dbu && $x * $dbu <= [$box xMax] + 2 * $dbu
            && $y * $dbu >= [$box yMin] - 2 * $dbu && $y * $dbu <= [$box yMax] + 2 * $dbu} {
            return [expr {[$box xMax] / double($dbu) + 3.0}]
        }
    }
    return ""
}

proc vpf_row_at {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] && $x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax]} {
            return $row
        }
    }
    return ""
}

# the height nearest y at which every x is on a row and clear of the macros
proc vpf_clear_y {xs y} {
    set block [ord::get_db_block]
    set height [vpf_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    for {set step 0} {$step < 400} {incr step} {
        set candidate [expr {$y + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $height}]
        set clear 1
        foreach x $xs {
            if {[vpf_on_macro $x $candidate] ne "" || [vpf_row_at $x $candidate] eq ""} { set clear 0 }
        }
        if {$clear} { return $candidate }
    }
    utl::error FLW 921 "no row clear of the macros within [expr {200 * $height}] um of y $y for the clock buffers at x $xs"
}

proc vpf_clock_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set east [vpf_on_macro $x $y]
    if {$east ne ""} { set x $east }
    set row [vpf_row_at $x $y]
    if {$row eq ""} {
        utl::error FLW 922 "no row at $x $y for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set column [expr {round(($x * $dbu - [$box xMin]) / double($site))}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set_dont_touch [get_cells $name]
    return $inst
}

proc vpf_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# the port, the banks' clock pins and the height of each row's pins
set port [$block findBTerm clk]
set source [$port getNet]
lassign [vpf_centre [$port getBBox]] trunk_x die_top
set row_y {}
set bank_pins {}
set history_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "vpf_bank"} {
        regexp {(\d+)$} [$inst getName] -> number
        set row [expr {$number / 2}]
        dict set bank_pins $number $iterm
        dict set row_y $row [lindex [vpf_centre [$iterm getBBox]] 1]
    } elseif {[$master isBlock]} {
        lappend history_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
set rows [lsort -integer [dict keys $row_y]]
if {[llength $rows] != 4 || [dict size $bank_pins] != 8} {
    utl::error FLW 920 "the clock trunk needs the clock pins of eight banks in four rows, found [dict size $bank_pins] in [llength $rows]"
}

# sinks go to the row whose bank pins are nearest in height
proc vpf_nearest_row {row_y y} {
    set best ""
    dict for {row height} $row_y {
        if {$best eq "" || abs($height - $y) < abs([dict get $row_y $best] - $y)} { set best $row }
    }
    return $best
}

# The SRAMs are hung on the register tree after it is built, so the tree builder gives them no macro tree of their
# own that would clock them well ahead of the registers.
set ::vpf_history_pins {}
foreach iterm $history_pins {
    lappend ::vpf_history_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}

# Every stage is a BUFx12f_ASAP7_75t_SL driving about 170 um of M7, near the length at which that buffer gives the
# least delay a micron there (about 0.3 ps/um at the slow corner). BUFx16f came out slower in trials and BUFx24's
# tables are slower still, since their own delay grows more than their drive gains. The kit's extraction rules hold one width a layer, so the trunk's
# wide wires are extracted with the resistance of a minimum-width wire (12.5 ohm/um on M7 in T18's routed trunk)
# and width buys no speed. T18's trunk of five LVT buffers, with its splits at the ends of long wires and taps that
# drove both bank pins of a row over M2 and M4, reached the bank pins in 315 to 333 ps routed (runs/top-route.rst,
# T19c).

# The rows split where the wire from the port is the same to every bank: each row's driver at the balance height
# between the four rows, each bank's driver at the middle of its pair of rows. The row drivers sit in the gap
# between the two stride history macros there, so that no run jogs around them.
set bank_height [expr {([dict get $row_y 0] + [dict get $row_y 1] + [dict get $row_y 2] + [dict get $row_y 3]) / 4.0}]
set pair_y [dict create 0 [expr {([dict get $row_y 0] + [dict get $row_y 1]) / 2.0}] \
    1 [expr {([dict get $row_y 2] + [dict get $row_y 3]) / 2.0}]]
set row_x [lmap offset {-2.25 -0.75 0.75 2.25} { expr {$trunk_x + $offset} }]
set split_y [vpf_clear_y $row_x $bank_height]
set root_y [expr {$die_top - 6.0}]

# Runs that overlap in height keep to columns 3 um apart: T13's shared one column, and its routes took two of them
# 50 to 60 um west on M6 and back (runs/top-route.rst). The way down to the row drivers runs 3 um east of the port,
# the rows' runs on the port's column, and each pair of bank drivers 3 um either side of the middle of its taps.
set trunk [vpf_clock_net clock_trunk]
vpf_clock_buffer clock_buffer_root $trunk_master $trunk_x $root_y $source $trunk
set repeat_y [expr {($root_y + $split_y) / 2.0}]
set halves {}
foreach name {north south} offset {-0.7 0.7} {
    set half [vpf_clock_net clock_$name]
    vpf_clock_buffer clock_buffer_$name $trunk_master [expr {$trunk_x + 3.0 + $offset}] $repeat_y $trunk $half
    lappend halves $half
}
set trunk_nets [list $trunk {*}$halves]

# row drivers, bank drivers and taps, and each row's branch of its ungated registers and of its clock gates
set tree_nets {}
set tap_x {}
foreach bank [lsort -integer [dict keys $bank_pins]] {
    lassign [vpf_centre [[dict get $bank_pins $bank] getBBox]] pin_x pin_y
    set x [expr {$pin_x < $trunk_x ? $pin_x + 2.0 : $pin_x - 3.0}]
    set east [vpf_on_macro $x $pin_y]
    dict set tap_x $bank [expr {$east eq "" ? $x : $east}]
}
foreach row $rows {
    set y [dict get $row_y $row]
    set pair [expr {$row / 2}]
    set lane_y [expr {[dict get $pair_y $pair] + ($row % 2) * 0.54}]
    set row_net [vpf_clock_net clock_row$row]
    vpf_clock_buffer clock_buffer_row$row $trunk_master [lindex $row_x $row] $split_y [lindex $halves $pair] $row_net
    lappend trunk_nets $row_net
    set middle [expr {([dict get $tap_x [expr {2 * $row}]] + [dict get $tap_x [expr {2 * $row + 1}]]) / 2.0}]
    foreach bank [list [expr {2 * $row}] [expr {2 * $row + 1}]] side {-3.0 3.0} {
        set lane [vpf_clock_net clock_bank$bank]
        vpf_clock_buffer clock_buffer_bank$bank $trunk_master [expr {$middle + $side}] $lane_y $row_net $lane
        set tap [vpf_clock_net clock_tap$bank]
        vpf_clock_buffer clock_buffer_tap$bank $trunk_master [dict get $tap_x $bank] $y $lane $tap
        set iterm [dict get $bank_pins $bank]
        $iterm disconnect
        $iterm connect $tap
        lappend trunk_nets $lane $tap
    }

    set branch [vpf_clock_net clock_branch$row]
    vpf_clock_buffer clock_buffer_branch$row $branch_master $trunk_x $lane_y $row_net $branch
    set spine [vpf_clock_net clock_spine$row]
    vpf_clock_buffer clock_buffer_spine$row $trunk_master [expr {$trunk_x - 6.0}] $y $branch $spine
    lappend tree_nets [$spine getName]
    foreach iterm $register_pins {
        if {[vpf_nearest_row $row_y [lindex [vpf_centre [$iterm getBBox]] 1]] != $row} continue
        $iterm disconnect
        $iterm connect $spine
    }

    set gates {}
    foreach iterm $gate_pins {
        if {[vpf_nearest_row $row_y [lindex [vpf_centre [$iterm getBBox]] 1]] == $row} { lappend gates $iterm }
    }
    if {[llength $gates]} {
        set gate_branch [vpf_clock_net clock_gates$row]
        vpf_clock_buffer clock_buffer_gates$row $trunk_master [expr {$trunk_x - 6.0}] [expr {$y + 2.16}] $branch $gate_branch
        lappend tree_nets [$gate_branch getName]
        foreach iterm $gates {
            $iterm disconnect
            $iterm connect $gate_branch
            lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
        }
    }
    set_dont_touch [get_nets [$branch getName]]
}

# Buffers made here reach the supplies only through the global connection rules, which ran at the floorplan.
# global_connect skips dont_touch instances, which these buffers are (T8 left their 32 supply pins floating):
# the mark is lifted for the connection only.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; lappend held $inst }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

# The trunk is routed on M7 at three times the minimum width and twice the spacing: the kit's rules M6.W.3 and M7.W.3
# bar a width that is an even multiple of the minimum, so double width, as the plan has it, broke them (T13's
# sign-off DRC: 50 markers of M6.W.3 and 8 of M7.W.3 on the trunk's wires). The global router keeps nets that reach no register on
# the clock layers set before global routing.
create_ndr -name clock_trunk -width {M6 *3 M7 *3} -spacing {M6 *2 M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}

# pclk has no trunk: its registers sit by its port at the south edge
set apb_clock [[$block findBTerm pclk] getNet]
lappend tree_nets [$apb_clock getName]

# The platform's clock wire estimate is 51 ohm/um, far above M5's 19.
set_wire_rc -clock -layer M5
# The tree builder's own settings follow the level's CTS_* variables, as at the bank: without them it took its
# default clusters and LVT buffers, and single stages drove leaf nets whose wire delay does not scale with the corner.
# -repair_clock_nets stays off: it would buffer the trunk's nets, which are dont_touch (RSZ-3006 on clock_centre).
set cts_args [list -sink_clustering_enable -clk_nets [join $tree_nets " "]]
foreach {variable option} {CTS_BUF_LIST -buf_list CTS_CLUSTER_SIZE -sink_clustering_size
    CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter CTS_BUF_DISTANCE -distance_between_buffers} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend cts_args $option $::env($variable) }
}
set ::env(CTS_ARGS) $cts_args
puts [format "vpf_top clock: trunk at x %.2f um, rows split at y %.2f um, bank pins at y %s um, %d registers, %d clock gates, %d SRAM clock pins held back" \
    $trunk_x $split_y [lmap row $rows { format %.1f [dict get $row_y $row] }] [llength $register_pins] [llength $gate_pins] \
    [llength $history_pins]]
