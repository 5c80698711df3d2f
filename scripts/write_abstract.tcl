# A level's views, one corner a session: the bank's for the top, and the top's own for its hand-off. With both
# corners loaded, the fast view would get the slow clock-to-output and hide hold misses a level up.
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_ODB)] ? $::env(ABSTRACT_ODB) : "6_final.odb"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage
set name $::env(DESIGN_NAME)

# parasitics: extracted from the routed wires, or estimated from a placed database for CI's top synthesis
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [string match 6_* $stage]
if {$routed} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/${name}_$corner.spef
}

# The constraints leave out the ports' driving cell (BANK_VIEWS in the bank's, TOP_VIEWS in the top's), which
# write_timing_model would count into every arc; the bank's keep the scan enable free, so that one view serves
# both modes at the top.
# A database after the tree (4_cts.odb) or after global routing and its repair (5_1_grt.odb), for a top started
# before the bank is routed, gives views with the tree's latency in their arcs, on placement parasitics.
set tree [expr {$routed || [string match 4_* $stage] || [string match 5_* $stage]}]
set ::clock_tree_built $tree
if {$name eq "vpf_top"} {
    set ::env(TOP_VIEWS) 1
    read_sdc $::env(TOP_SDC)
} else {
    set ::env(BANK_VIEWS) 1
    read_sdc $::env(BANK_SDC)
}
if {$routed} {
    read_spef $::env(RESULTS_DIR)/${name}_$corner.spef
} else {
    estimate_parasitics -placement
}
if {$tree} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
