module vpf_bank
  import vpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // limits
  input  logic [2:0]             cfg_bank_id,
  input  logic                   cfg_pf_enable,
  input  logic [QLEVEL_W-1:0]    cfg_qlevel_limit,

  // demand in
  input  logic                   dmd_valid,
  input  logic                   dmd_port,
  input  logic [BANK_ADDR_W-1:0] dmd_addr,
  input  logic [TAG_W-1:0]       dmd_tag,
  input  logic [2:0]             dmd_rid,
  input  logic [STREAM_W-1:0]    dmd_stream,
  input  logic                   dmd_index,

  // miss-return grant in
  input  logic                   slot_valid,
  input  logic                   slot_port,

  // prefetch in
  input  logic                   pf_valid,
  input  logic [BANK_ADDR_W-1:0] pf_addr,
  input  logic [STREAM_W-1:0]    pf_stream,
  input  logic [SEQ_W-1:0]       pf_seq,
  output logic                   pf_ready,

  // return out
  output logic                   ret_valid,
  output logic                   ret_port,
  output logic                   ret_hit,
  output logic [TAG_W-1:0]       ret_tag,
  output logic [2:0]             ret_rid,
  output logic [STREAM_W-1:0]    ret_stream,
  output logic                   ret_index,
  output logic [DATA_W-1:0]      ret_data,
  output logic [PORTS-1:0]       ret_pending,

  // events out
  output logic                   evt_valid,
  output logic [1:0]             evt_kind,
  output logic [STREAM_W-1:0]    evt_stream,
  output logic [SEQ_W-1:0]       evt_seq,
  output logic                   evt_hit,
  output logic                   evt_miss,
  output logic                   evt_demand_sent,
  output logic                   evt_pf_sent,
  output logic                   evt_stale_fill,
  output logic                   evt_reserve_low,
  output logic                   evt_fill_overdue,

  // channel
  output logic                   ch_req_valid,
  input  logic                   ch_req_ready,
  output logic [55:0]            ch_req_data,
  input  logic                   ch_fill_valid,
  output logic                   ch_fill_ready,
  input  logic [DATA_W-1:0]      ch_fill_data,
  input  logic [7:0]             ch_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch_qlevel
);

endmodule
