# Clock nets mended after the tree (sourced after the tree by vpf_bank.post_cts.tcl, on the tree's placement estimate
# with clock wires as M5, and by scripts/eco_route.tcl through ECO_CLOCK_TCL on a route's extracted parasitics; the
# caller sets ::vpf_split_slew, the load slew in ps above which a net is split, sources this file, which chooses
# the nets on the parasitics loaded, and calls vpf_eco_clock_apply, at its end, to make the changes)
# Sign-off counts the slew at the clock pins of flip-flops, gates and macros; B20's and B21's pins over the
# specification's 60 ps at TT stood at the end of leaf nets whose BUFx24 sat up to 60 um from some of its 9 to 14
# flip-flops, and nets that carry a long wire to tree buffer inputs (2.5 fF each) slow the leaf buffers' inputs
# (runs/bank-floorplan.rst, "B21's clock pins read again"). Nets over ::vpf_split_slew are mended in two steps.
# - vpf_eco_centre_leaves: the leaf buffer of each net of flip-flops (with the tree builder's dummy loads) moves to
#   the centre of its loads. Such a net is not split: a BUFx24 repeater's input weighs as much as four flip-flop
#   clock pins.
# - vpf_eco_clock_apply, for nets that drive tree buffers, clock gates or macro clock pins, deepest first: a driver
#   whose farthest load is more than a quarter span farther than from the centre of its loads moves to that centre;
#   the loads are cut into groups by halving along the longer side of their box until each group spans at most
#   ECO_CLOCK_SPAN_UM (half perimeter, 40 um by default), and at least into two; the group nearest the driver stays
#   on it when its centre lies within that span, and every other group of two loads or more is fed by a BUFx24
#   repeater at its centre, so that the long wire carries one input where it carried the group's. A repeater is one
#   stage more for its group, and each net is split once, so no chain of repeaters builds up; a moved driver's
#   input is one far load of the net above, so the caller reads the nets again and calls it again, up to three
#   times. B21 had moved every split net's driver to its nearest group and fed copies of the driver from the net
#   above, without reading the nets above again, and its worst tree net moved one level up
#   (clknet_3_3_0_clk_regs, 130.0 ps on the estimate). A net driven by the clock port, whose drive the constraints
#   take as a BUFx4, hands all its loads to a BUFx24 beside the port.
# New and moved cells take a free spot on a rail span of their own on a supply pair, as the tree stage places the
# large clock cells (vpf_bank.rails.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::vpf_eco_clock_slew $::vpf_split_slew
set ::vpf_eco_clock_span [expr {round(([info exists ::env(ECO_CLOCK_SPAN_UM)] ? $::env(ECO_CLOCK_SPAN_UM) : 40.0) * $dbu)}]
set ::vpf_eco_clock_buffer BUFx24_ASAP7_75t_SL

source $::env(PROJECT_ROOT)/flow/vpf_bank.straps.tcl
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set site_left [[[lindex [$block getRows] 0] getBBox] xMin]

set ::vpf_eco_rows [vpf_row_table $block]
set row_ys [lsort -integer [dict keys $::vpf_eco_rows]]

