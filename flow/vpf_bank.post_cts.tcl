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

# clock nets split by their loads, on the tree's placement estimate (clock wires as M5, vpf_bank.cts.tcl)
# On B20's tree this estimate put every net that its route and extraction later held over 55 ps at TT at 51.8 ps
# or more, so nets over 40 ps here are split; it overstates nets that feed flip-flops alone, which the split
# leaves as they are (runs/bank-floorplan.rst, B21).
estimate_parasitics -placement
set ::vpf_split_slew $::env(CTS_SPLIT_SLEW_PS)
source $::env(PROJECT_ROOT)/flow/vpf_bank.clock_split.tcl
vpf_eco_clock_apply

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
