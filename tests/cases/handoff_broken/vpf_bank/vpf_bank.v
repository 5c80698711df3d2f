module vpf_bank (clk);
  input clk;
endmodule
