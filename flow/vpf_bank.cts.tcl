# Clock wires are estimated on M5, where the tree runs, instead of the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# Clock gates are swapped to SLVT, the fastest ICGx4, because the gated branches set the insertion that the
# free ones are balanced to.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICGx\d+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> gate]} {
        $inst swapMaster [$db findMaster ${gate}_ASAP7_75t_SL]
    }
}

# The tree builder would put the SRAMs on a tree of their own, clocked well before the flip-flops. Their clock
# pins leave the clock nets here and join the register tree once it is built (vpf_bank.post_cts.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
        foreach iterm [[$port getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} continue
            lappend ::sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# the in-flight table keeps its padding through the detailed placements of this stage
source $::env(TABLE_PADDING_TCL)
