set block [ord::get_db_block]

# leaf net of the register tree: no clock gate between it and the clock port
proc vpf_ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getBTermCount] > 0} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} { return 0 }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# SRAM clock pins on the register tree, each on the leaf net of the nearest ungated flip-flop whose leaf has no
# SRAM yet, so that no leaf buffer carries two SRAM clock loads
set flops {}
set used {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm QN] eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lappend flops [list {*}[$inst getLocation] [$clock_pin getNet]]
}
foreach iterm $::sram_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked [lsort -integer -index 0 [lmap flop $flops {
        list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]
    }]]
    set leaf ""
    foreach candidate $ranked {
        set net [lindex $candidate 1]
        if {$net ni $used && [vpf_ungated $net]} {
            set leaf [lindex $candidate 1]
            break
        }
    }
    if {$leaf eq ""} {
        utl::error FLW 940 "no ungated leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $leaf
    lappend used $leaf
    puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# large clock cells apart on the supply rails
source $::env(PROJECT_ROOT)/flow/vpf_bank.rails.tcl

# clock nets mended on the tree's placement estimate (clock wires as M5, vpf_bank.cts.tcl)
# On B20's tree this estimate read the 25 BUFx24-driven nets over 40 ps at TT in sign-off from 38% under their
# extraction (clknet_leaf_6_clk, 30.4 ps against 49.3 ps) to 15% over, 23 of them within 20%. Nets over 45 ps here
# are mended: leaf buffers to the centre of their flip-flops first, then the nets that drive the tree, deepest
# first, in up to three passes (runs/bank-floorplan.rst, B22).
estimate_parasitics -placement
set ::vpf_split_slew $::env(CTS_SPLIT_SLEW_PS)
source $::env(PROJECT_ROOT)/flow/vpf_bank.clock_split.tcl
vpf_eco_centre_leaves
# a moved driver is one far load of the net above, so the nets are read again after each pass, each split once
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    vpf_eco_select
    if {[vpf_eco_clock_apply] == 0} break
}

# chains ordered by clock leaf
# Stitched by location before the tree, neighbouring flip-flops sat on different leaves, and half of the hold
# buffers (3,373 of 7,073 in B11) lay on shift paths. Ordered by leaf, only the hops between leaves see the skew.
source $::env(PROJECT_ROOT)/scripts/scan_restitch.tcl

# Port budgets count from the tree's mean arrival, so the constraints are read again now that it is built.
set ::clock_tree_built 1
source $::env(BANK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
