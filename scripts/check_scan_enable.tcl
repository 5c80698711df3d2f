source [file join [file dirname [info script]] check_faults.tcl]

# inputs
foreach name {TOP_NETLIST TOP_SPEF BANK_LIB TOP_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
    }
}

# libraries of the slow corner, the stride history macros and the bank's view
set nldm $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $group _] kind date
        foreach lib [glob $nldm/asap7sc7p5t_${kind}_${vt}_SS_nldm_$date.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $::env(BANK_LIB)
read_verilog $::env(TOP_NETLIST)
link_design vpf_top
suppress_msg 1648 1650
read_spef $::env(TOP_SPEF)

# functional mode with scan_en released, which leaves its paths to the crossing bounds
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# The flow drops the setup check from scan_en to the pclk registers, and both sign-off modes hold scan_en
# constant, so that delay is bounded here instead, by the eleven cycles of clk for which the scan shift
# testbench keeps pclk stopped on either side of a change of scan_en.
set bound [expr {11 * 909}]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] $bound
set ends [find_timing_paths -path_delay max -from [get_ports scan_en] -to [get_clocks pclk] -group_path_count 100000 \
    -endpoint_path_count 1]
if {![llength $ends]} {
    give_up "no path from scan_en to a pclk register"
}
set worst [lindex [lsort -real -index 1 [lmap path $ends { list $path [$path slack] }]] 0 0]
set arrival [format %.1f [expr {[$worst data_arrival_time] * 1e12}]]
set slack [format %.1f [expr {[$worst slack] * 1e12}]]
set pin [get_full_name [$worst pin]]
puts "scan_en to [llength $ends] pclk endpoints: latest $arrival ps at $pin, slack $slack ps against $bound ps"
if {$slack < 0} {
    lappend faults "scan_en reaches $pin at $arrival ps, [expr {-$slack}] ps too late for $bound ps"
}
# the report searches again, which frees the paths found above
report_checks -from [get_ports scan_en] -to [get_clocks pclk] -path_delay max -digits 1

stop_on_faults
puts "CHECK PASS: scan_en reaches every pclk register within eleven cycles of clk, with $slack ps to spare"
