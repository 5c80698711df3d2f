source [file join [file dirname [info script]] check_faults.tcl]

# A case may change the inputs and limits here, and may define trunk_case, which alters the design once it is read.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# inputs
foreach name {TRUNK_ODB TRUNK_CORNER TRUNK_PARASITICS TRUNK_BANK_VIEWS TOP_SDC PLATFORM_DIR TRUNK_LATENCY_LIMIT_PS
    TRUNK_SPREAD_LIMIT_PS TRUNK_WIRE_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not given"
    }
}
set corner $::env(TRUNK_CORNER)
set parasitics $::env(TRUNK_PARASITICS)
set latency_limit $::env(TRUNK_LATENCY_LIMIT_PS)
set spread_limit $::env(TRUNK_SPREAD_LIMIT_PS)
if {$corner ni {SS FF}} {
    give_up "corner $corner is neither SS nor FF"
}
if {$parasitics ni {placement global_routing spef}} {
    give_up "parasitics $parasitics are neither placement, global_routing nor spef"
}
foreach limit [list $latency_limit $spread_limit] {
    if {![string is double -strict $limit]} {
        give_up "limit '$limit' is not a number"
    }
}
set bank_lib $::env(TRUNK_BANK_VIEWS)/vpf_bank_[expr {$corner eq "SS" ? "slow" : "fast"}].lib
set files [list $::env(TRUNK_ODB) $::env(TOP_SDC) $bank_lib]
if {$parasitics eq "spef"} {
    if {![info exists ::env(TRUNK_SPEF)] || $::env(TRUNK_SPEF) eq ""} {
        give_up "TRUNK_SPEF is not given"
    }
    lappend files $::env(TRUNK_SPEF)
}
foreach file $files {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# libraries of one corner, the stride history macros and the bank's view
set nldm $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $group _] kind date
        foreach lib [glob $nldm/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $bank_lib
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "vpf_top"} {
    give_up "$::env(TRUNK_ODB) holds [$block getName], not vpf_top"
}
if {[info commands trunk_case] ne ""} {
    trunk_case
}

# the flow's constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The kit's extraction rules hold one width a layer, so a wire of the trunk's rule (three times the minimum width)
# is extracted with the resistance of a minimum-width wire: T18's routed trunk had 12.5 ohm/um on M7. Before routing
# the clock nets are therefore estimated as minimum-width wires of the trunk's layer, and from a global route
# without the rule, which the router's estimate would otherwise take as a third of that resistance.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer $::env(TRUNK_WIRE_LAYER)
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    if {![grt::have_routes]} {
        give_up "$::env(TRUNK_ODB) holds no global route"
    }
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    estimate_parasitics -global_routing
} else {
    suppress_msg 1648 1650
    if {[catch {read_spef $::env(TRUNK_SPEF)} result]} {
        give_up "$::env(TRUNK_SPEF) not read: $result"
    }
}

# bank clock pins
set bank_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
    set inst [$block findInst u_bank$bank]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "vpf_bank"} {
        lappend faults "u_bank$bank is not a vpf_bank instance"
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend faults "u_bank$bank/clk is not connected"
        continue
    }
    lappend bank_pins u_bank$bank/clk
}
stop_on_faults

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# the output net of a buffer or inverter whose input is this pin
set repeaters [dict create]
proc repeater_output {iterm} {
    if {![$iterm isInputSignal]} {
        return ""
    }
    set master [[$iterm getInst] getMaster]
    if {![dict exists $::repeaters [$master getName]]} {
        set cell [get_lib_cells -quiet */[$master getName]]
        dict set ::repeaters [$master getName] \
            [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    if {![dict get $::repeaters [$master getName]]} {
        return ""
    }
    foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            return [$other getNet]
        }
    }
    return ""
}

proc reaches_bank {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "vpf_bank"
            && [[$iterm getMTerm] getName] eq "clk"} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set output [repeater_output $iterm]
        if {$output ne "" && [reaches_bank $output [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Trunk: the clk port's net, then every net driven by a buffer or an inverter whose input lies on the trunk and
# whose output still reaches a bank clock pin. Each net keeps its driver's input pin and its loads on the way to
# the banks.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "port clk is missing or unconnected"
}
set segments [list [list [$port getNet] ""]]
set trunk {}
set reached {}
while {[llength $segments]} {
    set segments [lassign $segments segment]
    lassign $segment net input
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "vpf_bank"} {
            if {[[$iterm getMTerm] getName] eq "clk"} {
                lappend loads [pin_name $iterm]
                lappend reached [pin_name $iterm]
            }
            continue
        }
        set output [repeater_output $iterm]
        if {$output ne "" && [reaches_bank $output 8]} {
            lappend loads [pin_name $iterm]
            lappend segments [list $output [pin_name $iterm]]
        }
    }
    lappend trunk [list $net $input $loads]
}
foreach pin $bank_pins {
    if {$pin ni $reached} {
        lappend faults "$pin is not reached from clk through buffers"
    }
}
stop_on_faults

