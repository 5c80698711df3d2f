# Step one of replacing the bank abstract in a routed database of the top by the bank's current abstract
# (BANK_LEF), for a top that was globally routed on an earlier abstract and detail-routed after
# scripts/top_grt_reuse.tcl had blocked the strips where the abstract grew. This step checks; step two
# (scripts/top_abstract_rebuild.tcl) reads the database's DEF again on the current LEF, since the database keeps
# a master's obstructions once they are read (dbBox destroy leaves them in place).
#   - The pins of the database's vpf_bank master must match BANK_LEF's by name and count.
#   - The new abstract may grow only at the south and north edges, as top_grt_reuse.tcl handles.
#   - Every strip that the new abstract adds on M1 to M6 must already carry a routing blockage over every bank
#     instance in the database, that is, the router was kept out of it; otherwise the script stops.
# Reads SWAP_IN (.odb) and writes its DEF (SWAP_DEF) and SWAP_COUNTS, the counts that step two compares; prints each obstruction that changes, and stops on any failed condition.
read_db $::env(SWAP_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# OBS rectangles of the LEF, as {layer x1 y1 x2 y2} in database units; PIN names
proc lef_read {file dbu} {
    set in_obs 0
    set cur ""
    set obs {}
    set pins {}
    set f [open $file]
    while {[gets $f line] >= 0} {
        set w [regexp -inline -all {\S+} $line]
        if {[lindex $w 0] eq "PIN"} { lappend pins [lindex $w 1]; continue }
        if {[lindex $w 0] eq "OBS"} { set in_obs 1; continue }
        if {!$in_obs} continue
        if {[lindex $w 0] eq "END"} { set in_obs 0; continue }
        if {[lindex $w 0] eq "LAYER"} { set cur [lindex $w 1]; continue }
        if {[lindex $w 0] eq "RECT"} {
            set r [list $cur]
            foreach v [lrange $w 1 4] { lappend r [expr {round($v * $dbu)}] }
            lappend obs $r
            continue
        }
        error "unparsed line in OBS of $file: $line"
    }
    close $f
    if {![llength $obs]} { error "no OBS rectangles in $file" }
    return [list $obs $pins]
}

set master [[ord::get_db] findMaster vpf_bank]
if {$master eq "NULL"} { error "no vpf_bank master in $::env(SWAP_IN)" }
lassign [lef_read $::env(BANK_LEF) $dbu] new_obs lef_pins

set db_pins {}
foreach mt [$master getMTerms] { lappend db_pins [$mt getName] }
set missing 0
foreach p $lef_pins { if {[$master findMTerm $p] eq "NULL"} { incr missing } }
if {$missing || [llength $db_pins] != [llength $lef_pins]} {
    error "pins differ: database [llength $db_pins], LEF [llength $lef_pins], $missing LEF pins not in the database"
}
puts "top_abstract_swap: [llength $lef_pins] pins match"

# the old obstruction per layer
array set old {}
foreach ob [$master getObstructions] {
    set l [$ob getTechLayer]
    if {$l eq "NULL"} { error "obstruction without a layer in the database's vpf_bank master" }
    if {[info exists old([$l getName])]} { error "more than one obstruction on [$l getName] in the database" }
    set old([$l getName]) [list [$ob xMin] [$ob yMin] [$ob xMax] [$ob yMax]]
}

# blockages in the database, per layer
proc blocked {block lname x1 y1 x2 y2} {
    foreach b [$block getObstructions] {
        set bb [$b getBBox]
        if {[[$bb getTechLayer] getName] ne $lname} continue
        if {[$bb xMin] <= $x1 && [$bb yMin] <= $y1 && [$bb xMax] >= $x2 && [$bb yMax] >= $y2} { return 1 }
    }
    return 0
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpf_bank"} continue
    if {[$inst getOrient] ni {R0 MY}} { error "[$inst getName]: orientation [$inst getOrient] not handled" }
    lappend banks $inst
}
if {![llength $banks]} { error "no vpf_bank instances in $::env(SWAP_IN)" }

set unblocked 0
foreach r $new_obs {
    lassign $r lname nx1 ny1 nx2 ny2
    if {![info exists old($lname)]} { error "$lname: no obstruction in the database to compare with" }
    lassign $old($lname) ox1 oy1 ox2 oy2
    if {$nx1 < $ox1 || $nx2 > $ox2} { error "$lname: the new abstract grows other than at the south and north edges" }
    if {$lname ni {M1 M2 M3 M4 M5 M6}} continue
    set strips {}
    if {$ny1 < $oy1} { lappend strips [list $ny1 $oy1] }
    if {$ny2 > $oy2} { lappend strips [list $oy2 $ny2] }
    foreach s $strips {
        lassign $s sy1 sy2
        foreach inst $banks {
            set bb [$inst getBBox]
            set y0 [$bb yMin]
            if {![blocked $block $lname [$bb xMin] [expr {$y0 + $sy1}] [$bb xMax] [expr {$y0 + $sy2}]]} {
                puts "top_abstract_swap: $lname strip y $sy1 to $sy2 over [$inst getName] has no blockage"
                incr unblocked
            }
        }
    }
}
if {$unblocked} { error "$unblocked strips of the new abstract were not blocked while routing; the swap would hide a conflict" }

foreach r $new_obs {
    lassign $r lname x1 y1 x2 y2
    if {[[ord::get_db_tech] findLayer $lname] eq "NULL"} { error "layer $lname of the LEF not in the technology" }
    puts "top_abstract_swap: $lname obstruction $old($lname) -> $x1 $y1 $x2 $y2"
}
puts "top_abstract_swap: [llength $banks] bank instances, every added strip blocked"

# counts that step two must find again after reading the DEF
set wired 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wired } }
set counts [list [llength [$block getInsts]] [llength [$block getNets]] $wired [llength [$block getObstructions]] [llength [$block getBTerms]]]
set f [open $::env(SWAP_COUNTS) w]
puts $f $counts
close $f
puts "top_abstract_swap: instances, nets, routed nets, blockages, ports: $counts"
write_def $::env(SWAP_DEF)
