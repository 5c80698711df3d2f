# Every instance of the clock gate wrapper (slang names one module per instance) becomes the kit's ICGx4,
# whose latch and test enable match the wrapper's behaviour.
read_verilog $::env(PROJECT_ROOT)/flow/vpf_clock_gate_icg.v
chtype -set vpf_clock_gate_icg t:vpf_clock_gate*
hierarchy -check -top $::env(DESIGN_NAME)
