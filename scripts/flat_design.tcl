set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ::env(SIGNOFF_MODE) $mode
source [file join [file dirname [info script]] check_faults.tcl]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# inputs
foreach name {BANK_NETLIST TOP_NETLIST BANK_SPEF TOP_SPEF TOP_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
    }
}
file mkdir $::env(CHECKS_DIR)

# libraries of one corner, as the flow lists them
set nldm $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $group _] kind date
        lappend libs {*}[glob $nldm/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib*]
    }
}

# The kit's clock gates carry a when condition on their clock arcs, and OpenSTA passes no clock edge through a
# gate whose enable is held by case analysis (scan_en in shift), so the copies read here drop it.
foreach lib $libs {
    if {[string match *_SEQ_* $lib]} {
        set source [open $lib]
        set text [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} [read $source] ""]
        close $source
        set lib $::env(CHECKS_DIR)/[file tail $lib]
        set sink [open $lib.[pid] w]
        puts $sink $text
        close $sink
        file rename -force $lib.[pid] $lib
    }
    read_liberty $lib
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64} {
    read_liberty $nldm/$macro.lib
}

# both levels, the bank as a module of the top
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vpf_top

set banks {}
foreach inst [get_cells -quiet u_bank*] {
    if {[get_property $inst ref_name] eq "vpf_bank" && [get_property $inst is_hierarchical]} {
        lappend banks [get_full_name $inst]
    }
}
set banks [lsort -dictionary $banks]
for {set bank 0} {$bank < 8} {incr bank} {
    if {"u_bank$bank" ni $banks} {
        lappend faults "u_bank$bank is not linked to the bank's netlist"
    }
}
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
}
add_faults $unlinked "instance %s has no cell" "more instances have no cell"
stop_on_faults

# parasitics: each bank copy, then the top
# Names that a file holds and the netlist lacks are counted by the annotation check below, so the reader's
# warning for each is kept quiet.
suppress_msg 1648 1650
foreach bank $banks {
    if {[catch {read_spef -path $bank $::env(BANK_SPEF)} result]} {
        lappend faults "bank parasitics for $bank not read: $result"
    }
}
if {[catch {read_spef $::env(TOP_SPEF)} result]} {
    lappend faults "top parasitics not read: $result"
}

# Every driver with a load must be annotated. A net that crosses a bank's edge is annotated on each side by its
# own level's file, which OpenSTA reports as partial, so only loads missing on the driver's own side count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set bare {}
set partial {}
set section ""
foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count part]} {
        set section [expr {$part eq "" ? "bare" : "partial"}]
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
        set current $driver
        if {$section eq "bare"} { lappend bare $driver }
    } elseif {[regexp {^  (\S.*)$} $line -> load] && $section eq "partial"} {
        set driver_side [expr {[regexp {^(u_bank\d+)/} $current -> side] ? $side : "top"}]
        set load_side [expr {[regexp {^(u_bank\d+)/} $load -> side] ? $side : "top"}]
        if {$driver_side eq $load_side} { lappend partial "$current to $load" }
    }
}
set unread {}
foreach driver $bare {
    set object [get_ports -quiet $driver]
    if {[llength $object]} {
        set net [get_nets -quiet $driver]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    }
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unread $driver
    }
}
add_faults $unread "net of %s has no parasitics" "more driven nets have no parasitics"
add_faults $partial "no parasitics from %s" "more loads lack parasitics on their driver's level"
stop_on_faults

# constraints of the top, with propagated clocks once a tree is built
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(TOP_SDC)

# The top's file derates only its own SRAMs. The bank's SRAMs, whose views are typical only too, take the
# 10% that the bank's own file gives them.
set bank_sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $bank_sram_cells
set_timing_derate -late -cell_delay 1.10 $bank_sram_cells
if {$propagated} {
    set_propagated_clock [all_clocks]
} else {
    puts "note: clocks are ideal, as before a clock tree"
}
