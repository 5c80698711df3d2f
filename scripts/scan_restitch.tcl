set block [ord::get_db_block]

# scan loads of a net, through buffers and inverters: flip-flops at SI and scan output ports
proc restitch_loads {net} {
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
            if {[[$iterm getMTerm] getName] eq "SI"} {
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

# flip-flops of a chain in shift order, checked to end at its own scan output
proc restitch_trace {in_name out_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_name] getNet]
    set chain {}
    while 1 {
        set loads [restitch_loads $net]
        if {[llength $loads] != 1} {
            utl::error FLW 950 "chain from $in_name forks or stops after [llength $chain] flip-flops"
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {[$load getName] ne $out_name} {
                utl::error FLW 951 "chain from $in_name ends at [$load getName], not $out_name"
            }
            return $chain
        }
        if {$load in $chain} {
            utl::error FLW 952 "chain from $in_name meets [$load getName] twice"
        }
        lappend chain $load
        set net [[$load findITerm QN] getNet]
    }
}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc restitch_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc restitch_wire {chain} {
    set length 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        incr length [restitch_distance [$from getLocation] [$to getLocation]]
    }
    return $length
}

proc restitch_hops {chain} {
    set hops 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr hops }
    }
    return $hops
}

set dbu [$block getDbUnitsPerMicron]
set chains {}
foreach in_name $::env(SCAN_IN_PORTS) out_name $::env(SCAN_OUT_PORTS) {
    set chain [restitch_trace $in_name $out_name]

    # Repair has isolated some QN pins behind fanout buffers, and a scan input on such a pin would slow its
    # functional paths. Each flip-flop keeps its own scan tap, the net that fed its old successor, and only
    # buffers may stand between a tap and its QN, so that the chain keeps its inversions.
    set tap [dict create]
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        set net [[$to findITerm SI] getNet]
        dict set tap $from $net
        while {$net ne [[$from findITerm QN] getNet]} {
            set driver [restitch_driver $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                utl::error FLW 953 "[$to getName]/SI reaches the QN of [$from getName] through more than buffers"
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    set first [lindex $chain 0]
    set last [lindex $chain end]

    # Flip-flops of one leaf clock net follow each other, so that only the hops between leaves see the tree's
    # skew and can need hold buffers. The first and last flip-flops stay, and with them the port buffers.
    set leaves [dict create]
    foreach flop $chain {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set start_leaf [[$first findITerm CLK] getNet]
    set end_leaf [[$last findITerm CLK] getNet]
    set groups [dict create]
    dict for {leaf flops} $leaves {
        if {$leaf eq $start_leaf && $leaf eq $end_leaf} {
            # one leaf holds both ends: its last flip-flop ends the chain on its own
            dict set groups start [lsearch -all -inline -not -exact $flops $last]
            dict set groups end [list $last]
        } elseif {$leaf eq $start_leaf} {
            dict set groups start $flops
        } elseif {$leaf eq $end_leaf} {
            dict set groups end $flops
        } else {
            dict set groups $leaf $flops
        }
    }

    # leaf centres
    set centre [dict create]
    dict for {group flops} $groups {
        set x 0
        set y 0
        foreach flop $flops {
            lassign [$flop getLocation] fx fy
            incr x $fx
            incr y $fy
        }
        dict set centre $group [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
    }

    # leaf path: nearest neighbour from the start leaf, then two-opt with both ends held
    set path [list start]
    set open [lsearch -all -inline -not -regexp [dict keys $groups] {^(start|end)$}]
    while {[llength $open]} {
        set here [dict get $centre [lindex $path end]]
        set best ""
        foreach group $open {
            set distance [restitch_distance $here [dict get $centre $group]]
            if {$best eq "" || $distance < $best_distance} {
                set best $group
                set best_distance $distance
            }
        }
        lappend path $best
        set open [lsearch -all -inline -not -exact $open $best]
    }
    lappend path end
    set points [lmap group $path { dict get $centre $group }]
    set improved 1
    while {$improved} {
        set improved 0
        set count [llength $path]
        for {set i 1} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set a [lindex $points [expr {$i - 1}]]
                set b [lindex $points $i]
                set c [lindex $points $j]
                set d [lindex $points [expr {$j + 1}]]
                set gain [expr {[restitch_distance $a $b] + [restitch_distance $c $d] \
                    - [restitch_distance $a $c] - [restitch_distance $b $d]}]
                if {$gain > 0} {
                    set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j]] [lrange $path $j+1 end]]
                    set points [concat [lrange $points 0 $i-1] [lreverse [lrange $points $i $j]] [lrange $points $j+1 end]]
                    set improved 1
                }
            }
        }
    }

    # flip-flops within a leaf by nearest neighbour from where the chain enters it
    set order [list $first]
    set here [$first getLocation]
    foreach group $path {
        set open [dict get $groups $group]
        set open [lsearch -all -inline -not -exact $open $first]
        set open [lsearch -all -inline -not -exact $open $last]
        while {[llength $open]} {
            set best ""
            foreach flop $open {
                set distance [restitch_distance $here [$flop getLocation]]
                if {$best eq "" || $distance < $best_distance} {
                    set best $flop
                    set best_distance $distance
                }
            }
            lappend order $best
            set here [$best getLocation]
            set open [lsearch -all -inline -not -exact $open $best]
        }
    }
    lappend order $last
    if {[llength $order] != [llength $chain] || [lsort $order] ne [lsort $chain]} {
        utl::error FLW 954 "chain from $in_name: re-ordered [llength $order] flip-flops, not [llength $chain]"
    }

    # stitch, port buffers and first scan input left as they are
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        [$to findITerm SI] connect [dict get $tap $from]
    }
    puts [format "scan restitch %s: %d flip-flops on %d leaf nets, %d leaf hops (%d before), %.0f um of shift wire (%.0f before)" \
        $in_name [llength $order] [dict size $leaves] [restitch_hops $order] [restitch_hops $chain] \
        [expr {double([restitch_wire $order]) / $dbu}] [expr {double([restitch_wire $chain]) / $dbu}]]
    lappend chains $in_name $out_name $chain
}

# each chain again from its port, through the same flip-flops to its own scan output
foreach {in_name out_name chain} $chains {
    set traced [restitch_trace $in_name $out_name]
    if {[lsort $traced] ne [lsort $chain]} {
        utl::error FLW 955 "chain from $in_name holds other flip-flops after the restitch"
    }
    puts "scan restitch check: $in_name, [llength $traced] flip-flops, $out_name"
}
