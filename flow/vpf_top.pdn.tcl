# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The spine's rails and straps follow the bank's grid up to M6. M7 straps run across the whole die, over the banks,
# and M8 and M9 carry the supply down from the bumps, whose pitch is 50 um per rail.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M8 and M9 pairs every 5 um: the sign-off check feeds each bank at its pins' middles, a line down the bank's
# centre, and at 10 um the ground current crossed the 18 to 32 um from there to the nearest VSS bumps on half as
# many straps (T18: 2.67% on VSS at u_bank6; 1.55% with this pitch and the pairs over the banks' centres below,
# an estimate on T18's database; runs/top-route.rst, where the top's static drop arises)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 5.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, under the deck's 45 nm cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# and so do its default V8 arrays
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# An M7 strap of each net over each bank's centre, where the regular straps miss it: the mirrored column's centre
# fell midway between two pairs, 5.2 um from each, and its banks dropped 6 mV more than the other column's (T18:
# 2.03% on VDD at u_bank6; 1.48% with a pair there alone, an estimate on T18's database). Regular straps are
# centred at 2.0 um (VSS) and 2.8 um (VDD) from the core's edge, every 10.8 um, 0.544 um wide; an added strap keeps
# 0.8 um between centres from every other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpf_bank"} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set m7_added {}
proc vpf_m7_free {x} {
    upvar core_left core_left m7_added m7_added
    foreach phase {2.0 2.8} {
        set k [expr {round(($x - $core_left - $phase) / 10.8)}]
        if {abs($x - ($core_left + $phase + 10.8 * $k)) < 0.799} { return 0 }
    }
    foreach other $m7_added { if {abs($x - $other) < 0.799} { return 0 } }
    return 1
}
foreach centre [lsort -unique -real $centres] {
    foreach net {VSS VDD} phase {2.0 2.8} {
        set k [expr {round(($centre - $core_left - $phase) / 10.8)}]
        if {abs($centre - ($core_left + $phase + 10.8 * $k)) <= 0.6} continue
        foreach d {0.0 0.4 -0.4 0.8 -0.8 1.2 -1.2} {
            set x [expr {$centre + $d}]
            if {![vpf_m7_free $x]} continue
            lappend m7_added $x
            puts [format "vpf_top grid: M7 %s strap at %.3f um over the banks' centre at %.3f um" $net $x $centre]
            add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset [format %.3f [expr {$x - $core_left}]] \
                -number_of_straps 1 -nets $net
            break
        }
    }
}

# banks: the top's M7 straps land on the bank's M6 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells vpf_bank -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# stride history macros: their M4 rails to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