# length of the net's wire, routed or global route, by layer; none before routing
proc wire_length {net parasitics} {
    if {[$net getWire] ne "NULL"} {
        set stage detailed
    } elseif {$parasitics eq "global_routing"} {
        set stage global
    } else {
        return [list - -]
    }
    utl::redirectStringBegin
    report_wire_length -net [$net getName] -${stage}_route -verbose
    set text [utl::redirectStringEnd]
    if {![regexp "$stage route wire length: (\\S+?) ?um" $text -> length] || ![string is double -strict $length]} {
        give_up "$stage route length of [$net getName] not read from '[string trim $text]'"
    }
    set layers {}
    foreach {line layer part} [regexp -all -inline {Layer (\S+)\s*:\s*(\S+) ?um} $text] {
        if {$part >= 1.0} { lappend layers "$layer [format %.0f $part]" }
    }
    return [list $length [join $layers ", "]]
}

# half the perimeter of the box around the net's pins
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# a timing figure of a pin, the clk port's own pin included, which must be a number
proc figure {pin property} {
    set object [expr {$pin eq "clk" ? [sta::get_port_pin [get_ports clk]] : [get_pins $pin]}]
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        lappend ::faults "$pin has no $property from clk"
        return 0.0
    }
    return $value
}

# the bank pins' latest arrival with the constraints' late derate, then every figure nominal
set derated [tcl::mathfunc::max {*}[lmap pin $bank_pins { figure $pin arrival_max_rise }]]
unset_timing_derate

puts [format "trunk of %s at %s, parasitics %s" [file tail $::env(TRUNK_ODB)] $corner \
    [expr {$parasitics eq "spef" ? [file tail $::env(TRUNK_SPEF)] : "estimated from $parasitics"}]]
puts [format "%-16s %-22s %-21s %5s %7s %7s %7s %6s %6s %8s %7s  %s" net driver cell loads span_um wire_um cap_fF \
    drv_ps wire_ps slew_ps arrival layers]
set scene [sta::cmd_scene]
foreach segment $trunk {
    lassign $segment net input loads
    set name [$net getName]
    if {$input eq ""} {
        set driver clk
        set cell port
        set output clk
        set driver_delay [figure clk arrival_max_rise]
    } else {
        set inst [$block findInst [lindex [split $input /] 0]]
        set driver [$inst getName]
        set cell [[$inst getMaster] getName]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} { set output [pin_name $iterm] }
        }
        if {$output eq ""} {
            give_up "$driver drives $name from no output pin"
        }
        set driver_delay [expr {[figure $output arrival_max_rise] - [figure $input arrival_max_rise]}]
    }
    set slew [figure $output slew_max_rise]
    set wire_delay 0.0
    set load_slew 0.0
    foreach load $loads {
        set wire_delay [expr {max($wire_delay, [figure $load arrival_max_rise] - [figure $output arrival_max_rise])}]
        set load_slew [expr {max($load_slew, [figure $load slew_max_rise])}]
    }
    set capacitance [expr {[[get_nets $name] capacitance $scene max] * 1e15}]
    lassign [wire_length $net $parasitics] length layers
    puts [format "%-16s %-22s %-21s %5d %7.1f %7s %7.1f %6.1f %6.1f %8s %7.1f  %s" $name $driver $cell [llength $loads] \
        [pin_span $net] $length $capacitance $driver_delay $wire_delay [format "%.0f/%.0f" $slew $load_slew] \
        [expr {[figure $output arrival_max_rise] + $wire_delay}] $layers]
}

# each bank pin, then the latest and the spread
set times {}
foreach pin $bank_pins {
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
        lappend faults "$pin is not reached by clk alone"
        continue
    }
    set time [figure $pin arrival_max_rise]
    lappend times $time
    puts [format "bank pin %-12s %7.1f ps  slew %5.1f ps" $pin $time [figure $pin slew_max_rise]]
}
stop_on_faults
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set spread [expr {$latest - $earliest}]
puts [format "vpf_top trunk at %s: bank pins %.1f to %.1f ps, spread %.1f ps (latest %.1f ps with the late derate)" \
    $corner $earliest $latest $spread $derated]

if {$corner eq "SS"} {
    if {$latest > $latency_limit} {
        lappend faults [format "bank pin arrival %.1f ps exceeds %s ps at SS" $latest $latency_limit]
    }
    if {$spread > $spread_limit} {
        lappend faults [format "bank pin spread %.1f ps exceeds %s ps at SS" $spread $spread_limit]
    }
}
stop_on_faults
puts "CHECK PASS: trunk at $corner[expr {$corner eq {SS} ? {} : {, reported only}}]"
