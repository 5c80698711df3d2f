source [file join [file dirname [info script]] flat_design.tcl]

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc worst_slack {side args} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $side {*}$args] {
        lappend slacks [$end slack]
    }
    if {![llength $slacks]} { return "" }
    ps [tcl::mathfunc::min {*}$slacks]
}

# whole design
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
puts "flat $mode $corner: setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"
if {$setup_wns < 0} {
    lappend faults "setup slack $setup_wns ps in $mode at $corner"
}
if {$hold_wns < 0} {
    lappend faults "hold slack $hold_wns ps in $mode at $corner"
}

set report $::env(CHECKS_DIR)/flat_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report

# request and return routes of each bank: spine demand registers to the bank's request register, the bank's
# return register to its row's return registers, and those to the port response registers
set row_cells [dict create]
set response_cells {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^g_row\\?\[(\d)\\?\]\.u_row} $name -> row]} {
        dict lappend row_cells $row $cell
    } elseif {[regexp {^u_response\d} $name]} {
        lappend response_cells $cell
    }
}
if {![llength $response_cells]} {
    lappend faults "no port response registers found"
}
set routes [open $::env(CHECKS_DIR)/routes_${mode}_$corner.tsv w]
puts $routes "bank\troute\tsetup_ps\thold_ps"
foreach bank $banks {
    set number [string range $bank 6 end]
    set row [expr {$number / 2}]
    set requests [get_pins $bank/dmd_*]
    set returns [get_pins $bank/ret_*]
    puts $routes "$number\trequest\t[worst_slack max -through $requests]\t[worst_slack min -through $requests]"
    puts $routes "$number\treturn\t[worst_slack max -through $returns]\t[worst_slack min -through $returns]"
    if {[dict exists $row_cells $row] && [llength $response_cells]} {
        set from [dict get $row_cells $row]
        puts $routes "$number\trow\t[worst_slack max -from $from -to $response_cells]\t[worst_slack min -from $from -to $response_cells]"
    } else {
        lappend faults "no row return registers found for row $row"
    }
}
close $routes

stop_on_faults
puts "CHECK PASS: flat timing in $mode at $corner, [llength $banks] banks"
