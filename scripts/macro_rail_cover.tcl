# The macros' M4 supply rails are 0.096 um high, and the grid lays a 0.12 um M4 strap on each from its lower edge,
# but pdngen trims every strap back to its outermost M5 via. Both ends of each rail then stand out of the strap,
# which leaves a bend in M4 (rule M4.AUX.3) and a 0.096 um pad (M4.W.3). Each uncovered end gets the strap's own
# height out to the rail's end, inside the macro.
# The grid stage runs this script on its database after pdngen (POST_PDN_TCL), so that the router keeps clear of
# the covers. Laid after the route instead (B26m), they came within M4's wide metal spacing (0.072 um) of 5 pin
# access vias and wires at the tag macro's edges. Run alone, it reads 6_final.odb and writes it back with its DEF;
# on a bank whose grid stage ran it, it then finds every rail covered.
set standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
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
    foreach swire [$net getSWires] {
        set first_wire($net_name) $swire
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m4} { continue }
            lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set added 0
set rails 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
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
                if {$xlo > $rail_xlo} {
                    odb::dbSBox_create $first_wire($net_name) $m4 $rail_xlo $ylo $xlo $yhi STRIPE
                    incr added
                }
                if {$xhi < $rail_xhi} {
                    odb::dbSBox_create $first_wire($net_name) $m4 $xhi $ylo $rail_xhi $yhi STRIPE
                    incr added
                }
            }
        }
    }
}
puts "macro rail cover: $rails M4 rails, $added covers added"
if {!$rails} { error "no macro M4 supply rail found" }

if {$standalone} {
    write_db $::env(RESULTS_DIR)/6_final.odb
    write_def $::env(RESULTS_DIR)/6_final.def
}