# a clock net's driver: an output pin, or the port that drives it
proc vpf_eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc vpf_eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
    }
    return $loads
}
proc vpf_eco_box {loads} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
# halves along the longer side at the median until each group spans at most the limit; at least two groups when
# forced
proc vpf_eco_groups {loads force} {
    lassign [vpf_eco_box $loads] x0 y0 x1 y1
    if {[llength $loads] < 2 || (!$force && ($x1 - $x0) + ($y1 - $y0) <= $::vpf_eco_clock_span)} {
        return [list $loads]
    }
    set index [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [vpf_eco_groups [lrange $sorted 0 [expr {$half - 1}]] 0] \
        [vpf_eco_groups [lrange $sorted $half end] 0]]
}
# groups nearest first from (x, y), each with the distance to its centre
proc vpf_eco_rank {groups x y} {
    return [lsort -integer -index 0 [lmap group $groups {
        lassign [vpf_eco_centre $group] cx cy
        list [expr {abs($cx - $x) + abs($cy - $y)}] $group
    }]]
}
proc vpf_eco_centre {loads} {
    lassign [vpf_eco_box $loads] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# a spot near (x, y) for a large clock cell: on a row, on the supply pair of a free rail span (its centre within 8
# sites of the pair's), outside the macros, within 40 rows and 3 strap pitches, then 120 rows and 8 pitches where a
# macro covers the spot; a spot that no other cell covers is taken before one 10 um nearer that needs the detailed
# placement to push cells aside, so that few cells move
proc vpf_eco_free {nx ny width} {
    if {![dict exists $::vpf_eco_occupied $ny]} { return 1 }
    foreach span [dict get $::vpf_eco_occupied $ny] {
        if {$nx < [lindex $span 1] && [lindex $span 0] < $nx + $width} { return 0 }
    }
    return 1
}
proc vpf_eco_occupy {inst} {
    lassign [$inst getLocation] x y
    dict lappend ::vpf_eco_occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}
proc vpf_eco_spots {master tx ty rows pitches} {
    set width [$master getWidth]
    set height [$master getHeight]
    set base_row [expr {int(round(($ty - [lindex $::vpf_eco_row_ys 0]) / double($height)))}]
    set base_span [expr {int(floor(($tx - $::vpf_strap_phase) / $::vpf_strap_pitch))}]
    set penalty $::vpf_eco_penalty
    set found {}
    for {set dr -$rows} {$dr <= $rows} {incr dr} {
        set r [expr {$base_row + $dr}]
        if {$r < 0 || $r >= [llength $::vpf_eco_row_ys]} continue
        set ny [lindex $::vpf_eco_row_ys $r]
        for {set ds -$pitches} {$ds <= $pitches} {incr ds} {
            set centre [expr {$::vpf_strap_phase + $::vpf_pair_centre + ($base_span + $ds) * $::vpf_strap_pitch}]
            set centred [expr {$::vpf_eco_site_left + $::vpf_eco_site * round(($centre - $width / 2.0 - $::vpf_eco_site_left) / double($::vpf_eco_site))}]
            # up to 8 sites (0.43 um) off the pair's centre, still within its span
            foreach off {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
                set nx [expr {$centred + $off * $::vpf_eco_site}]
                set orient ""
                foreach span [dict get $::vpf_eco_rows $ny] {
                    lassign $span sx0 sx1 o
                    if {$nx >= $sx0 && $nx + $width <= $sx1} { set orient $o }
                }
                if {$orient eq ""} continue
                set keys [vpf_rail_keys $nx $ny $width $height]
                if {[dict exists $::vpf_eco_taken [lindex $keys 0]] || [dict exists $::vpf_eco_taken [lindex $keys 1]]} continue
                set score [expr {abs($nx - $tx) + abs($ny - $ty) + ([vpf_eco_free $nx $ny $width] ? 0 : $penalty)}]
                lappend found [list $score $nx $ny $orient]
            }
        }
    }
    return $found
}
proc vpf_eco_place {inst tx ty} {
    set master [$inst getMaster]
    set found [vpf_eco_spots $master $tx $ty 40 3]
    if {![llength $found]} { set found [vpf_eco_spots $master $tx $ty 120 8] }
    if {![llength $found]} {
        utl::error FLW 941 "no free rail span near [expr {$tx / 1000.0}], [expr {$ty / 1000.0}] for [$inst getName]"
    }
    lassign [lindex [lsort -integer -index 0 $found] 0] score nx ny orient
    if {$score >= $::vpf_eco_penalty} { incr ::vpf_eco_pushed }
    $inst setOrient $orient
    $inst setLocation $nx $ny
    $inst setPlacementStatus PLACED
    foreach key [vpf_rail_keys $nx $ny [$master getWidth] [$master getHeight]] { dict set ::vpf_eco_taken $key 1 }
    vpf_eco_occupy $inst
}
set ::vpf_eco_row_ys $row_ys
# the distance in database units that a spot no other cell covers may lie farther than one that needs cells pushed
set ::vpf_eco_penalty [expr {10 * $dbu}]
set ::vpf_eco_site $site
set ::vpf_eco_site_left $site_left

# worst slew over a net's loads, in the library's time unit (ps)
proc vpf_eco_worst {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# clock nets: the tree's nets and the nets of the clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set port_driven 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $clock_ports} { set port_driven 1 }
    }
    if {$port_driven || [regexp {^(clknet_|delaynet_)} [$net getName]]} { lappend clock_nets [list $net $port_driven] }
}
# Only nets that drive tree buffers, clock gates or macro clock pins are split. A net of flip-flop clock pins (0.6 fF
# each, with the tree builder's dummy load cells) is left as it is: a BUFx24 repeater's input (2.5 fF) weighs as
# much as four of them, and on B21's placement, repeaters on such nets of a table entry raised their estimate from
# 46.8 to 74.5 ps (runs/bank-floorplan.rst, B22).
proc vpf_eco_drives_tree {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [vpf_heavy_clock_cell [$master getName]]} { return 1 }
    }
    return 0
}
# a clock net's depth: the stages between it and the clock port
proc vpf_eco_depth {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getBTermCount] > 0} { return $depth }
        set driver [vpf_eco_driver $net]
        if {$driver eq ""} { return $depth }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $depth }
        set net [$input getNet]
    }
    return $depth
}

