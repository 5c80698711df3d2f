set limit $::env(LATENCY_LIMIT)
source [file join [file dirname [info script]] check_faults.tcl]

# With LATENCY_DOC the table is written as a document for the hand-off, from the routes of every mode and corner,
# and its misses are listed there; without it the table is a check that fails on a miss.
set document [expr {[info exists ::env(LATENCY_DOC)] && $::env(LATENCY_DOC) ne ""}]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not given"
    }
    return $::env($name)
}

# worst hit latency of each bank in each bench run
set logs [lsort [glob -nocomplain [file join $::env(BENCH_OUT) bench run.*.log]]]
if {![llength $logs]} {
    give_up "no bench logs under $::env(BENCH_OUT)/bench"
}
set runs [dict create]
foreach log $logs {
    regexp {^run\.(.*)\.log$} [file tail $log] -> run
    dict set runs $run {}
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {![string match "INFO hit_latency_bank*" $line]} continue
        if {![regexp {^INFO hit_latency_bank (\d+) (\d+)\s*$} $line -> bank cycles]} {
            give_up "$log: unparsed line '$line'"
        }
        dict set runs $run $bank $cycles
    }
    close $file
}

# the worst of all runs, and the runs that reach it
set latency [dict create]
for {set bank 0} {$bank < 8} {incr bank} {
    dict for {run banks} $runs {
        if {![dict exists $banks $bank]} continue
        set cycles [dict get $banks $bank]
        if {![dict exists $latency $bank] || $cycles > [lindex [dict get $latency $bank] 0]} {
            dict set latency $bank [list $cycles $run]
        } elseif {$cycles == [lindex [dict get $latency $bank] 0]} {
            dict set latency $bank [list $cycles {*}[lrange [dict get $latency $bank] 1 end] $run]
        }
    }
}

# route slacks of one flat timing session: bank, route, setup, hold
proc read_routes {path} {
    if {![file readable $path]} {
        give_up "$path is missing; run the flat timing first"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 0] ne "bank\troute\tsetup_ps\thold_ps"} {
        give_up "$path does not start with the route columns"
    }
    set routes [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        lassign $fields bank route setup hold
        if {[llength $fields] != 4 || ![string is integer -strict $bank]
                || ($setup ne "" && ![string is double -strict $setup]) || ($hold ne "" && ![string is double -strict $hold])} {
            give_up "$path: unparsed line '$line'"
        }
        dict set routes $bank $route [dict create setup_ps $setup hold_ps $hold]
    }
    return $routes
}

proc slack {routes bank route column} {
    if {[dict exists $routes $bank $route $column]} {
        return [dict get $routes $bank $route $column]
    }
    return ""
}

# misses against the specification's bounds: latency, and route slack at the corner that binds each check
set misses {}
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $latency $bank]} {
        lappend misses "bank $bank has no hit latency in the bench logs"
    } elseif {[lindex [dict get $latency $bank] 0] > $limit} {
        lappend misses "bank $bank hit latency [lindex [dict get $latency $bank] 0] cycles exceeds $limit"
    }
}

