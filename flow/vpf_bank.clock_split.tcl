# Clock nets split by their loads (sourced after the tree by vpf_bank.post_cts.tcl, on the tree's placement estimate
# with clock wires as M5, and by scripts/eco_route.tcl through ECO_CLOCK_TCL on a route's extracted parasitics; the
# caller sets ::vpf_split_slew, the load slew in ps above which a net is split, sources this file, which chooses
# the nets on the parasitics loaded, and calls vpf_eco_clock_apply, at its end, to make the changes)
# The tree builder's last H-tree level drives the leaf buffers of a quarter of the bank from one branch point; where
# the macros pull the leaf clusters away from that point, one BUFx24 drives 60 to 115 um of wire to 6 to 14 BUFx24
# inputs (2.5 fF each), and the wire's resistance held B20's worst clock slew at 178.2 ps at TT against the
# specification's 60 ps (clknet_4_5__leaf_clk_regs, 105 um from its driver to its farthest load). The table
# entries' gated nets run as far to flip-flop clock pins of 0.6 fF and stay near 10 ps, so it is the load at the
# end of the long wire that counts.
# For each clock net that drives more than flip-flops and whose worst load slew is over ::vpf_split_slew, the loads are cut into groups by halving
# along the longer side of their box until each group spans at most ECO_CLOCK_SPAN_UM (half perimeter, 40 um by
# default), and at least into two. The driver moves to the centre of the group nearest to it; each other group gets
# a copy of the driver, same cell, fed from the driver's own input net, so that every load keeps the number of
# stages it had. A net driven by the clock port gets a BUFx24 beside the port first, which then is split like the
# others. Moved and new cells take a rail span of their own on a supply pair, as the tree stage places them
# (vpf_bank.rails.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::vpf_eco_clock_slew $::vpf_split_slew
set ::vpf_eco_clock_span [expr {round(([info exists ::env(ECO_CLOCK_SPAN_UM)] ? $::env(ECO_CLOCK_SPAN_UM) : 40.0) * $dbu)}]
set ::vpf_eco_clock_buffer BUFx24_ASAP7_75t_SL

source $::env(PROJECT_ROOT)/flow/vpf_bank.straps.tcl
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set site_left [[[lindex [$block getRows] 0] getBBox] xMin]

# rows by their y: x extents and orientation
set ::vpf_eco_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::vpf_eco_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys [lsort -integer [dict keys $::vpf_eco_rows]]

# rail spans held by the large clock cells
proc vpf_eco_heavy {master} {
    return [regexp {^(BUFx24|BUFx16f|BUFx12f|ICGx|CKINVDC)} $master]
}
proc vpf_eco_keys {x y width height} {
    set span [expr {int(floor(($x + $width / 2.0 - $::vpf_strap_phase) / $::vpf_strap_pitch))}]
    return [list "$y,$span" "[expr {$y + $height}],$span"]
}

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
proc vpf_eco_centre {loads} {
    lassign [vpf_eco_box $loads] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# a spot near (x, y) for a large clock cell: on a row, on the supply pair of a free rail span (its centre within 8
# sites of the pair's), outside the macros, within 40 rows and 3 strap pitches; a spot that no other cell covers is taken before one 10 um nearer that
# needs the detailed placement to push cells aside, so that few cells move and few routes are done again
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
proc vpf_eco_place {inst tx ty} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set base_row [expr {int(round(($ty - [lindex $::vpf_eco_row_ys 0]) / double($height)))}]
    set base_span [expr {int(floor(($tx - $::vpf_strap_phase) / $::vpf_strap_pitch))}]
    set penalty [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set found {}
    for {set dr -40} {$dr <= 40} {incr dr} {
        set r [expr {$base_row + $dr}]
        if {$r < 0 || $r >= [llength $::vpf_eco_row_ys]} continue
        set ny [lindex $::vpf_eco_row_ys $r]
        for {set ds -3} {$ds <= 3} {incr ds} {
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
                set keys [vpf_eco_keys $nx $ny $width $height]
                if {[dict exists $::vpf_eco_taken [lindex $keys 0]] || [dict exists $::vpf_eco_taken [lindex $keys 1]]} continue
                set score [expr {abs($nx - $tx) + abs($ny - $ty) + ([vpf_eco_free $nx $ny $width] ? 0 : $penalty)}]
                lappend found [list $score $nx $ny $orient]
            }
        }
    }
    if {![llength $found]} {
        utl::error FLW 941 "no free rail span near [expr {$tx / 1000.0}], [expr {$ty / 1000.0}] for [$inst getName]"
    }
    lassign [lindex [lsort -integer -index 0 $found] 0] score nx ny orient
    if {$score >= $penalty} { incr ::vpf_eco_pushed }
    $inst setOrient $orient
    $inst setLocation $nx $ny
    $inst setPlacementStatus PLACED
    foreach key [vpf_eco_keys $nx $ny $width $height] { dict set ::vpf_eco_taken $key 1 }
    vpf_eco_occupy $inst
}
set ::vpf_eco_row_ys $row_ys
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
# A net whose loads are all flip-flop clock pins is left as it is: on B20 the placement estimate put 98 such nets
# (the table entries' gated leaves) at 40 to 76 ps where the route's extraction read in sign-off gave 10 to 15 ps,
# and no such net came within 8 ps of the 60 ps limit there; every net over it drove tree buffers or came from
# the port.
proc vpf_eco_registers_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL" || [$inst findITerm CLK] eq "NULL"} {
            return 0
        }
    }
    return 1
}
set over {}
foreach entry $clock_nets {
    lassign $entry net port_driven
    if {!$port_driven && [vpf_eco_registers_only $net]} continue
    set worst [vpf_eco_worst $net]
    if {$worst > $::vpf_eco_clock_slew} { lappend over [list $net $port_driven $worst] }
}
set ::vpf_eco_over $over
puts "eco clock: [llength $clock_nets] clock nets, [llength $over] with a load slew over $::vpf_eco_clock_slew ps"

