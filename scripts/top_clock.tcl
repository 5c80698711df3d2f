# Clock trunk of vpf_top, built before the tree. clk enters at the middle of the north edge and runs down the spine
# centre on M7 to a centre buffer, which splits into a north and a south half, and each half into the taps of its
# two rows, so every tap lies the same length of trunk from the port. A tap drives the clock pins of both banks of its
# row and the spine branch of the row's ungated registers. The row's clock gates take a branch of their own from
# the half, one buffer ahead of the tap, because the gate and its tree come after it. The tree builder then grows a
# tree below each branch and each gate. The SRAM clock pins join the register tree afterwards.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc vpf_microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc vpf_centre {box} {
    list [vpf_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [vpf_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer placed on the row at y, east of any macro that covers x
proc vpf_clock_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $dbu >= [$box xMin] - 2 * $dbu && $x * $dbu <= [$box xMax] + 2 * $dbu
            && $y * $dbu >= [$box yMin] - 2 * $dbu && $y * $dbu <= [$box yMax] + 2 * $dbu} {
            set x [expr {[$box xMax] / double($dbu) + 3.0}]
        }
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax] || $x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set column [expr {round(($x * $dbu - [$box xMin]) / double($site))}]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
        break
    }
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
        dict lappend bank_pins $row $iterm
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
if {[llength $rows] != 4} {
    utl::error FLW 920 "the clock trunk needs the clock pins of four rows of banks, found [llength $rows]"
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

# trunk: port to root, a repeater halfway, the centre, the two halves and the four taps
set centre_y [expr {([dict get $row_y 0] + [dict get $row_y 1] + [dict get $row_y 2] + [dict get $row_y 3]) / 4.0}]
set north_y [expr {([dict get $row_y 0] + [dict get $row_y 1]) / 2.0}]
set south_y [expr {([dict get $row_y 2] + [dict get $row_y 3]) / 2.0}]
set root_y [expr {$die_top - 6.0}]
set trunk [vpf_clock_net clock_trunk]
set repeated [vpf_clock_net clock_repeated]
set centre [vpf_clock_net clock_centre]
set north [vpf_clock_net clock_north]
set south [vpf_clock_net clock_south]
# The trunk's runs overlap in height: the way down to the centre (root to centre), the way from the centre to the
# halves, and each half's run to its taps. On one column they crowded each other off it: T13's global and detailed
# routes took the repeater-to-centre and centre-to-halves runs 50 to 60 um west on M6 and back, 91 and 101 ps of
# wire where the root-to-repeater run of the same length took 30 ps (runs/top-route.rst). Each kind of run gets its
# own column: the way down on the port's, the centre and the halves' buffers 6 um east of it (or east of a macro
# there), the taps and their branches 6 um west.
set centre_x [expr {$trunk_x + 6.0}]
set half_x [expr {$trunk_x - 6.0}]
vpf_clock_buffer clock_buffer_root $trunk_master $trunk_x $root_y $source $trunk
vpf_clock_buffer clock_buffer_repeater $trunk_master $trunk_x [expr {($root_y + $centre_y) / 2}] $trunk $repeated
set centre_inst [vpf_clock_buffer clock_buffer_centre $trunk_master $centre_x $centre_y $repeated $centre]
set centre_x [vpf_microns [lindex [$centre_inst getLocation] 0]]
vpf_clock_buffer clock_buffer_north $trunk_master $centre_x $north_y $centre $north
vpf_clock_buffer clock_buffer_south $trunk_master $centre_x $south_y $centre $south
set trunk_nets [list $trunk $repeated $centre $north $south]

# taps, each with the branch of its row's registers, and the row's clock gates on a branch from the half
set tree_nets {}
foreach row $rows {
    set y [dict get $row_y $row]
    set tap [vpf_clock_net clock_row$row]
    set half [expr {$row < 2 ? $north : $south}]
    vpf_clock_buffer clock_buffer_tap$row $trunk_master $half_x $y $half $tap
    lappend trunk_nets $tap
    foreach iterm [dict get $bank_pins $row] {
        $iterm disconnect
        $iterm connect $tap
    }

    set spine [vpf_clock_net clock_spine$row]
    vpf_clock_buffer clock_buffer_spine$row $trunk_master [expr {$half_x - 4.0}] $y $tap $spine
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
        set branch [vpf_clock_net clock_gates$row]
        vpf_clock_buffer clock_buffer_gates$row $trunk_master [expr {$half_x + 4.0}] $y $half $branch
        lappend tree_nets [$branch getName]
        foreach iterm $gates {
            $iterm disconnect
            $iterm connect $branch
            lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
        }
    }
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
puts [format "vpf_top clock: trunk at x %.2f um, taps at %s um, %d registers, %d clock gates, %d SRAM clock pins held back" \
    $trunk_x [lmap row $rows { format %.1f [dict get $row_y $row] }] [llength $register_pins] [llength $gate_pins] [llength $history_pins]]
