# The constraints of one mode as sign-off reads them (SIGNOFF_MODE, drivers included), resolved on the final
# database at the slow corner and written as plain SDC, with each port budget against the register nearest the
# mean clock arrival.
set mode $::env(HANDOFF_MODE)
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
set spef $out/${name}_slow.spef
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_SDC) $spef] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}

foreach lib $::env(SLOW_LIB_FILES) {
    if {[info exists ::env(HANDOFF_BANK_DIR)] && [string match vpf_bank_*.lib [file tail $lib]]} continue
    read_liberty $lib
}
if {[info exists ::env(HANDOFF_BANK_DIR)]} {
    read_liberty $::env(HANDOFF_BANK_DIR)/vpf_bank_slow.lib
}
read_db $::env(HANDOFF_ODB)
read_spef $spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${name}_$mode.sdc
