# modes func and shift; the flow reads this file without SIGNOFF_MODE, times func and leaves the scan enable free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 909
}
set apb_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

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
set sram_cells [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drive and load
# The top's own views for its hand-off leave out the driving cell (TOP_VIEWS), which write_timing_model would
# count into every arc.
if {![info exists ::env(TOP_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# port budgets in ps; shift gives every port half the period
if {$mode eq "shift"} {
    set load_budget [expr {0.5 * $period}]
    set descriptor_budget [expr {0.5 * $period}]
    set channel_budget [expr {0.5 * $period}]
} else {
    set load_budget 364
    set descriptor_budget 409
    set channel_budget 318
}
set apb_budget [expr {0.5 * $apb_period}]
set scan_budget [expr {0.5 * $period}]

# load ports
set load_inputs [get_ports {ld*_req_valid ld*_req_data* ld*_rsp_ready}]
set load_outputs [get_ports {ld*_req_ready ld*_rsp_valid ld*_rsp_data* ld*_rsp_tag*}]
set_input_delay {*}$outside -max $load_budget $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max $load_budget $load_outputs
set_output_delay {*}$outside -min 0 $load_outputs

# descriptor port
set descriptor_inputs [get_ports {desc_valid desc_data*}]
set descriptor_outputs [get_ports desc_ready]
set_input_delay {*}$outside -max $descriptor_budget $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max $descriptor_budget $descriptor_outputs
set_output_delay {*}$outside -min 0 $descriptor_outputs

# channel ports
set channel_inputs [get_ports {ch*_req_ready ch*_fill_valid ch*_fill_data* ch*_fill_tag* ch*_qlevel*}]
set channel_outputs [get_ports {ch*_req_valid ch*_req_data* ch*_fill_ready}]
set_input_delay {*}$outside -max $channel_budget $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max $channel_budget $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# apb port
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports; the last chain holds the pclk registers
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_inputs [get_ports scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

# the banks' chains, scan_in and scan_out [0] to [31]
set bank_scan_inputs {}
set bank_scan_outputs {}
for {set chain 0} {$chain < [llength [get_pins u_bank*/scan_in*]]} {incr chain} {
    lappend bank_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend bank_scan_outputs [get_ports "scan_out\[$chain\]"]
}
if {$mode ne "shift"} {
    # These ports at the south edge reach banks as far as the north row. With the scan enable low the banks' scan
    # inputs load no register and their scan outputs carry nothing that is read, but the bank's timing model has
    # no arcs that depend on the enable, so outside shift mode they get no setup check. They keep their hold
    # check, and shift mode times them at 10 ns. make check-scan-ports proves both on the final netlists.
    set_false_path -setup -from $bank_scan_inputs
    # the banks' scan outputs, for the same reason, once the scan stitch has joined them to their ports (the
    # synthesized netlist leaves those ports tied low)
    set joined {}
    foreach net [get_nets -quiet -of_objects [get_pins -quiet u_bank*/scan_out*]] {
        lappend joined {*}[get_ports -quiet -of_objects $net] {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $joined]} {
        set_false_path -setup -to $bank_scan_outputs
    }
}

# The scan enable changes only between capture and shift, whose clock runs at 10 ns, so the flow gives its paths
# eleven cycles of clk and keeps their hold check at the launching edge. The scan shift testbench asserts that
# the clocks stay stopped for eleven cycles on either side of every change of scan_en.
if {$mode eq "flow"} {
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
    # The enable reaches the pclk registers too, where the bound on clk to pclk paths below would take
    # precedence over the multicycle path; the flow times it against clk alone. The testbench asserts that pclk
    # too stays stopped for eleven cycles of clk on either side of every change, and make check-scan-enable
    # bounds the delay to the pclk registers by those eleven cycles.
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
    # Shift paths into the scan inputs run at 10 ns as well. The spine's chains start at the south edge and may
    # reach the north, so they get the same eleven cycles, and keep their hold check. The testbench asserts that
    # shift edges are 10 ns apart and that scan_in changes eleven cycles less its 454.5 ps input delay before
    # each. On the pclk chain the eleven cycles are of pclk (110 ns), and only shift mode holds it to 10 ns.
    set shift_pins [get_pins -hierarchical */SI]
    if {[llength $shift_pins]} {
        set_multicycle_path -setup 11 -to $shift_pins
        set_multicycle_path -hold 10 -to $shift_pins
    }
}
set_input_delay {*}$apb_outside -max $apb_budget [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

# resets
# rst_n is asynchronous and enters only the clk reset synchronizer: bound it to one clk period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# no hold check on an asynchronous reset
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous, enters the pclk reset synchronizer and gates apb_pready with no flop between: bound both to one pclk period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period
# no hold check on an asynchronous reset
set_false_path -hold -from [get_ports presetn]

# apb crossing
# The request level passes vpf_sync into clk while the address, write data and strobes are held stable,
# so each pclk to clk path is bounded to one clk period to settle before the synchronized request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 909
# clk and pclk are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge passes vpf_sync into pclk while the read data is held until it falls,
# so each clk to pclk path is bounded to one clk period as well.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 909
# clk and pclk are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
