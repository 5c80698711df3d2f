# Chain i runs from SCAN_IN_PORTS(i) to SCAN_OUT_PORTS(i) through flip-flops of clock port SCAN_CLOCKS(i) alone.
# SDFH has only QN, so a chain inverts at every flip-flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chains $::env(SCAN_CHAINS)
set in_ports $::env(SCAN_IN_PORTS)
set out_ports $::env(SCAN_OUT_PORTS)
set clocks $::env(SCAN_CLOCKS)
if {[llength $in_ports] != $chains || [llength $out_ports] != $chains || [llength $clocks] != $chains} {
    utl::error FLW 930 "SCAN_IN_PORTS, SCAN_OUT_PORTS and SCAN_CLOCKS must name $chains chains"
}
# The first stage of a synchronizer (SCAN_NOT_LAST) never ends a chain, where the scan output would load it
# beside its second stage.
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]

# The footprint places every pin, so the flow skips its placement without pins. The cells are placed here
# against the pins, so that the chains follow where the flip-flops will lie.
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { set placed 0; break }
}
if {!$placed} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# clock port of a clock net, back through buffers, inverters and clock gates
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        set clock_input [$driver findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# scan flip-flops by clock, with their locations
set flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
}
set chains_of [dict create]
for {set index 0} {$index < $chains} {incr index} {
    dict lappend chains_of [lindex $clocks $index] $index
}
foreach clock [dict keys $flops] {
    if {![dict exists $chains_of $clock]} {
        utl::error FLW 931 "[llength [dict get $flops $clock]] scan flip-flops of clock '$clock' have no chain"
    }
}

proc scan_may_end {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

# order: with SCAN_ORDER = bands (the default), bands of equal count from south to north, each walked in an even
# number of strips about 2.7 um tall, so that every chain starts and ends on the west (inner) side; with columns,
# columns of equal count from west to east, each walked north up its west half and south down its east half, so
# that every chain starts and ends at the south edge
set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "bands"}]
if {$scan_order ni {bands columns}} {
    utl::error FLW 935 "SCAN_ORDER must be bands or columns, not $scan_order"
}
set sort_index [expr {$scan_order eq "columns" ? 0 : 1}]
set strip_height [expr {2.7 * $dbu}]
set order [dict create]
dict for {clock indices} $chains_of {
    set members [expr {[dict exists $flops $clock] ? [lsort -integer -index $sort_index [dict get $flops $clock]] : {}}]
    set count [llength $indices]
    set start 0
    set band 0
    foreach index $indices {
        set size [expr {[llength $members] / $count + ($band < [llength $members] % $count)}]
        set group [lrange $members $start [expr {$start + $size - 1}]]
        incr start $size
        incr band
        if {![llength $group]} {
            utl::error FLW 932 "chain $index of clock '$clock' has no flip-flops"
        }
        set chain {}
        if {$scan_order eq "columns"} {
            set half [expr {[llength $group] / 2}]
            foreach flop [lsort -integer -index 1 [lrange $group 0 $half-1]] { lappend chain [lindex $flop 2] }
            foreach flop [lsort -integer -decreasing -index 1 [lrange $group $half end]] { lappend chain [lindex $flop 2] }
        } else {
            set bottom [lindex $group 0 1]
            set height [expr {[lindex $group end 1] - $bottom + 1}]
            set strips [expr {max(2, 2 * round($height / (2 * $strip_height)))}]
            for {set strip 0} {$strip < $strips} {incr strip} {
                set row {}
                foreach flop $group {
                    if {min($strips - 1, ([lindex $flop 1] - $bottom) * $strips / $height) == $strip} { lappend row $flop }
                }
                set row [lsort -integer -index 0 $row]
                if {$strip % 2} { set row [lreverse $row] }
                foreach flop $row { lappend chain [lindex $flop 2] }
            }
        }
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && ![scan_may_end [[lindex $chain $last] getName] $not_last]} {
            incr last -1
        }
        if {$last < [llength $chain] - 1} {
            set chain [concat [lrange $chain 0 $last-1] [lrange $chain $last+1 end] [list [lindex $chain $last]]]
        }
        dict set order $index $chain
    }
}

# A port's constant driver gives way to the chain, and cells left driving nothing go with it.
proc scan_remove_dangling {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $inputs] {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0 && [$net getBTermCount] == 0} {
            foreach driver $drivers { scan_remove_dangling $driver }
        }
    }
}

proc scan_drive_port {port net} {
    set constant [$port getNet]
    if {$constant ne "NULL"} {
        $port disconnect
        set drivers {}
        foreach iterm [$constant getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {[$constant getITermCount] == [llength $drivers]} {
            foreach driver $drivers { scan_remove_dangling $driver }
        }
    }
    $port connect $net
}

# stitch
dict for {index chain} $order {
    set in_port [$block findBTerm [lindex $in_ports $index]]
    set out_port [$block findBTerm [lindex $out_ports $index]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 933 "no port [lindex $in_ports $index] or [lindex $out_ports $index]"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $net
    }
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $net
        }
    }
    scan_drive_port $out_port $net
    puts "scan chain $index: [$in_port getName], [llength $chain] flip-flops of [lindex $clocks $index], [$out_port getName]"
}

# scan outputs of hardened blocks straight to ports of their own (SCAN_PASS_THROUGH: INSTANCE/PIN PORT pairs)
if {[info exists ::env(SCAN_PASS_THROUGH)]} {
    foreach {pin port_name} $::env(SCAN_PASS_THROUGH) {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 $split-1]]
        set port [$block findBTerm $port_name]
        if {$inst eq "NULL" || $port eq "NULL" || [$inst findITerm [string range $pin $split+1 end]] eq "NULL"} {
            utl::error FLW 934 "no pin $pin or port $port_name"
        }
        set output [$inst findITerm [string range $pin $split+1 end]]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${port_name}_block]
            $output connect $net
        }
        scan_drive_port $port $net
    }
    puts "scan: [expr {[llength $::env(SCAN_PASS_THROUGH)] / 2}] block scan outputs passed to ports"
}
