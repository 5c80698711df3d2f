set limit $::env(VT_LIMIT_PCT)
source [file join [file dirname [info script]] check_faults.tcl]
set counts [dict create]

# cells of each level by threshold voltage, macros, taps and fill aside
foreach level {vpf_bank vpf_top} variable {BANK_ODB TOP_ODB} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        give_up "$variable [expr {[info exists ::env($variable)] ? $::env($variable) : {}}] is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($variable)
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        give_up "$::env($variable) holds [$block getName], not $level"
    }
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        source $::env(CHECK_CASE)
    }
    dict set counts $level [dict create SL 0 L 0 R 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[string match DECAP* $name] || [string match FILLER* $name]} continue
        set vt [expr {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] ? $flavour : "other"}]
        dict with counts $level { incr $vt }
    }
    odb::dbDatabase_destroy $db
}

proc share {counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    list $total [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
}

# each level, then eight banks and the spine together
dict set counts design [dict map {vt bank} [dict get $counts vpf_bank] {
    expr {8 * $bank + [dict get $counts vpf_top $vt]}
}]
foreach level {vpf_bank vpf_top design} {
    set level_counts [dict get $counts $level]
    lassign [share $level_counts] total percent
    puts [format "%-8s %7d cells: SLVT %d (%.1f%%), LVT %d, RVT %d, other %d" $level $total \
        [dict get $level_counts SL] $percent [dict get $level_counts L] [dict get $level_counts R] [dict get $level_counts other]]
    if {$percent > $limit} {
        lappend faults [format "%s SLVT share %.1f%% exceeds %s%%" $level $percent $limit]
    }
}

stop_on_faults
puts "CHECK PASS: SLVT share within $limit% at each level and over the design"
