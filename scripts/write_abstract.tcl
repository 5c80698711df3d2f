# The bank's views for the top, one corner a session: with both corners loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
# from the bank's latest placed database: detailed placement, or global placement in CI
set stage 3_3_place_gp
if {[file exists $::env(RESULTS_DIR)/3_place.odb]} {
    set stage 3_place
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The constraints are read without the ports' driving cell, which write_timing_model would add into every arc.
set source [open $::env(SDC_FILE)]
set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
close $source
set stripped $::env(OBJECTS_DIR)/vpf_bank_abstract.sdc
set sink [open $stripped w]
puts $sink $text
close $sink
read_sdc $stripped

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
