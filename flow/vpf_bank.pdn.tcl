# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bank's grid stays on M1, M2, M5 and M6, and its M6 straps are the pins that the top's M7 straps land on.
# M5 straps run over the macros and reach their M4 supply rails.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
source $::env(PROJECT_ROOT)/flow/vpf_bank.straps.tcl
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width $::vpf_strap_width_um -spacing $::vpf_strap_spacing_um \
    -pitch $::vpf_strap_pitch_um -offset $::vpf_strap_offset_um
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Straps at the macros' edges
# The rows stop at each macro's halo, and where the last regular strap pair falls inside the halo, the rail's end
# was up to 5 um from its first via stack. The tree builder put its root and the macros' clock buffers there, in
# the channel between the macro columns, and B16's worst static drop (1.31% on VDD, 0.92% on VSS) sat on such a
# stub at the channel's west end. A pair here, within the first microns of rows beside the halo, ends every stub
# at a stack (1.31% to 0.59% on VDD, estimated on B16's placement; runs/bank-floorplan.rst, B20). Regular pairs
# lie at 0.24 um (VSS) and 0.432 um (VDD) from the core's edge, every 5.4 um (vpf_bank.straps.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::vpf_core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set macro_halo 1.0
proc vpf_clear_of_straps {x} {
    foreach phase [list $::vpf_vss_edge_um $::vpf_vdd_edge_um] {
        set k [expr {round(($x - $::vpf_core_left - $phase) / $::vpf_strap_pitch_um)}]
        if {abs($x - ($::vpf_core_left + $phase + $::vpf_strap_pitch_um * $k)) < 0.3} { return 0 }
    }
    return 1
}
# a regular pair lies wholly within lo to hi
proc vpf_pair_within {lo hi} {
    set k [expr {int(ceil(($lo - $::vpf_core_left - $::vpf_vss_edge_um) / $::vpf_strap_pitch_um))}]
    return [expr {$::vpf_core_left + $::vpf_vss_edge_um + $::vpf_strap_pitch_um * $k + $::vpf_pair_width_um <= $hi}]
}
set edge_pairs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set east [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set west [expr {[$box xMin] / double($dbu) - $macro_halo}]
    foreach {edge dir} [list $east 1 $west -1] {
        if {$edge <= $::vpf_core_left + 0.5 || $edge >= $core_right - 0.5} continue
        if {$dir > 0 && [vpf_pair_within $edge [expr {$edge + 1.5}]]} continue
        if {$dir < 0 && [vpf_pair_within [expr {$edge - 1.5}] $edge]} continue
        foreach depth {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.0} {
            set vdd [expr {$edge + $dir * $depth - ($dir < 0 ? 0.12 : 0)}]
            set vss [expr {$vdd + $dir * 0.35}]
            if {[vpf_clear_of_straps $vdd] && [vpf_clear_of_straps $vss] &&
                [vpf_clear_of_straps [expr {$vdd + 0.12}]] && [vpf_clear_of_straps [expr {$vss + 0.12}]]} {
                lappend edge_pairs [list $vdd $vss]
                break
            }
        }
    }
}
# pdngen draws a strap 0.06 um west of its offset
foreach pair [lsort -unique $edge_pairs] {
    lassign $pair vdd vss
    puts [format "vpf_bank grid: edge straps, VDD at %.3f um, VSS at %.3f um" $vdd $vss]
    add_pdn_stripe -grid bank -layer M5 -width 0.12 -pitch 5.4 -offset [format %.3f [expr {$vdd + 0.06 - $::vpf_core_left}]] \
        -number_of_straps 1 -nets VDD
    add_pdn_stripe -grid bank -layer M5 -width 0.12 -pitch 5.4 -offset [format %.3f [expr {$vss + 0.06 - $::vpf_core_left}]] \
        -number_of_straps 1 -nets VSS
}

# tag macro
# The tag macro is 8.36 um wide, so at the bank's 5.4 um pitch one M5 strap of each net crossed its rails and
# carried all of its current (B9: 1.78% static drop at its supply pins). Straps of its own at 1.08 um put eight
# of each net over it. At the kit's second M5 width (0.216 um) they take its drop from 0.51% to 0.43% on VSS
# (an estimate on B16's placement with the straps at the macro edges; runs/bank-floorplan.rst, B20).
# The macros' M4 rails are 0.096 um high, four times M4's minimum width, which the kit's rule M4.W.3 forbids for
# drawn M4: an M5 strap joined to a rail directly leaves a pad of that height (T24's sign-off run: 129 markers at
# bank 6's tag macro). Each rail is therefore covered by an M4 strap 0.12 um high from its lower edge (rails every
# 0.768 um per net, VSS from 0 and VDD from 0.384 um), and the M5 straps land on those. pdngen trims each strap
# back to its last M5 via; scripts/macro_rail_cover.tcl (POST_PDN_TCL) covers the rail ends that this leaves bare.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells fakeregfile_128x64 -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tag -layer M4 -width 0.12 -spacing 0.264 -pitch 0.768 -offset 0.06
add_pdn_stripe -grid tag -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}

# data macros: M4 straps over their rails, as for the tag macro, and M5 straps of their own down to them, up to the
# bank's M6 straps; the core grid's M5 straps stop at the macros' halos, so without straps of its own this grid
# made no via at all (B24 and B25: no M4 to M5 via over the data macros)
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M4 -width 0.12 -spacing 0.264 -pitch 0.768 -offset 0.06
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
