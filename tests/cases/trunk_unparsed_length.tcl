# A global route whose wire lengths come back in a form that trunk_report.tcl cannot read, which it must refuse
# rather than report without them.
# expect CHECK FAIL: global route length of clk not read
set ::env(TRUNK_PARASITICS) global_routing
proc trunk_case {} {
    rename report_wire_length {}
    proc report_wire_length {args} {
        utl::info FLW 930 "wire length of [lindex $args 1] is [expr {int(rand() * 1000)}] tracks"
    }
}
