# The bank's own tree from its clock pin to its flip-flops, nominal (the constraints' derates off), on the routed
# database (6_final.odb in RESULTS_DIR) with the parasitics of its views (vpf_bank_<corner>.spef, or TREE_SPEF),
# at the corner ABSTRACT_CORNER, with no input slew at the pin and with 69 ps (the slew that the top's tap gave
# the bank pins in T13). The mean at the slow corner is the top's BANK_CLOCK_LATENCY (flow/vpf_top.mk).
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::env(BANK_VIEWS) 1
read_sdc $::env(BANK_SDC)
read_spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : "$::env(RESULTS_DIR)/vpf_bank_$corner.spef"}]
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
    puts [format "bank tree %s, pin slew %s ps: %d flip-flops, %.1f to %.1f ps, mean %.1f" $corner $slew $count \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / $count}]]
}
