set ::env(FLAT_CLOCKS) propagated
source [file join [file dirname [info script]] flat_design.tcl]

# Insertion is judged on nominal delays, so the constraints' OCV derates, which serve the timing checks, are
# taken off here.
unset_timing_derate

set insertion_limit $::env(INSERTION_LIMIT_PS)
set spread_limit $::env(SPREAD_LIMIT_PS)
set judged [expr {$corner eq "SS"}]

# sinks: every flip-flop and SRAM clock pin of both levels
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend sinks $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]] && $pin ni $sinks} {
            lappend sinks $pin
        }
    }
}

# arrival of the rising edge at each sink, from the edge at the clock's port through the driving cell that the
# constraints give the port
set arrivals [dict create]
set unreached {}
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached [get_full_name $pin]
        continue
    }
    set clock [get_name $clocks]
    dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
}
add_faults $unreached "clock pin %s is reached by no single clock" "more clock pins are reached by no single clock"

# figures by clock and by level, with the latest and earliest pins
dict for {clock list} $arrivals {
    set list [lsort -real -index 0 $list]
    set earliest [lindex $list 0 0]
    set latest [lindex $list end 0]
    set spread [expr {$latest - $earliest}]
    puts [format "%s at %s: %d sinks, insertion %.1f to %.1f ps, spread %.1f ps" $clock $corner [llength $list] $earliest $latest $spread]

    set levels [dict create]
    foreach item $list {
        set level [expr {[regexp {^(u_bank\d+)/} [lindex $item 1] -> bank] ? $bank : "spine"}]
        dict lappend levels $level [lindex $item 0]
    }
    foreach level [lsort -dictionary [dict keys $levels]] {
        set times [dict get $levels $level]
        puts [format "  %-8s %6d sinks %7.1f to %7.1f ps" $level [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts "  latest:"
    foreach item [lreverse [lrange $list end-9 end]] {
        puts [format "    %7.1f ps  %s" {*}$item]
    }
    puts "  earliest:"
    foreach item [lrange $list 0 9] {
        puts [format "    %7.1f ps  %s" {*}$item]
    }

    if {$judged && $latest > $insertion_limit} {
        lappend faults [format "%s insertion %.1f ps at %s exceeds %s ps" $clock $latest [lindex $list end 1] $insertion_limit]
    }
    if {$judged && $spread > $spread_limit} {
        lappend faults [format "%s spread %.1f ps exceeds %s ps" $clock $spread $spread_limit]
    }
}
if {![dict exists $arrivals clk]} {
    lappend faults "clk reaches no sink"
}

stop_on_faults
puts "CHECK PASS: clock insertion at $corner[expr {$judged ? {} : {, reported only}}]"
