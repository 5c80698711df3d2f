module vpf_top_distribute
  import vpf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // port request registers and their next state
  input  logic [PORTS-1:0]                       next_valid,
  input  logic [PORTS-1:0][2:0]                  next_bank,
  input  logic [PORTS-1:0]                       port_valid,
  input  logic [PORTS-1:0][BANK_ADDR_W-1:0]      port_addr,
  input  logic [PORTS-1:0][TAG_W-1:0]            port_tag,
  input  logic [PORTS-1:0][2:0]                  port_rid,
  input  logic [PORTS-1:0][STREAM_W-1:0]         port_stream,
  input  logic [PORTS-1:0]                       port_index,

  // arbitration result
  output logic [PORTS-1:0]                       hold,
  output logic [PORTS-1:0]                       port_go,

  // demand to the banks
  output logic [BANKS-1:0]                       dmd_valid,
  output logic [BANKS-1:0]                       dmd_port,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]      dmd_addr,
  output logic [BANKS-1:0][TAG_W-1:0]            dmd_tag,
  output logic [BANKS-1:0][2:0]                  dmd_rid,
  output logic [BANKS-1:0][STREAM_W-1:0]         dmd_stream,
  output logic [BANKS-1:0]                       dmd_index
);

  logic             held1_q;
  logic             collision_q;
  logic [BANKS-1:0] target0_q;
  logic [BANKS-1:0] target1_q;
  logic [BANKS-1:0] from_port0;
  logic [BANKS-1:0] from_port1;

  // bank compare and decode are taken from the next state, so only the select crosses the spine
  always_ff @(posedge clk) begin
    collision_q <= next_valid[0] && next_valid[1] && (next_bank[0] == next_bank[1]);
    for (int b = 0; b < BANKS; b++) begin
      target0_q[b] <= next_valid[0] && (next_bank[0] == 3'(b));
      target1_q[b] <= next_valid[1] && (next_bank[1] == 3'(b));
    end
  end

  // port 0 wins a fresh collision, a held request always wins
  assign hold[0] = collision_q && held1_q;
  assign hold[1] = collision_q && !held1_q;
  assign port_go = port_valid & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held1_q <= 1'b0;
    else
      held1_q <= hold[1];
  end

  // per-bank select between the two demand buses
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign from_port0[b] = target0_q[b] && !hold[0];
    assign from_port1[b] = target1_q[b] && !hold[1];
    assign dmd_valid[b] = from_port0[b] || from_port1[b];
    assign dmd_port[b] = from_port1[b];
    assign dmd_addr[b] = from_port1[b] ? port_addr[1] : port_addr[0];
    assign dmd_tag[b] = from_port1[b] ? port_tag[1] : port_tag[0];
    assign dmd_rid[b] = from_port1[b] ? port_rid[1] : port_rid[0];
    assign dmd_stream[b] = from_port1[b] ? port_stream[1] : port_stream[0];
    assign dmd_index[b] = from_port1[b] ? port_index[1] : port_index[0];
  end

endmodule
