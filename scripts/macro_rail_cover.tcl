# The macros' M4 supply rails are 0.096 um high, and the grid lays a 0.12 um M4 strap on each from its lower edge,
# but pdngen trims every strap back to its outermost M5 via. Both ends of each rail then stand out of the strap,
# which, with the macro drawn as its LEF pins, leaves a bend in M4 (rule M4.AUX.3) and a 0.096 um pad (M4.W.3).
# An uncovered end gets the strap's own height out to the rail's end, inside the macro, unless a signal pin of the
# macro lies in line within M4's wide metal spacing (0.072 um) of it: the tag macro's pins stand 0.024 um beyond its
# rails' ends, so a cover there put 0.036 um between its end and the pin's access wire, under M4.S.2's 0.040 um
# (T26 on B26m: 20 markers in one window at bank 6's tag macro).
# The grid stage runs this script on its database after pdngen (POST_PDN_TCL), so that the router keeps clear of
# the covers. Run alone, it reads 6_final.odb and writes it back with its DEF; on a routed database the router's
# own check then runs over each macro and 2 um around it, and a cover that a signal net's wire or via stands too
# close to is taken out again (B26m, with covers laid after the route: 5 such violations at the tag macro).
# With RAIL_COVER_CHECK=1 it only runs that check on 6_final.odb, in a session of its own, since the router's
# check keeps the shapes that it first read, and fails on any marker.
set standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
set check_only [expr {[info exists ::env(RAIL_COVER_CHECK)] && $::env(RAIL_COVER_CHECK) eq "1"}]
if {$standalone} {
    read_db $::env(RESULTS_DIR)/6_final.odb
}
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]

proc placed_rect {inst box} {
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set xlo [$box xMin]
    set xhi [$box xMax]
    set ylo [$box yMin]
    set yhi [$box yMax]
    switch [$inst getOrient] {
        R0 { return [list [expr {$x0 + $xlo}] [expr {$y0 + $ylo}] [expr {$x0 + $xhi}] [expr {$y0 + $yhi}]] }
        MY { return [list [expr {$x0 + $width - $xhi}] [expr {$y0 + $ylo}] [expr {$x0 + $width - $xlo}] [expr {$y0 + $yhi}]] }
        MX { return [list [expr {$x0 + $xlo}] [expr {$y0 + $height - $yhi}] [expr {$x0 + $xhi}] [expr {$y0 + $height - $ylo}]] }
        R180 { return [list [expr {$x0 + $width - $xhi}] [expr {$y0 + $height - $yhi}] [expr {$x0 + $width - $xlo}] [expr {$y0 + $height - $ylo}]] }
        default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
    }
}

# straps on M4 by net
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set straps($net_name) {}
    # covers join the net's last special wire
    foreach swire [$net getSWires] {
        set supply_wire($net_name) $swire
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m4} { continue }
            lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# gap between two rectangles along x, and whether they overlap along y
proc x_gap {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    return [expr {max(0, $axlo - $bxhi, $bxlo - $axhi)}]
}
proc y_overlap {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    return [expr {$aylo < $byhi && $bylo < $ayhi}]
}

