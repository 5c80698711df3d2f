# modes func and shift; the flow reads this file without SIGNOFF_MODE, times func and leaves the scan enable free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 909
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# The flow leaves the scan enable free, so that the shift paths between scan flip-flops get their hold repair
# beside the functional paths at the same edge.
if {$mode eq "shift"} {
    # shift mode runs with the scan enable held high
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
    # functional mode holds the scan enable low, as the interface requires
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drive and load
# The views for the top leave out the driving cell (BANK_VIEWS), which write_timing_model would count into
# every arc.
if {![info exists ::env(BANK_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inner edge to the spine
# The spine's register sits up to a bank row's distance from the inner edge, and the bank registers each input
# at the inner edge and drives each output from a register, so the spine keeps 60% of the period.
set inner_budget [expr {0.6 * $period}]
set inner_inputs [get_ports {rst_n scan_en scan_in* cfg_* dmd_* slot_* pf_valid pf_addr* pf_stream* pf_seq*}]
set inner_outputs [get_ports {scan_out* pf_ready ret_* evt_*}]
set_input_delay {*}$outside -max $inner_budget $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max $inner_budget $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# The scan enable changes only between capture and shift, whose clock runs at 10 ns, so the flow gives its paths
# eleven cycles of clk and keeps their hold check at the launching edge. The views for the top time it at one
# cycle, as the top's shift mode will. The scan shift testbench asserts that the clocks stay stopped for eleven
# cycles on either side of every change of scan_en.
if {$mode eq "flow" && ![info exists ::env(BANK_VIEWS)]} {
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
}

# channel port on the outer edge, abutting the channel controller
if {$mode eq "shift"} {
    set channel_budget 3498
} else {
    set channel_budget 318
}
set channel_inputs [get_ports {ch_req_ready ch_fill_valid ch_fill_data* ch_fill_tag* ch_qlevel*}]
set channel_outputs [get_ports {ch_req_valid ch_req_data* ch_fill_ready}]
set_input_delay {*}$outside -max $channel_budget $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max $channel_budget $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs
