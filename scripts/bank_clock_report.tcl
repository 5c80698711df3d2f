# Insertion delay from the clock port to every flip-flop and SRAM clock pin at one corner (REPORT_CORNER, default
# slow), with its spread, on a database after the clock tree.
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $::env(CHECK_ODB)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_* $::env(CHECK_ODB)]} {
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# latest rising arrival at each clock pin, by kind of sink
set times [dict create flops {} srams {} gates {}]
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "-INF" || $arrival eq "INF"} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master]} {
        dict lappend times srams $arrival
    } elseif {[string match ICG* $master]} {
        dict lappend times gates $arrival
    } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
        dict lappend times flops $arrival
    }
}
puts "clock insertion of $::env(DESIGN_NAME) at $corner on $::env(CHECK_ODB), ps:"
dict for {kind values} $times {
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-6s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f" $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
report_clock_skew -digits 1
