# The bank's own tree from its clock pin to its flip-flops, nominal, at ABSTRACT_CORNER, on the database that the
# views were written from. The slow mean with no pin slew goes to vpf_bank_tree_latency.txt beside the views, and
# the top's clock balance pads the spine to it. 69 ps is the slew that the top's tap gave the bank pins in T13.
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_ODB)] ? $::env(ABSTRACT_ODB) : "6_final.odb"}]
if {![regexp {^[456]_} $stage]} { error "$stage holds no clock tree" }
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage
set ::clock_tree_built 1
set ::env(BANK_VIEWS) 1
read_sdc $::env(BANK_SDC)
if {[string match 6_* $stage]} {
    set parasitics [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : "$::env(RESULTS_DIR)/vpf_bank_$corner.spef"}]
    read_spef $parasitics
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
unset_timing_derate

foreach slew {0 69} {
    set_input_transition $slew [get_ports clk]
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq "-INF"} { error "no clock arrival at [get_full_name $pin]" }
        lappend times $arrival
    }
    set count [llength $times]
    if {!$count} { error "no flip-flop clock pins" }
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts [format "bank tree %s, pin slew %s ps: %d flip-flops, %.1f to %.1f ps, mean %.1f" $corner $slew $count \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    if {$slew == 0} { set nominal_mean $mean }
}

# the figure that the top's clock balance reads
if {$corner eq "slow"} {
    set out [open $::env(RESULTS_DIR)/vpf_bank_tree_latency.txt w]
    puts $out [format "mean_ps %.1f" $nominal_mean]
    puts $out "database $stage"
    puts $out "parasitics [file tail $parasitics]"
    close $out
}
