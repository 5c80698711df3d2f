# Brings a global-routed database of the top up to date before detailed routing, where the global route was
# made on an earlier bank abstract: the bank's pins are the same, but its occupied area may have grown.
#   - Joins every cell's supply pins by the global connection rules, as scripts/top_clock.tcl now does after
#     the trunk buffers are placed (a database made before that change has trunk buffers without supplies).
#   - Puts a routing blockage on M1 to M6 over each bank's strips, at its south and north edges, that the current
#     abstract (BANK_LEF) marks occupied and the database's copy of the abstract does not, so that the detailed
#     router keeps out of them.
# Reads GRT_IN and writes GRT_OUT (both .odb); prints each change it makes.
read_db $::env(GRT_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# global_connect skips dont_touch instances, which the trunk buffers are: lift the mark for the connection only
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; lappend held $inst }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
set floating 0
foreach inst $held {
    foreach it [$inst getITerms] {
        if {[[$it getMTerm] getSigType] in {POWER GROUND} && [$it getNet] eq "NULL"} { incr floating }
    }
}
puts "top_grt_reuse: [llength $held] dont_touch instances connected, $floating supply pins left without a net"
if {$floating} { error "supply pins left without a net" }

# the occupied box of the current abstract on the routing layers, from its OBS section
proc lef_obs_box {file layer} {
    set in_obs 0
    set cur ""
    set box {}
    set f [open $file]
    while {[gets $f line] >= 0} {
        set w [regexp -inline -all {\S+} $line]
        if {[lindex $w 0] eq "OBS"} { set in_obs 1; continue }
        if {!$in_obs} continue
        if {[lindex $w 0] eq "LAYER"} { set cur [lindex $w 1]; continue }
        if {[lindex $w 0] eq "RECT" && $cur eq $layer} { set box [lrange $w 1 4] }
    }
    close $f
    if {$box eq ""} { error "no OBS RECT on $layer in $file" }
    return $box
}

set master [[ord::get_db] findMaster vpf_bank]
if {$master eq "NULL"} { error "no vpf_bank master in $::env(GRT_IN)" }
set added 0
foreach lname {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $lname]
    lassign [lef_obs_box $::env(BANK_LEF) $lname] nx1 ny1 nx2 ny2
    # the database's own obstruction on this layer
    set old {}
    foreach obs [$master getObstructions] {
        if {[$obs getTechLayer] ne "NULL" && [[$obs getTechLayer] getName] eq $lname} {
            set old [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
        }
    }
    if {$old eq ""} { error "vpf_bank master in the database has no obstruction on $lname" }
    lassign $old ox1 oy1 ox2 oy2
    set nx1 [expr {round($nx1 * $dbu)}]; set ny1 [expr {round($ny1 * $dbu)}]
    set nx2 [expr {round($nx2 * $dbu)}]; set ny2 [expr {round($ny2 * $dbu)}]
    if {$nx1 < $ox1 || $nx2 > $ox2} {
        error "$lname: the new abstract grows other than at the south and north edges ($nx1 $ny1 $nx2 $ny2 against $old)"
    }
    # strips in the bank's own y, south and north; R0 and MY keep y, so each strip lies at the instance's origin
    set strips {}
    if {$ny1 < $oy1} { lappend strips [list $ny1 $oy1] }
    if {$ny2 > $oy2} { lappend strips [list $oy2 $ny2] }
    foreach strip $strips {
        lassign $strip sy1 sy2
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "vpf_bank"} continue
            set orient [$inst getOrient]
            if {$orient ni {R0 MY}} { error "[$inst getName]: orientation $orient not handled" }
            set bb [$inst getBBox]
            set y0 [$bb yMin]
            odb::dbObstruction_create $block $layer [$bb xMin] [expr {$y0 + $sy1}] [$bb xMax] [expr {$y0 + $sy2}]
            incr added
        }
        puts "top_grt_reuse: $lname blockage y [expr {$sy1 / double($dbu)}] to [expr {$sy2 / double($dbu)}] um over each bank"
    }
}
puts "top_grt_reuse: $added blockages added"
write_db $::env(GRT_OUT)
