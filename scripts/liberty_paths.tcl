set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# both levels flat, or the top's netlist with the bank's timing model (BANK_LIB)
if {$::env(LIBERTY_SIDE) eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
} else {
    set ::env(SIGNOFF_MODE) $mode
    source [file join [file dirname [info script]] check_faults.tcl]
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        source $::env(CHECK_CASE)
    }
    foreach name {TOP_NETLIST TOP_SPEF TOP_SDC BANK_LIB} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            give_up "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
        }
    }
    file mkdir $::env(CHECKS_DIR)

    # libraries of one corner, read as flat_design.tcl reads them, the clock gates' when conditions dropped
    set nldm $::env(PLATFORM_DIR)/lib/NLDM
    suppress_msg 1212
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
            lassign [split $group _] kind date
            foreach lib [glob $nldm/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib*] {
                if {$kind eq "SEQ"} {
                    set source [open $lib]
                    set text [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} [read $source] ""]
                    close $source
                    set lib $::env(CHECKS_DIR)/model_[file tail $lib]
                    set sink [open $lib.[pid] w]
                    puts $sink $text
                    close $sink
                    file rename -force $lib.[pid] $lib
                }
                read_liberty $lib
            }
        }
    }
    read_liberty $nldm/fakeram7_128x64.lib
    read_liberty $::env(BANK_LIB)
    puts "bank model $::env(BANK_LIB)"

    read_verilog $::env(TOP_NETLIST)
    link_design vpf_top
    set banks {}
    foreach inst [get_cells -quiet u_bank*] {
        if {[get_property $inst ref_name] eq "vpf_bank" && [get_property $inst liberty_cell] ne "NULL"} {
            lappend banks [get_full_name $inst]
        }
    }
    set banks [lsort -dictionary $banks]
    if {[llength $banks] != 8} {
        give_up "[llength $banks] bank copies take the model [file tail $::env(BANK_LIB)], not 8"
    }
    if {[catch {read_spef $::env(TOP_SPEF)} result]} {
        give_up "top parasitics not read: $result"
    }
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}

# flat_design.tcl sets a variable of this name itself
set side $::env(LIBERTY_SIDE)

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc worst_slack {delay args} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $delay {*}$args] {
        lappend slacks [$end slack]
    }
    if {![llength $slacks]} { return "" }
    ps [tcl::mathfunc::min {*}$slacks]
}

# port groups of the bank, as its constraints and its sign-off configuration group them
set groups {
    input rst_n
    input {scan_en scan_in*}
    input cfg_*
    input dmd_*
    input slot_*
    input pf_*
    input ch_*
    output scan_out*
    output pf_*
    output ret_*
    output evt_*
    output ch_*
}

# The model's inputs end at its setup and hold arcs, so they are endpoints there, and paths are taken to them.
set table [open $::env(CHECKS_DIR)/boundary_${side}_${mode}_$corner.tsv w]
puts $table "bank\tdirection\tports\tsetup_ps\thold_ps"
foreach bank $banks {
    set number [string range $bank 6 end]
    foreach {direction ports} $groups {
        set pins {}
        foreach port $ports {
            lappend pins {*}[get_pins -quiet $bank/$port -filter "direction == $direction"]
        }
        if {![llength $pins]} {
            lappend faults "$bank has no $direction pins $ports"
            continue
        }
        set through [expr {$side eq "model" && $direction eq "input" ? "-to" : "-through"}]
        puts $table "$number\t$direction\t$ports\t[worst_slack max $through $pins]\t[worst_slack min $through $pins]"
    }
}
close $table

# Clock arrival at each copy's clock pin, taken at the cells that the pin drives inside the bank, and insertion
# from there to the bank's flip-flop and SRAM clock pins, nominal as the insertion check judges it.
if {$side eq "flat"} {
    unset_timing_derate
    sta::worst_slack_cmd max
    set sinks [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[regexp {^(u_bank\d+)/} [get_full_name $pin] -> bank]} {
            dict lappend sinks $bank $pin
        }
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[regexp {^(u_bank\d+)/.*/(clk|rclk|wclk)$} [get_full_name $pin] -> bank]} {
                dict lappend sinks $bank $pin
            }
        }
    }
    set clocks [open $::env(CHECKS_DIR)/bank_clock_${mode}_$corner.tsv w]
    puts $clocks "bank\tpin_ps\tsinks\tfirst_ps\tmean_ps\tlast_ps"
    foreach bank $banks {
        set number [string range $bank 6 end]
        set entry {}
        foreach pin [get_pins -quiet -of_objects [get_nets $bank/clk] -filter "direction == input"] {
            lappend entry [get_property $pin arrival_max_rise]
        }
        if {![llength $entry] || ![dict exists $sinks $bank]} {
            lappend faults "$bank has no clock pin arrival or no clock sinks"
            continue
        }
        set entry [tcl::mathfunc::min {*}$entry]
        set delays {}
        foreach pin [dict get $sinks $bank] {
            lappend delays [expr {[get_property $pin arrival_max_rise] - $entry}]
        }
        puts $clocks [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f" $number $entry [llength $delays] [tcl::mathfunc::min {*}$delays] \
            [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [tcl::mathfunc::max {*}$delays]]
    }
    close $clocks
}

stop_on_faults
puts "CHECK PASS: port group slacks of [llength $banks] banks, $side, $mode at $corner"
