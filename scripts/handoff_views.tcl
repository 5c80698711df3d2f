# One corner of a level's hand-off, written from its final database into HANDOFF_OUT: parasitics, the timing
# model and, at the slow corner, the abstract. A session holds one corner, because with several loaded the fast
# model would get the slow clock-to-output and hide hold misses a level up.
set corner $::env(HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_SDC)] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
file mkdir $out

# libraries of the corner; the top reads the bank's model from the bank's hand-off, not from the flow's results
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[info exists ::env(HANDOFF_BANK_DIR)] && [string match vpf_bank_*.lib [file tail $lib]]} continue
    read_liberty $lib
}
if {[info exists ::env(HANDOFF_BANK_DIR)]} {
    set bank_lib $::env(HANDOFF_BANK_DIR)/vpf_bank_$corner.lib
    if {![file readable $bank_lib] || [file size $bank_lib] == 0} {
        error "$bank_lib is missing or empty"
    }
    read_liberty $bank_lib
}
read_db $::env(HANDOFF_ODB)
if {[[ord::get_db_block] getName] ne $name} {
    error "$::env(HANDOFF_ODB) holds [[ord::get_db_block] getName], not $name"
}

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${name}_$corner.spef

# The model's constraints leave out the ports' driving cell (BANK_VIEWS, TOP_VIEWS), which write_timing_model
# would count into every arc, and the bank's leave the scan enable free, so that one model serves both modes.
set ::clock_tree_built 1
if {$name eq "vpf_top"} {
    set ::env(TOP_VIEWS) 1
} else {
    set ::env(BANK_VIEWS) 1
}
read_sdc $::env(HANDOFF_SDC)
read_spef $out/${name}_$corner.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
