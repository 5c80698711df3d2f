current_design vpf_bank
create_clock -name clk -period 909 [get_ports {clk}]
