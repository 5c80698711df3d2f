# After the tree: the SRAMs join the register tree, each spine branch is delayed until its registers arrive with the
# banks' own, and the port budgets are read again against the built tree before timing repair.
set ::clock_tree_built 1
set block [ord::get_db_block]

proc vpf_is_register {master} { regexp {^(DFF|SDF)} [$master getName] }

# the first instance above a clock net that is no buffer of the tree: a spine branch, a clock gate or the port
proc vpf_branch {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match clock_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# SRAM clock pins on the leaf net of the nearest ungated register
foreach held $::vpf_history_pins {
    lassign $held name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    set best ""
    foreach inst [$block getInsts] {
        if {![vpf_is_register [$inst getMaster]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        if {![string match clock_buffer_spine* [vpf_branch $net]]} continue
        set distance [expr {abs([lindex [$inst getLocation] 0] - [$box xMin]) + abs([lindex [$inst getLocation] 1] - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    $iterm connect [lindex $best 1]
    puts "vpf_top clock: $name/$pin on [[lindex $best 1] getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc vpf_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# register clock pins below a net, through the tree's buffers and the clock gates
proc vpf_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[vpf_is_register $master]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {![$master isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pins {*}[vpf_sinks [$output getNet]] }
            }
        }
    }
    return $pins
}

proc vpf_spread {pins} {
    set times [lmap pin $pins { vpf_arrival $pin }]
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# bank clock pins, and the time that the banks' own trees add
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpf_bank"} { lappend bank_pins "[$inst getName]/clk" }
}
lassign [vpf_spread $bank_pins] bank_first bank_mean bank_last
set tree_latency ""
set tree_database ""
set source [open $::env(BANK_TREE_LATENCY)]
foreach line [split [read $source] "\n"] {
    if {[regexp {^mean_ps ([0-9.]+)$} $line -> value]} { set tree_latency $value }
    if {[regexp {^database (\S+)$} $line -> value]} { set tree_database $value }
}
close $source
if {$tree_latency eq "" || $tree_database eq ""} { error "$::env(BANK_TREE_LATENCY) lacks mean_ps or database" }
puts "vpf_top clock: the banks' own tree $tree_latency ps at the slow corner, measured on their $tree_database"
set bank_target [expr {$bank_mean + $tree_latency}]

# Branches are the spine buffers of the ungated registers and the clock gates, whose trees the tree builder
# does not balance against each other. Every branch is delayed to the latest of them, or to the banks' registers
# if those are later.
set branches {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_buffer_spine\d$} $name]} {
        lappend branches [list $name A [vpf_sinks [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend branches [list $name CLK [vpf_sinks [[$inst findITerm GCLK] getNet]]]
    }
}
set target $bank_target
foreach branch $branches {
    set target [expr {max($target, [lindex [vpf_spread [lindex $branch 2]] 1])}]
}
puts [format "vpf_top clock: bank pins %.1f to %.1f ps, banks' registers about %.1f ps, branches delayed to %.1f ps" \
    $bank_first $bank_last $bank_target $target]

# buffers ahead of a branch's input pin; the trunk's own buffers and nets stay dont_touch. They are SLVT, as the
# banks' tree buffers are, so that a branch padded at the slow corner stays nearer the banks' registers at the fast
# one: LVT delay buffers (BUFx2_ASAP7_75t_L) shrank to 0.48 of their slow delay at the fast corner, the banks'
# trees to 0.67 (T12).
proc vpf_pad {name pin count} {
    set inst [[ord::get_db_block] findInst $name]
    set own [string match clock_buffer_* $name]
    for {set index 0} {$index < $count} {incr index} {
        set input [[$inst findITerm $pin] getNet]
        if {$own} {
            unset_dont_touch [get_nets [$input getName]]
            unset_dont_touch [get_cells $name]
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [$input getName] -load_pins [get_pins $name/$pin] \
            -location [list [vpf_microns $x] [vpf_microns $y]] -buffer_name clock_delay_buffer -net_name clock_delay
        if {$own} {
            set_dont_touch [get_nets [$input getName]]
            set_dont_touch [get_cells $name]
        }
    }
}

# Each branch takes buffers until its registers' mean is within half a buffer of the target: one on every late
# branch first, which measures each branch's step, then the rest at once, then one more where still short.
set means [lmap branch $branches { lindex [vpf_spread [lindex $branch 2]] 1 }]
set pads [lmap mean $means { expr {$target - $mean > 8.0 ? 1 : 0} }]
foreach branch $branches count $pads {
    vpf_pad [lindex $branch 0] [lindex $branch 1] $count
}
estimate_parasitics -placement
set more {}
foreach branch $branches before $means count $pads {
    set after [lindex [vpf_spread [lindex $branch 2]] 1]
    set step [expr {max(5.0, $after - $before)}]
    lappend more [expr {$count ? max(0, min(23, round(($target - $after) / $step))) : 0}]
}
foreach branch $branches count $more {
    vpf_pad [lindex $branch 0] [lindex $branch 1] $count
}
estimate_parasitics -placement
set last {}
foreach branch $branches {
    lappend last [expr {$target - [lindex [vpf_spread [lindex $branch 2]] 1] > 8.0 ? 1 : 0}]
}
foreach branch $branches count $last {
    vpf_pad [lindex $branch 0] [lindex $branch 1] $count
}
estimate_parasitics -placement
foreach branch $branches first $pads second $more third $last {
    lassign $branch name pin sinks
    lassign [vpf_spread $sinks] earliest mean latest
    puts [format "vpf_top clock: %s, %d registers, %.1f to %.1f ps (mean %.1f) after %d delay buffers" \
        $name [llength $sinks] $earliest $latest $mean [expr {$first + $second + $third}]]
}
detailed_placement

# chains ordered by clock leaf, as in the bank, so that only the hops between leaves see the tree's skew
source $::env(PROJECT_ROOT)/scripts/scan_restitch.tcl
estimate_parasitics -placement

# port budgets from the built tree, then repair. Setup repair is cut off after 1,000 moves, since the paths
# that it leaves are repaired again after global routing.
source $::env(TOP_SDC)
repair_timing_helper -setup -max_iterations 1000
# Hold repair may add buffers up to TOP_HOLD_BUFFER_PERCENT of the instances (the resizer's own limit is 20%).
repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