# the nets over the limit: ::vpf_eco_over, those that drive the tree, and ::vpf_eco_leaves, those of flip-flops
proc vpf_eco_select {} {
    set ::vpf_eco_over {}
    set ::vpf_eco_leaves {}
    foreach entry $::vpf_eco_clock_nets {
        lassign $entry net port_driven
        set worst [vpf_eco_worst $net]
        if {$worst <= $::vpf_eco_clock_slew} continue
        if {$port_driven || [vpf_eco_drives_tree $net]} {
            lappend ::vpf_eco_over [list $net $port_driven $worst]
        } elseif {[vpf_eco_driver $net] ne ""} {
            lappend ::vpf_eco_leaves [list $net $worst]
        }
    }
    puts "eco clock: [llength $::vpf_eco_clock_nets] clock nets, [llength $::vpf_eco_over] driving the tree and\
        [llength $::vpf_eco_leaves] of flip-flops with a load slew over $::vpf_eco_clock_slew ps"
}
set ::vpf_eco_clock_nets $clock_nets
set ::vpf_eco_done [dict create]
set ::vpf_eco_serial 0
vpf_eco_select

# free spots: every placed cell but those about to move, and the rail spans of the large clock cells that stay
proc vpf_eco_spots_init {moving} {
    set ::vpf_eco_taken [dict create]
    set ::vpf_eco_occupied [dict create]
    set ::vpf_eco_pushed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [dict exists $moving [$inst getName]]} continue
        vpf_eco_occupy $inst
        if {![vpf_heavy_clock_cell [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        foreach key [vpf_rail_keys $x $y [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]] {
            dict set ::vpf_eco_taken $key 1
        }
    }
}

# Leaf drivers to the centre of their flip-flops, called after the tree before the split: the tree builder puts a
# leaf buffer at its cluster's centre, and where that falls on a macro, or the rail spans of the large clock cells
# (vpf_bank.rails.tcl) move it, it ends up to 20 um to one side; on B21's placement, with the tree built without
# obstruction avoidance, 46 such nets of flip-flops were over 45 ps on the estimate (runs/bank-floorplan.rst, B22).
# The leaf buffer's input is one load of the net above, which the split that follows reads again.
proc vpf_eco_centre_leaves {} {
    set moving [dict create]
    foreach entry $::vpf_eco_leaves {
        dict set moving [[[vpf_eco_driver [lindex $entry 0]] getInst] getName] 1
    }
    vpf_eco_spots_init $moving
    foreach entry $::vpf_eco_leaves {
        lassign $entry net worst
        set inst [[vpf_eco_driver $net] getInst]
        lassign [vpf_eco_centre [vpf_eco_loads $net]] cx cy
        set master [$inst getMaster]
        vpf_eco_place $inst [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        puts [format "eco clock: %s %.1f ps, driver moved to the centre of its loads" [$net getName] $worst]
    }
    puts "eco clock: [llength $::vpf_eco_leaves] leaf drivers moved; $::vpf_eco_pushed placed over other cells"
}

# The split itself, called by the ECO stage once its incremental global route has begun, so that the router
# sees the new and changed nets; the nets were chosen above, on the extracted parasitics, before the router's own
# estimates replace them.
proc vpf_eco_clock_apply {} {
    set block [ord::get_db_block]
    vpf_eco_spots_init [dict create]

    set buffer [[ord::get_db] findMaster $::vpf_eco_clock_buffer]
    set repeaters 0
    set split 0
    # deepest nets first, so that a net is split with its loads where the nets below it have put them
    set ordered [lsort -integer -decreasing -index 0 [lmap entry $::vpf_eco_over {
        list [vpf_eco_depth [lindex $entry 0]] $entry
    }]]
    foreach entry [lmap item $ordered { lindex $item 1 }] {
        lassign $entry net port_driven worst
        set name [$net getName]
        if {[dict exists $::vpf_eco_done $name]} continue
        dict set ::vpf_eco_done $name 1
        incr split
        if {$port_driven} {
            # the port's own drive is weak: a BUFx24 beside it takes over all of the net's loads, whose single input
            # is the one load the port drives
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] ok px py
            set root [odb::dbInst_create $block $buffer "eco_clkbuf_port_[incr ::vpf_eco_serial]"]
            set root_net [odb::dbNet_create $block "eco_clknet_port_$::vpf_eco_serial"]
            $root_net setSigType CLOCK
            foreach load [vpf_eco_loads $net] {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $root_net
            }
            [$root findITerm A] connect $net
            [$root findITerm Y] connect $root_net
            vpf_eco_place $root $px $py
            incr repeaters
            puts [format "eco clock: %s %.1f ps, loads moved to a buffer beside the port" $name $worst]
            continue
        }
        set driver [vpf_eco_driver $net]
        lassign [$driver getAvgXY] ok dx dy
        set groups [vpf_eco_groups [vpf_eco_loads $net] 1]
        set ranked [vpf_eco_rank $groups $dx $dy]
        # A driver that stands off the centre of its loads, so that its farthest load is more than a quarter span
        # farther than from the centre, moves to the centre; its input becomes one far load of the net above, which
        # the next pass reads again.
        set moved ""
        set loads [vpf_eco_loads $net]
        lassign [vpf_eco_centre $loads] cx cy
        set from_driver [tcl::mathfunc::max {*}[lmap load $loads { expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)} }]]
        set from_centre [tcl::mathfunc::max {*}[lmap load $loads { expr {abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy)} }]]
        if {$from_driver - $from_centre > $::vpf_eco_clock_span / 4} {
            set inst [$driver getInst]
            vpf_eco_place $inst [expr {$cx - [[$inst getMaster] getWidth] / 2}] [expr {$cy - [[$inst getMaster] getHeight] / 2}]
            lassign [$driver getAvgXY] ok dx dy
            set ranked [vpf_eco_rank $groups $dx $dy]
            set moved ", driver moved to the centre of its loads"
        }
        set fed 0
        foreach item $ranked {
            lassign $item distance group
            if {$item eq [lindex $ranked 0] && $distance <= $::vpf_eco_clock_span} continue
            # a repeater for one load would only add its own input and a stage
            if {[llength $group] < 2} continue
            lassign [vpf_eco_centre $group] gx gy
            set rep [odb::dbInst_create $block $buffer "eco_clkbuf_[incr ::vpf_eco_serial]"]
            set rep_net [odb::dbNet_create $block "eco_clknet_$::vpf_eco_serial"]
            $rep_net setSigType CLOCK
            [$rep findITerm A] connect $net
            [$rep findITerm Y] connect $rep_net
            vpf_eco_place $rep $gx $gy
            incr repeaters
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $rep_net
            }
            incr fed
        }
        puts [format "eco clock: %s %.1f ps, loads in %d groups, %d fed by a repeater%s" $name $worst [llength $groups] $fed $moved]
    }
    puts "eco clock: $split nets split, $repeaters repeaters; $::vpf_eco_pushed placed over other cells"
    return $split
}
