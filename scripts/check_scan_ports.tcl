source [file join [file dirname [info script]] check_faults.tcl]

# inputs
foreach name {SCAN_LEVEL NETLIST PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set level $::env(SCAN_LEVEL)
if {$level ni {vpf_bank vpf_top}} {
    give_up "SCAN_LEVEL must be vpf_bank or vpf_top, not $level"
}
set bank_lib [expr {[info exists ::env(BANK_LIB)] ? $::env(BANK_LIB) : ""}]
foreach file [concat $::env(NETLIST) $bank_lib] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# libraries of the slow corner; the top reads the bank's view, or finds the bank as a module of its netlist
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
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64} {
    read_liberty $nldm/$macro.lib
}
if {$bank_lib ne ""} {
    read_liberty $bank_lib
}
read_verilog $::env(NETLIST)
link_design $level

proc names {objects} {
    lsort -dictionary [lmap object $objects { get_full_name $object }]
}

proc count {number one many} {
    expr {$number == 1 ? "1 $one" : "$number $many"}
}

proc port_net {name} {
    set net [get_nets -quiet $name]
    if {$net eq "" || $name ni [names [get_ports -quiet -of_objects $net]]} {
        give_up "no net of port $name; the check follows no assign"
    }
    return $net
}

proc buffer_or_inverter {cell} {
    set lib [get_property $cell liberty_cell]
    expr {$lib ne "NULL" && ([$lib is_buffer] || [$lib is_inverter])}
}

# Loads at the end of a net's buffers and inverters, as "port NAME" or "pin NAME", and the number of those
# cells passed.
proc trace_loads {net} {
    set ends {}
    set passed 0
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                lappend ends [list port [get_full_name $port]]
            }
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {[buffer_or_inverter $cell]} {
                incr passed
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} { lappend nets $next }
                }
            } else {
                lappend ends [list pin [get_full_name $pin]]
            }
        }
    }
    list $ends $passed
}

# The driver behind a net's buffers and inverters, as "port NAME", "pin NAME", "none" or "several", and the
# number of inverters passed.
proc trace_driver {net} {
    set inverters 0
    while 1 {
        set drivers {}
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} { lappend drivers [list port [get_full_name $port]] }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [list pin [get_full_name $pin]]
        }
        if {[llength $drivers] != 1} {
            return [list [expr {[llength $drivers] ? "several" : "none"}] $inverters]
        }
        lassign [lindex $drivers 0] kind name
        if {$kind eq "port"} {
            return [list [lindex $drivers 0] $inverters]
        }
        set cell [get_cells -of_objects [get_pins $name]]
        if {![buffer_or_inverter $cell]} {
            return [list [lindex $drivers 0] $inverters]
        }
        if {[[get_property $cell liberty_cell] is_inverter]} {
            incr inverters
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        if {$net eq ""} {
            return [list none $inverters]
        }
    }
}

proc describe {end} {
    lassign $end kind name
    switch $kind {
        port { return "port $name" }
        pin { return "$name ([get_property [get_cells -of_objects [get_pins $name]] ref_name])" }
        default { return "$kind driver" }
    }
}

# where a scan enable comes from, when that is not scan_en itself
proc enable_fault {net} {
    if {$net eq ""} {
        return "unconnected"
    }
    lassign [trace_driver $net] driver inverters
    if {$driver ne {port scan_en}} {
        return "from [describe $driver], not from scan_en"
    }
    if {$inverters % 2} {
        return "from scan_en through an odd number of inverters ($inverters), so it is high while scan_en is low"
    }
    return ""
}

# The kit's scan flip-flops take SI only while SE is high (next_state !D with SE low), so a scan input is
# harmless while its enable follows scan_en.
proc scan_input_fault {pin} {
    set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
    set clock [get_pins -quiet $cell/CLK]
    set enable [get_pins -quiet $cell/SE]
    if {[get_property [get_pins $pin] lib_pin_name] ne "SI" || $enable eq "" || $clock eq "" ||
        ![get_property $clock is_register_clock]} {
        return "is not the scan input of a scan flip-flop"
    }
    set fault [enable_fault [get_nets -quiet -of_objects $enable]]
    expr {$fault eq "" ? "" : "has its scan enable $fault"}
}

