set tolerance $::env(LIBERTY_TOLERANCE_PS)
source [file join [file dirname [info script]] check_faults.tcl]

# named paths across the inner edge, near and far rows of both columns: bank, direction, ports
set paths {
    0 input dmd_*
    7 input dmd_*
    3 output ret_*
    6 output ret_*
    5 input pf_*
    2 output evt_*
    4 input slot_*
    1 input cfg_*
}

# slacks of one session by bank, direction and ports
proc read_slacks {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        give_up "$variable [expr {[info exists ::env($variable)] ? $::env($variable) : {}}] is missing"
    }
    set file [open $::env($variable)]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 0] ne "bank\tdirection\tports\tsetup_ps\thold_ps"} {
        give_up "$::env($variable) does not start with the boundary columns"
    }
    set slacks [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            give_up "$::env($variable): unparsed line '$line'"
        }
        lassign $fields bank direction ports setup hold
        dict set slacks "$bank $direction $ports" [list $setup $hold]
    }
    return $slacks
}
set flat [read_slacks LIBERTY_FLAT]
set model [read_slacks LIBERTY_MODEL]

puts [format "%-6s %-7s %-8s %-6s %9s %9s %8s" bank ports pins check model flat model-flat]
foreach {bank direction ports} $paths {
    set key "$bank $direction $ports"
    foreach check {setup hold} index {0 1} {
        set values {}
        foreach session {model flat} {
            lappend values [expr {[dict exists [set $session] $key] ? [lindex [dict get [set $session] $key] $index] : ""}]
        }
        lassign $values model_slack flat_slack
        if {![string is double -strict $model_slack] || ![string is double -strict $flat_slack]} {
            lappend faults "u_bank$bank $ports $check has no slack in the [expr {$model_slack eq {} ? {model} : {flat}}] session"
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        puts [format "%-6s %-7s %-8s %-6s %9.1f %9.1f %8.1f" u_bank$bank $ports $direction $check $model_slack $flat_slack $difference]
        if {abs($difference) > $tolerance} {
            lappend faults [format "u_bank%s %s %s slack %.1f ps through the model, %.1f ps flat, %.1f ps apart (tolerance %s ps)" \
                $bank $ports $check $model_slack $flat_slack $difference $tolerance]
        }
    }
}

stop_on_faults
puts "CHECK PASS: [expr {[llength $paths] / 3}] paths through [file tail $::env(LIBERTY_MODEL)] within $tolerance ps of flat timing"
