module vpf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // synthesis maps this module onto the kit's integrated clock gate
  always_latch begin
    if (!clk)
      enable_latched = enable || test_enable;
  end

  assign gated_clk = clk && enable_latched;

endmodule
