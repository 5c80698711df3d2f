module vpf_stream_engine
  import vpf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // descriptors
  input  logic                                  desc_valid,
  output logic                                  desc_ready,
  input  logic [127:0]                          desc_data,

  // limits
  input  logic                                  cfg_pf_enable,
  input  logic                                  cfg_gather_enable,
  input  logic [DIST_W-1:0]                     cfg_dist_start,
  input  logic [DIST_W-1:0]                     cfg_dist_min,
  input  logic [DIST_W-1:0]                     cfg_dist_max,

  // reports from the banks
  input  logic [BANKS-1:0]                      evt_valid,
  input  logic [BANKS-1:0][1:0]                 evt_kind,
  input  logic [BANKS-1:0][STREAM_W-1:0]        evt_stream,
  input  logic [BANKS-1:0][SEQ_W-1:0]           evt_seq,

  // response transfers at the load ports, for index loads
  input  logic [PORTS-1:0]                      snoop_valid,
  input  logic [PORTS-1:0]                      snoop_index,
  input  logic [PORTS-1:0][STREAM_W-1:0]        snoop_stream,
  input  logic [PORTS-1:0][DATA_W-1:0]          snoop_data,

  // prefetches to the banks
  output logic [BANKS-1:0]                      pf_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]     pf_addr,
  output logic [BANKS-1:0][STREAM_W-1:0]        pf_stream,
  output logic [BANKS-1:0][SEQ_W-1:0]           pf_seq,
  input  logic [BANKS-1:0]                      pf_ready,

  // counter pulses
  output logic                                  count_descriptor,
  output logic [BANKS-1:0]                      count_gather_dropped
);

endmodule
