# Holds a placed bank and the flow's settings to the floorplan targets: utilization, macro keep-outs and
# orientation, pin sides, routing layers and scan chains. Prints each fault and
# exits 1 on any. CHECK_CASE names a Tcl file that alters the design first, for the check's own test cases.
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# utilization: cells and macros over the core, within the tolerance of the target
set tolerance 6.0
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
if {abs($utilization - $::env(CORE_UTILIZATION_TARGET)) > $tolerance} {
    lappend faults [format "utilization %.1f%% is outside %s%% +- %.0f" $utilization $::env(CORE_UTILIZATION_TARGET) $tolerance]
}

# macro keep-outs: no row within the halo of a macro, and once the cells are legal (detailed placement onwards)
# no cell either
set legal [regexp {^(3_5|3_place|[4-6]_)} [file tail $::env(CHECK_ODB)]]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x + 1}]
    set y0 [expr {[$box yMin] - $halo_y + 1}]
    set x1 [expr {[$box xMax] + $halo_x - 1}]
    set y1 [expr {[$box yMax] + $halo_y - 1}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            lappend faults "row [$row getName] enters the keep-out of [$macro getName]"
            break
        }
    }
    foreach inst [expr {$legal ? [$block getInsts] : {}}] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
        if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            lappend faults "cell [$inst getName] lies in the keep-out of [$macro getName]"
            break
        }
    }
}

# macro orientation: data macros in two columns, the inner (west) one MY and the outer one R0, each with its
# pin edge towards the channel between them; the tag macro MY with its pins towards the inner column
set data {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram7_64x256"} { lappend data $macro }
}
set data [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $data]
if {[llength $data] != 4} {
    lappend faults "[llength $data] data macros, not four"
} else {
    set channel_left [[[lindex $data 1] getBBox] xMax]
    set channel_right [[[lindex $data 2] getBBox] xMin]
    if {$channel_right <= $channel_left} {
        lappend faults "the data macros do not stand in two columns"
    }
    foreach macro $data column {inner inner outer outer} orient {MY MY R0 R0} {
        if {[$macro getOrient] ne $orient} {
            lappend faults "$column column macro [$macro getName] is [$macro getOrient], not $orient"
        }
        set pin [[$macro findITerm clk] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set box [$macro getBBox]
        set edge [expr {$column eq "inner" ? [$box xMax] : [$box xMin]}]
        if {abs($pin_x - $edge) > $dbu} {
            lappend faults "$column column macro [$macro getName] has its pins away from the channel"
        }
    }
}
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} continue
    if {[$macro getOrient] ne "MY"} {
        lappend faults "tag macro [$macro getName] is [$macro getOrient], not MY"
    }
    if {[llength $data] == 4 && [[$macro getBBox] xMax] > [[[lindex $data 0] getBBox] xMin]} {
        lappend faults "tag macro [$macro getName] is not between the inner column and the inner edge"
    }
}

# pin sides: spine groups on the inner (west) edge with the clock at its middle, the channel on the outer edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set side [expr {[string match ch_* $name] ? "outer" : "inner"}]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set edge [expr {$side eq "inner" ? [$die xMin] : [$die xMax]}]
        if {[$box xMin] != $edge && [$box xMax] != $edge} {
            lappend faults "pin $name is not on the $side edge"
        }
        if {$name eq "clk" && abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2) > [$die dy] / 100} {
            lappend faults "clk is not at the middle of the inner edge"
        }
    }
}

# routing layers: the flow's top layer and every pin and supply shape at or below the limit's
set limits [open $::env(PROJECT_ROOT)/signoff/$::env(DESIGN_NAME).limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    lappend faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend faults "supply [$net getName] has straps on [$layer getName], above $top_layer"
                break
            }
        }
    }
}

# scan chains: SCAN_CHAINS of them, each from its scan input port through scan flip-flops to its own scan output
# port, every scan flip-flop on exactly one chain, and lengths within one flip-flop of each other. A chain is
# traced through the buffers and inverters that repair puts on its nets.
proc chain_step {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::env(SCAN_OUT_PORTS)} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$iterm getMTerm] getName]
            if {$name eq "SI"} {
                lappend found [list flop $inst]
                continue
            }
            set outputs {}
            set inputs 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { lappend outputs $other }
                if {[$other isInputSignal]} { incr inputs }
            }
            if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { lappend scan_flops $inst }
}
set chains $::env(SCAN_CHAINS)
if {![llength $scan_flops]} {
    lappend faults "no scan flip-flops, $chains chains expected"
} else {
    set on_chain [dict create]
    set lengths {}
    foreach in_name $::env(SCAN_IN_PORTS) out_name $::env(SCAN_OUT_PORTS) {
        set port [$block findBTerm $in_name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend faults "scan input $in_name is missing or unconnected"
            continue
        }
        set net [$port getNet]
        set length 0
        while 1 {
            set next [chain_step $net]
            if {[llength $next] != 1} {
                lappend faults "chain from $in_name forks or stops after $length flip-flops ([llength $next] scan loads)"
                break
            }
            lassign [lindex $next 0] kind next
            if {$kind eq "port"} {
                if {[$next getName] ne $out_name} {
                    lappend faults "chain from $in_name ends at [$next getName], not $out_name"
                }
                break
            }
            if {[dict exists $on_chain $next]} {
                lappend faults "chain from $in_name meets [$next getName] a second time"
                break
            }
            dict set on_chain $next 1
            incr length
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend faults "chain from $in_name stops at [$next getName], whose output is open"
                break
            }
        }
        lappend lengths $length
    }
    if {[llength $lengths] != $chains} {
        lappend faults "[llength $lengths] scan chains, not $chains"
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend faults "scan chains are not balanced: $lengths flip-flops"
    }
    set loose [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$loose} {
        lappend faults "$loose of [llength $scan_flops] scan flip-flops are on no chain"
    }
    puts "scan chains: $lengths flip-flops"
}

foreach fault $faults {
    puts "CHECK FAIL: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts [format "CHECK PASS: %s floorplan, utilization %.1f%%, %d macros" $::env(DESIGN_NAME) $utilization [llength $macros]]