proc bank_pin {pin name} {
    set pin [get_pins $pin]
    expr {[get_property [get_cells -of_objects $pin] ref_name] eq "vpf_bank" &&
          [string match $name [get_property $pin lib_pin_name]]}
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# bank: every scan input reaches only scan inputs of flip-flops whose enable is scan_en
if {$level eq "vpf_bank"} {
    if {[get_ports -quiet scan_en] eq ""} {
        give_up "no port scan_en"
    }
    set inputs [names [get_ports -quiet scan_in*]]
    if {![llength $inputs]} {
        give_up "no scan_in ports"
    }
    foreach name $inputs {
        lassign [trace_loads [port_net $name]] ends passed
        set flops {}
        foreach end $ends {
            lassign $end kind pin
            if {$kind eq "port"} {
                lappend faults "$name reaches output port $pin"
            } elseif {[set fault [scan_input_fault $pin]] ne ""} {
                lappend faults "$name reaches [describe $end], which $fault"
            } else {
                lappend flops $pin
            }
        }
        if {![llength $ends]} {
            lappend faults "$name loads nothing, so its chain is not stitched"
        }
        set through [count $passed "buffer or inverter" "buffers or inverters"]
        puts "$name: [count [llength $ends] load loads] through $through, scan inputs with scan_en: [join $flops {, }]"
    }
}

# top: the banks' scan ports join only the top's scan ports and scan inputs
if {$level eq "vpf_top"} {
    set banks [names [get_cells -quiet -filter "ref_name == vpf_bank" *]]
    if {![llength $banks]} {
        give_up "no vpf_bank instances in $::env(NETLIST)"
    }
    set wrong 0
    foreach bank $banks {
        set fault [enable_fault [get_nets -quiet -of_objects [get_pins $bank/scan_en]]]
        if {$fault ne ""} {
            lappend faults "$bank/scan_en is $fault"
            incr wrong
        }
    }
    puts "scan_en of [count [llength $banks] bank banks]: [expr {[llength $banks] - $wrong}] from scan_en"

    # the first ports, one for each bank scan input, as the constraints count them
    set chains [llength [get_pins u_bank*/scan_in*]]
    puts "bank scan inputs: $chains, scan_in\[0\] to scan_in\[[expr {$chains - 1}]\]"
    for {set chain 0} {$chain < $chains} {incr chain} {
        set name "scan_in\[$chain\]"
        lassign [trace_loads [port_net $name]] ends passed
        set reached {}
        set bank_inputs 0
        foreach end $ends {
            lassign $end kind pin
            if {$kind eq "port"} {
                lappend faults "$name reaches output port $pin"
            } elseif {[bank_pin $pin scan_in*]} {
                lappend reached $pin
                incr bank_inputs
            } elseif {[set fault [scan_input_fault $pin]] ne ""} {
                lappend faults "$name reaches [describe $end], which $fault"
            } else {
                lappend reached $pin
            }
        }
        if {!$bank_inputs} {
            lappend faults "$name reaches no bank scan input"
        }
        set through [count $passed "buffer or inverter" "buffers or inverters"]
        puts "$name: [count [llength $ends] load loads] through $through, [join $reached {, }]"
    }

    # each bank scan output, and each port that the constraints count as one
    set outputs {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend outputs "scan_out\[$chain\]"
    }
    foreach pin [names [get_pins u_bank*/scan_out*]] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        lassign [expr {$net eq "" ? {{} 0} : [trace_loads $net]}] ends passed
        set reached {}
        foreach end $ends {
            lassign $end kind load
            if {$kind eq "port" && $load in $outputs} {
                lappend reached "port $load"
            } elseif {$kind eq "port"} {
                lappend faults "$pin reaches port $load, which the constraints do not count as a bank scan output"
            } elseif {[bank_pin $load scan_in*]} {
                lappend reached $load
            } elseif {[set fault [scan_input_fault $load]] ne ""} {
                lappend faults "$pin reaches [describe $end], which $fault"
            } else {
                lappend reached $load
            }
        }
        if {![llength $ends]} {
            lappend faults "$pin drives nothing"
        }
        set through [count $passed "buffer or inverter" "buffers or inverters"]
        puts "$pin: [count [llength $ends] load loads] through $through, [join $reached {, }]"
    }
    foreach name $outputs {
        lassign [trace_driver [port_net $name]] driver inverters
        lassign $driver kind pin
        if {$kind ne "pin" || ![bank_pin $pin scan_out*]} {
            lappend faults "$name is driven by [describe $driver], not by a bank scan output"
        }
    }
}

stop_on_faults
if {$level eq "vpf_bank"} {
    puts "CHECK PASS: vpf_bank scan inputs load only scan inputs of flip-flops whose enable is scan_en"
} else {
    puts "CHECK PASS: vpf_top joins the bank scan inputs only to bank scan inputs, the bank scan outputs only to\
        scan_out\[0\] to scan_out\[[expr {$chains - 1}]\], and every bank's scan_en to scan_en"
}
