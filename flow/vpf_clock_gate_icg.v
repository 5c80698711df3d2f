module vpf_clock_gate_icg (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
