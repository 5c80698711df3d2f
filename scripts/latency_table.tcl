set limit $::env(LATENCY_LIMIT)
source [file join [file dirname [info script]] check_faults.tcl]

# worst hit latency of each bank over every bench run
set logs [glob -nocomplain [file join $::env(BENCH_OUT) bench run.*.log]]
if {![llength $logs]} {
    give_up "no bench logs under $::env(BENCH_OUT)/bench"
}
set latency [dict create]
foreach log [lsort $logs] {
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {^INFO hit_latency_bank (\d+) (\d+)\s*$} $line -> bank cycles]} {
            if {![dict exists $latency $bank] || $cycles > [dict get $latency $bank]} {
                dict set latency $bank $cycles
            }
        }
    }
    close $file
}

# flat slack of each bank's routes: setup at the slow corner, hold at the fast one
set slack [dict create]
foreach variable {ROUTES_SETUP ROUTES_HOLD} column {setup_ps hold_ps} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        give_up "$variable [expr {[info exists ::env($variable)] ? $::env($variable) : {}}] is missing; run the flat timing first"
    }
    set file [open $::env($variable)]
    set lines [split [string trim [read $file]] \n]
    close $file
    set index [lsearch [split [lindex $lines 0] \t] $column]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        lassign $fields bank route
        dict set slack $bank $route $column [lindex $fields $index]
    }
}

# table
set rows {}
lappend rows [list bank "hit latency" "request setup" "request hold" "return setup" "return hold" "row setup" "row hold"]
for {set bank 0} {$bank < 8} {incr bank} {
    set row [list $bank]
    if {[dict exists $latency $bank]} {
        set cycles [dict get $latency $bank]
        if {$cycles > $limit} {
            lappend faults "bank $bank hit latency $cycles cycles exceeds $limit"
        }
    } else {
        set cycles "-"
        lappend faults "bank $bank has no hit latency in the bench logs"
    }
    lappend row $cycles
    foreach route {request return row} {
        foreach column {setup_ps hold_ps} {
            if {[dict exists $slack $bank $route $column] && [dict get $slack $bank $route $column] ne ""} {
                set value [dict get $slack $bank $route $column]
                if {$value < 0} {
                    lappend faults "bank $bank $route [lindex [split $column _] 0] slack $value ps"
                }
            } else {
                set value "-"
                lappend faults "bank $bank has no $route [lindex [split $column _] 0] slack"
            }
            lappend row $value
        }
    }
    lappend rows $row
}
foreach row $rows {
    puts [format "%-5s %12s %14s %13s %13s %12s %10s %9s" {*}$row]
}
puts "latency in cycles, the worst over [llength $logs] bench logs; slack in ps"

stop_on_faults
puts "CHECK PASS: hit latency within $limit cycles and route slack met for every bank"
