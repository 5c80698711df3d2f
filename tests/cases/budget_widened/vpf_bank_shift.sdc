current_design vpf_bank
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dmd_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_table/leader[225]$_DFFE_PP_/CLK}] [get_ports {dmd_valid}]
set_input_delay 6000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_table/leader[225]$_DFFE_PP_/CLK}] [get_ports {dmd_valid}]
set_load -pin_load 4.0000 [get_ports {ret_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_table/leader[225]$_DFFE_PP_/CLK}] [get_ports {ret_valid}]
set_output_delay 6000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_table/leader[225]$_DFFE_PP_/CLK}] [get_ports {ret_valid}]
