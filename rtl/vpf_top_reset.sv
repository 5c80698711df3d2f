module vpf_top_reset
  import vpf_pkg::*;
#(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,

  output logic [UNITS-1:0] unit_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             ready_release,
  output logic             desc_release,
  output logic             clk_in_reset,
  output logic             apb_rst_n
);

  logic clk_sync_n;
  logic clk_stage_n;
  logic clk_late_n;
  logic [4:0] release_chain;
  logic pclk_sync_n;

  // clk domain
  vpf_reset_sync u_sync_clk (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (clk_sync_n)
  );

  always_ff @(posedge clk) begin
    clk_stage_n <= clk_sync_n;
    clk_late_n <= clk_stage_n;
  end

  // banks enter reset a stage early and leave it a stage late, for a cycle of margin on the reset timing at the ports
  always_ff @(posedge clk) begin
    unit_rst_n <= {UNITS{clk_stage_n}};
    bank_rst_n <= {BANKS{clk_sync_n && clk_late_n}};
  end

  // ready outputs rise one stage after the banks leave reset, and fall with the spine
  always_ff @(posedge clk) begin
    release_chain <= {release_chain[3:0], 1'b1} & {5{clk_stage_n}};
  end

  assign ready_release = release_chain[3];
  assign desc_release = release_chain[4];
  assign clk_in_reset = !clk_stage_n;

  // pclk domain
  vpf_reset_sync u_sync_pclk (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (pclk_sync_n)
  );

  always_ff @(posedge pclk) begin
    apb_rst_n <= pclk_sync_n;
  end

endmodule