set reach [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
set added 0
set covers {}
if {!$check_only} {
    set skipped 0
    set rails 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        # the macro's signal pins on M4
        set pins {}
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} { continue }
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] eq $m4} { lappend pins [placed_rect $inst $geometry] }
                }
            }
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            set net_name [$mterm getName]
            if {$net_name ni {VDD VSS}} { continue }
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] ne $m4} { continue }
                    lassign [placed_rect $inst $geometry] rail_xlo rail_ylo rail_xhi rail_yhi
                    incr rails

                    # the strap on this rail, with any covers of an earlier run
                    set found {}
                    foreach strap $straps($net_name) {
                        lassign $strap xlo ylo xhi yhi
                        if {$ylo <= $rail_ylo && $yhi >= $rail_yhi && $xhi > $rail_xlo && $xlo < $rail_xhi} {
                            lappend found $strap
                        }
                    }
                    if {![llength $found]} {
                        error [format "%s %s rail at %.3f %.3f has no strap" [$inst getName] $net_name \
                            [expr {$rail_xlo / 1000.0}] [expr {$rail_ylo / 1000.0}]]
                    }
                    lassign [lindex $found 0] xlo ylo xhi yhi
                    foreach strap [lrange $found 1 end] {
                        lassign $strap other_xlo other_ylo other_xhi other_yhi
                        if {$other_ylo != $ylo || $other_yhi != $yhi} { error "[$inst getName] $net_name: straps of two heights on one rail" }
                        set xlo [expr {min($xlo, $other_xlo)}]
                        set xhi [expr {max($xhi, $other_xhi)}]
                    }
                    set ends {}
                    if {$xlo > $rail_xlo} { lappend ends [list $rail_xlo $ylo $xlo $yhi] }
                    if {$xhi < $rail_xhi} { lappend ends [list $xhi $ylo $rail_xhi $yhi] }
                    foreach end $ends {
                        set clear 1
                        foreach pin $pins {
                            if {[y_overlap $end $pin] && [x_gap $end $pin] < $reach} { set clear 0; break }
                        }
                        if {!$clear} { incr skipped; continue }
                        lassign $end cxlo cylo cxhi cyhi
                        lappend covers [odb::dbSBox_create $supply_wire($net_name) $m4 $cxlo $cylo $cxhi $cyhi STRIPE] $end
                        incr added
                    }
                }
            }
        }
    }
    puts "macro rail cover: $rails M4 rails, $added covers added, $skipped ends left bare beside signal pins"
    if {!$rails} { error "no macro M4 supply rail found" }
}

# The router's check over each macro and 2 um around it; its report reads "violation type: ...", "srcs: net:A
# net:B" and "bbox = (x0, y0) - (x1, y1) on Layer L". Returns the boxes of M4 markers between a supply net and a
# signal net, in database units.
proc cover_markers {block stem} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {2 * $dbu}]
    set markers {}
    set checked 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        set file $::env(REPORTS_DIR)/${stem}_$checked.rpt
        drt::check_drc -box $area -output_file $file -marker_name ${stem}_$checked
        incr checked
        set report [open $file]
        set names {}
        foreach line [split [read $report] "\n"] {
            if {[regexp {^violation type: } $line]} { continue }
            if {[regexp {^\s*srcs:(.*)$} $line -> text]} {
                set names {}
                foreach {match name} [regexp -all -inline {net:(\S+)} $text] { lappend names $name }
                continue
            }
            if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                    -> x0 y0 x1 y1 layer]} {
                set supply [llength [lsearch -all -regexp $names {^(VDD|VSS)$}]]
                if {$layer eq "M4" && $supply && [llength $names] > $supply} {
                    lappend markers [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] $names
                }
                continue
            }
            if {[string trim $line] ne ""} { error "macro rail cover: unparsed line in $file: $line" }
        }
        close $report
    }
    return $markers
}

proc touches {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    return [expr {$axlo <= $bxhi && $bxlo <= $axhi && $aylo <= $byhi && $bylo <= $ayhi}]
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$check_only} {
    if {!$routed} { error "macro rail cover: 6_final.odb holds no routed net to check" }
    set left [cover_markers $block 6_rail_cover_recheck]
    foreach {marker names} $left { puts "macro rail cover: marker at $marker, [join $names]" }
    if {[llength $left]} { error "macro rail cover: [expr {[llength $left] / 2}] markers beside the covers" }
    puts "macro rail cover: no marker between a supply and a signal net on M4 around the macros"
} elseif {$routed && $added} {
    set removed 0
    foreach {marker names} [cover_markers $block 6_rail_cover_check] {
        set hit 0
        set kept {}
        foreach {sbox end} $covers {
            if {[touches $end $marker]} {
                odb::dbSBox_destroy $sbox
                incr removed
                set hit 1
                puts [format "macro rail cover: cover at %.3f %.3f taken out, beside %s" \
                    [expr {[lindex $end 0] / 1000.0}] [expr {[lindex $end 1] / 1000.0}] [join $names]]
            } else {
                lappend kept $sbox $end
            }
        }
        set covers $kept
        if {!$hit} { error "macro rail cover: a marker at $marker ([join $names]) touches no cover of this run" }
    }
    puts "macro rail cover: $removed covers taken out beside routed wires"
}

if {$standalone && !$check_only} {
    write_db $::env(RESULTS_DIR)/6_final.odb
    write_def $::env(RESULTS_DIR)/6_final.def
}
