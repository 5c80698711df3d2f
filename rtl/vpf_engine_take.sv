module vpf_engine_take
  import vpf_pkg::*;
(
  input  logic [PORTS-1:0] transfer,
  input  logic [PORTS-1:0] eligible,
  output logic [PORTS-1:0] take
);

  assign take = transfer & eligible;

endmodule
