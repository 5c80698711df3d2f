# A bank that check_scan_ports.tcl must reject: the flip-flop at the head of chain 1 takes its scan enable from a
# tie cell, so that scan_in[1] loads it while scan_en is low.
# expect CHECK FAIL: scan_in[1] reaches
# expect has its scan enable from case_tie/H (TIEHIx1_ASAP7_75t_R), not from scan_en
lassign [trace_loads [port_net {scan_in[1]}]] ends
set flop [get_cells -of_objects [get_pins [lindex $ends 0 1]]]
set enable [get_pins [get_full_name $flop]/SE]
disconnect_pin [get_full_name [get_nets -of_objects $enable]] $enable
make_instance case_tie [get_lib_cells */TIEHIx1_ASAP7_75t_R]
make_net case_high
connect_pin case_high case_tie/H
connect_pin case_high $enable
