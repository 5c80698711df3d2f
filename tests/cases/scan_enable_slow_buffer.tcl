# A top that check_scan_enable.tcl must reject: the input buffer of scan_en takes 10 ns, longer than the eleven
# cycles of clk for which the tester keeps pclk stopped.
# expect CHECK FAIL: scan_en reaches
set buffer [get_cells -of_objects [lindex [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] 0]]
set_assigned_delay -cell -max -from [get_pins [get_full_name $buffer]/A] -to [get_pins [get_full_name $buffer]/Y] 10000