# The split itself, called by the ECO stage once its incremental global route has begun, so that the router
# sees the new and changed nets; the nets were chosen above, on the extracted parasitics, before the router's own
# estimates replace them.
proc vpf_eco_clock_apply {} {
    set block [ord::get_db_block]
    set over $::vpf_eco_over
    # rail spans held now by the large clock cells that stay
    set moving [dict create]
    foreach entry $over {
        set driver [vpf_eco_driver [lindex $entry 0]]
        if {$driver ne ""} { dict set moving [[$driver getInst] getName] 1 }
    }
    set ::vpf_eco_taken [dict create]
    set ::vpf_eco_occupied [dict create]
    set ::vpf_eco_pushed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $moving [$inst getName]] || ![$inst isPlaced]} continue
        vpf_eco_occupy $inst
    }
    foreach inst [$block getInsts] {
        if {![vpf_eco_heavy [[$inst getMaster] getName]] || [dict exists $moving [$inst getName]]} continue
        lassign [$inst getLocation] x y
        foreach key [vpf_eco_keys $x $y [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]] {
            dict set ::vpf_eco_taken $key 1
        }
    }

    set db [ord::get_db]
    set buffer [$db findMaster $::vpf_eco_clock_buffer]
    set copies 0
    set serial 0
    foreach entry $over {
        lassign $entry net port_driven worst
        set name [$net getName]
        if {$port_driven} {
            # a buffer beside the port takes over the net's loads
            set bterm [lindex [$net getBTerms] 0]
            lassign [$bterm getFirstPinLocation] ok px py
            set root [odb::dbInst_create $block $buffer "eco_clkbuf_port_[incr serial]"]
            set root_net [odb::dbNet_create $block "eco_clknet_port_$serial"]
            $root_net setSigType CLOCK
            foreach load [vpf_eco_loads $net] {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $root_net
            }
            [$root findITerm A] connect $net
            [$root findITerm Y] connect $root_net
            vpf_eco_place $root $px $py
            set net $root_net
        }
        set driver [vpf_eco_driver $net]
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input $iterm }
        }
        if {[llength $input] != 1} {
            utl::error FLW 942 "clock driver [$inst getName] has [llength $input] connected inputs"
        }
        set input_net [[lindex $input 0] getNet]
        set input_pin [[[lindex $input 0] getMTerm] getName]
        set output_pin [[$driver getMTerm] getName]
        set groups [vpf_eco_groups [vpf_eco_loads $net] 1]
        lassign [$inst getLocation] dx dy
        set ranked [lsort -integer -index 0 [lmap group $groups {
            lassign [vpf_eco_centre $group] cx cy
            list [expr {abs($cx - $dx) + abs($cy - $dy)}] $group
        }]]
        set own [lindex $ranked 0 1]
        lassign [vpf_eco_centre $own] cx cy
        vpf_eco_place $inst $cx $cy
        foreach item [lrange $ranked 1 end] {
            set group [lindex $item 1]
            set copy [odb::dbInst_create $block [$inst getMaster] "eco_clkbuf_[incr serial]"]
            set copy_net [odb::dbNet_create $block "eco_clknet_$serial"]
            $copy_net setSigType CLOCK
            [$copy findITerm $input_pin] connect $input_net
            [$copy findITerm $output_pin] connect $copy_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            lassign [vpf_eco_centre $group] gx gy
            vpf_eco_place $copy $gx $gy
            incr copies
        }
        puts [format "eco clock: %s %.1f ps, loads in %d groups" $name $worst [llength $groups]]
    }
    puts "eco clock: [llength $over] nets split, $copies driver copies, $serial new cells and nets; $::vpf_eco_pushed placed over other cells"
}