if {!$document} {
    set setup [read_routes [setting ROUTES_SETUP]]
    set hold [read_routes [setting ROUTES_HOLD]]
    set rows {}
    lappend rows [list bank "hit latency" "request setup" "request hold" "return setup" "return hold" "row setup" "row hold"]
    for {set bank 0} {$bank < 8} {incr bank} {
        set row [list $bank [expr {[dict exists $latency $bank] ? [lindex [dict get $latency $bank] 0] : "-"}]]
        foreach route {request return row} {
            foreach column {setup_ps hold_ps} routes [list $setup $hold] {
                set value [slack $routes $bank $route $column]
                set check [lindex [split $column _] 0]
                if {$value eq ""} {
                    set value "-"
                    lappend misses "bank $bank has no $route $check slack"
                } elseif {$value < 0} {
                    lappend misses "bank $bank $route $check slack $value ps"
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
    set faults $misses
    stop_on_faults
    puts "CHECK PASS: hit latency within $limit cycles and route slack met for every bank"
    exit 0
}

# document: every mode and corner of the flat timing
set run [setting LATENCY_RUN]
set commit [setting LATENCY_COMMIT]
set bench [setting LATENCY_BENCH]
set workload [setting LATENCY_WORKLOAD]
set modes [setting LATENCY_MODES]
set folder [setting ROUTES_DIR]
if {![dict exists $runs $workload]} {
    give_up "no bench log of the run $workload under $::env(BENCH_OUT)/bench"
}
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $runs $workload $bank]} {
        give_up "the run $workload gives no hit latency for bank $bank"
    }
}
foreach mode $modes {
    foreach corner {SS FF} {
        dict set routes $mode $corner [read_routes [file join $folder routes_${mode}_$corner.tsv]]
    }
}

# The functional mode times every route, and a route that another mode leaves untimed is marked so.
foreach mode $modes {
    for {set bank 0} {$bank < 8} {incr bank} {
        foreach route {request return row} {
            foreach corner {SS FF} {
                foreach column {setup_ps hold_ps} {
                    set value [slack [dict get $routes $mode $corner] $bank $route $column]
                    set check [lindex [split $column _] 0]
                    if {$value eq "" && $mode eq [lindex $modes 0]} {
                        give_up "routes_${mode}_$corner.tsv has no $route $check slack for bank $bank"
                    } elseif {$value ne "" && $value < 0} {
                        lappend misses "bank $bank $route $check slack $value ps in $mode at $corner"
                    }
                }
            }
        }
    }
}

proc cell {routes mode bank route column} {
    set values {}
    foreach corner {SS FF} {
        set value [slack [dict get $routes $mode $corner] $bank $route $column]
        lappend values [expr {$value eq "" ? "not timed" : $value}]
    }
    return [join $values " / "]
}

proc table {title header rows} {
    set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
    foreach row [linsert $rows 0 $header] {
        lappend lines "   * - [lindex $row 0]"
        foreach item [lrange $row 1 end] {
            lappend lines "     - $item"
        }
    }
    lappend lines ""
    return $lines
}

set text [list "Per-bank latency table" "======================" ""]
lappend text "This file is generated by ``scripts/latency_table.tcl`` (``make latency-doc``) and is not edited by hand."
lappend text "Its slacks come from the flat timing of both final netlists with their extracted parasitics in $run (commit $commit), and its latencies from the [llength $logs] runs of $bench."
lappend text ""
lappend text "Hit latency counts cycles from a load port's request handshake to its response handshake, for hits whose response was not replayed, and must be at most $limit cycles."
lappend text "The testbench reports the worst latency of each bank in each run."
lappend text "The workload column is the run $workload, the sustained workload, and the worst column is the worst of all runs, with the runs that reach it."
lappend text ""
lappend text "Each slack is the worst of the paths through the bank's pins of that route, in ps, at SS and then at FF."
lappend text "The request route runs from the spine's demand registers to the bank's request register (``dmd_*`` pins), the return route from the bank's return register to its row's return registers (``ret_*`` pins), and the row route from the row's return registers to the port response registers at the north edge."
lappend text ""
set header [list Bank "Hit latency, $workload (cycles)" "Worst hit latency (cycles, runs)" "Request setup" "Request hold" \
    "Return setup" "Return hold" "Row setup" "Row hold"]
set rows {}
set mode [lindex $modes 0]
for {set bank 0} {$bank < 8} {incr bank} {
    set worst [dict get $latency $bank]
    set row [list $bank [dict get $runs $workload $bank] "[lindex $worst 0] ([join [lrange $worst 1 end] {, }])"]
    foreach route {request return row} {
        foreach column {setup_ps hold_ps} {
            lappend row [cell $routes $mode $bank $route $column]
        }
    }
    lappend rows $row
}
lappend text {*}[table "Hit latency and flat slack in ``$mode`` (ps, SS / FF)" $header $rows]
foreach mode [lrange $modes 1 end] {
    set rows {}
    for {set bank 0} {$bank < 8} {incr bank} {
        set row [list $bank]
        foreach route {request return row} {
            foreach column {setup_ps hold_ps} {
                lappend row [cell $routes $mode $bank $route $column]
            }
        }
        lappend rows $row
    }
    lappend text {*}[table "Flat slack in ``$mode`` (ps, SS / FF)" [list Bank {*}[lrange $header 3 end]] $rows]
}
lappend text "Misses" "------" ""
if {[llength $misses]} {
    lappend text "These miss the latency bound or have negative slack:" ""
    foreach miss $misses {
        lappend text "- $miss"
    }
} else {
    lappend text "Every bank meets the latency bound and every route slack is met."
}
lappend text ""

set file [open $::env(LATENCY_DOC) w]
puts -nonewline $file [join $text \n]
close $file
puts "wrote $::env(LATENCY_DOC): [llength $misses] misses"
