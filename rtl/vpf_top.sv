module vpf_top
  import vpf_pkg::*;
(
  // clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // load port 0
  input  logic                   ld0_req_valid,
  output logic                   ld0_req_ready,
  input  logic [63:0]            ld0_req_data,
  output logic                   ld0_rsp_valid,
  input  logic                   ld0_rsp_ready,
  output logic [DATA_W-1:0]      ld0_rsp_data,
  output logic [TAG_W-1:0]       ld0_rsp_tag,

  // load port 1
  input  logic                   ld1_req_valid,
  output logic                   ld1_req_ready,
  input  logic [63:0]            ld1_req_data,
  output logic                   ld1_rsp_valid,
  input  logic                   ld1_rsp_ready,
  output logic [DATA_W-1:0]      ld1_rsp_data,
  output logic [TAG_W-1:0]       ld1_rsp_tag,

  // descriptors
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [127:0]           desc_data,

  // channel 0
  output logic                   ch0_req_valid,
  input  logic                   ch0_req_ready,
  output logic [55:0]            ch0_req_data,
  input  logic                   ch0_fill_valid,
  output logic                   ch0_fill_ready,
  input  logic [DATA_W-1:0]      ch0_fill_data,
  input  logic [7:0]             ch0_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch0_qlevel,

  // channel 1
  output logic                   ch1_req_valid,
  input  logic                   ch1_req_ready,
  output logic [55:0]            ch1_req_data,
  input  logic                   ch1_fill_valid,
  output logic                   ch1_fill_ready,
  input  logic [DATA_W-1:0]      ch1_fill_data,
  input  logic [7:0]             ch1_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch1_qlevel,

  // channel 2
  output logic                   ch2_req_valid,
  input  logic                   ch2_req_ready,
  output logic [55:0]            ch2_req_data,
  input  logic                   ch2_fill_valid,
  output logic                   ch2_fill_ready,
  input  logic [DATA_W-1:0]      ch2_fill_data,
  input  logic [7:0]             ch2_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch2_qlevel,

  // channel 3
  output logic                   ch3_req_valid,
  input  logic                   ch3_req_ready,
  output logic [55:0]            ch3_req_data,
  input  logic                   ch3_fill_valid,
  output logic                   ch3_fill_ready,
  input  logic [DATA_W-1:0]      ch3_fill_data,
  input  logic [7:0]             ch3_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch3_qlevel,

  // channel 4
  output logic                   ch4_req_valid,
  input  logic                   ch4_req_ready,
  output logic [55:0]            ch4_req_data,
  input  logic                   ch4_fill_valid,
  output logic                   ch4_fill_ready,
  input  logic [DATA_W-1:0]      ch4_fill_data,
  input  logic [7:0]             ch4_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch4_qlevel,

  // channel 5
  output logic                   ch5_req_valid,
  input  logic                   ch5_req_ready,
  output logic [55:0]            ch5_req_data,
  input  logic                   ch5_fill_valid,
  output logic                   ch5_fill_ready,
  input  logic [DATA_W-1:0]      ch5_fill_data,
  input  logic [7:0]             ch5_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch5_qlevel,

  // channel 6
  output logic                   ch6_req_valid,
  input  logic                   ch6_req_ready,
  output logic [55:0]            ch6_req_data,
  input  logic                   ch6_fill_valid,
  output logic                   ch6_fill_ready,
  input  logic [DATA_W-1:0]      ch6_fill_data,
  input  logic [7:0]             ch6_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch6_qlevel,

  // channel 7
  output logic                   ch7_req_valid,
  input  logic                   ch7_req_ready,
  output logic [55:0]            ch7_req_data,
  input  logic                   ch7_fill_valid,
  output logic                   ch7_fill_ready,
  input  logic [DATA_W-1:0]      ch7_fill_data,
  input  logic [7:0]             ch7_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch7_qlevel,

  // apb
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ROWS = 4;
  localparam int COUNTERS = 12;

  // synchronous reset copies, one per spine unit
  localparam int UNIT_PORT0 = 0;
  localparam int UNIT_PORT1 = 1;
  localparam int UNIT_DISTRIBUTE = 2;
  localparam int UNIT_GRANT = 3;
  localparam int UNIT_ROW = 4;
  localparam int UNIT_RESPONSE0 = 8;
  localparam int UNIT_RESPONSE1 = 9;
  localparam int UNIT_COUNTERS = 10;
  localparam int UNIT_REGISTERS = 11;
  localparam int UNIT_ENGINE = 12;
  localparam int UNITS = 13;

  logic [UNITS-1:0]                      unit_rst_n;
  logic [BANKS-1:0]                      bank_rst_n;
  logic                                  ready_release;
  logic                                  desc_release;
  logic                                  clk_in_reset;
  logic                                  apb_rst_n;

  // port request registers
  logic [PORTS-1:0]                      next_valid;
  logic [PORTS-1:0][2:0]                 next_bank;
  logic [PORTS-1:0]                      port_valid;
  logic [PORTS-1:0][BANK_ADDR_W-1:0]     port_addr;
  logic [PORTS-1:0][TAG_W-1:0]           port_tag;
  logic [PORTS-1:0][2:0]                 port_rid;
  logic [PORTS-1:0][STREAM_W-1:0]        port_stream;
  logic [PORTS-1:0]                      port_index;
  logic [PORTS-1:0]                      hold;
  logic [PORTS-1:0]                      port_go;
  logic                                  go;
  logic                                  go_next;
  logic [PORTS-1:0]                      stop;
  logic [PORTS-1:0]                      stop_next;

  // demand and grants to the banks
  logic [BANKS-1:0]                      dmd_valid;
  logic [BANKS-1:0]                      dmd_port;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]     dmd_addr;
  logic [BANKS-1:0][TAG_W-1:0]           dmd_tag;
  logic [BANKS-1:0][2:0]                 dmd_rid;
  logic [BANKS-1:0][STREAM_W-1:0]        dmd_stream;
  logic [BANKS-1:0]                      dmd_index;
  logic [BANKS-1:0]                      slot_valid;
  logic [BANKS-1:0]                      slot_port;
  logic [BANKS-1:0]                      slot_ack_valid;
  logic [BANKS-1:0][ENTRY_W-1:0]         slot_ack_entry;
  logic [BANKS-1:0]                      slot_ack_taken;

  // prefetches
  logic [BANKS-1:0]                      pf_valid;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]     pf_addr;
  logic [BANKS-1:0][STREAM_W-1:0]        pf_stream;
  logic [BANKS-1:0][SEQ_W-1:0]           pf_seq;
  logic [BANKS-1:0]                      pf_ready;

  // bank returns
  logic [BANKS-1:0]                      ret_valid;
  logic [BANKS-1:0]                      ret_port;
  logic [BANKS-1:0]                      ret_hit;
  logic [BANKS-1:0][TAG_W-1:0]           ret_tag;
  logic [BANKS-1:0][2:0]                 ret_rid;
  logic [BANKS-1:0][STREAM_W-1:0]        ret_stream;
  logic [BANKS-1:0]                      ret_index;
  logic [BANKS-1:0][DATA_W-1:0]          ret_data;
  logic [BANKS-1:0][ENTRY_W-1:0]         ret_entry;
  logic [BANKS-1:0][PORTS-1:0]           ret_pending;

  // bank reports and status
  logic [BANKS-1:0]                      evt_valid;
  logic [BANKS-1:0][1:0]                 evt_kind;
  logic [BANKS-1:0][STREAM_W-1:0]        evt_stream;
  logic [BANKS-1:0][SEQ_W-1:0]           evt_seq;
  logic [BANKS-1:0]                      evt_hit;
  logic [BANKS-1:0]                      evt_miss;
  logic [BANKS-1:0]                      evt_demand_sent;
  logic [BANKS-1:0]                      evt_pf_sent;
  logic [BANKS-1:0]                      evt_stale_fill;
  logic [BANKS-1:0]                      evt_reserve_low;
  logic [BANKS-1:0]                      evt_fill_overdue;
  logic [BANKS-1:0][BANK_CHAINS-1:0]     bank_scan_out;
  logic [BANKS-1:0][55:0]                bank_req_data;

  // row return registers
  logic [ROWS-1:0][PORTS-1:0]            row_valid;
  logic [ROWS-1:0][PORTS-1:0]            row_hit;
  logic [ROWS-1:0][PORTS-1:0][TAG_W-1:0] row_tag;
  logic [ROWS-1:0][PORTS-1:0][2:0]       row_rid;
  logic [ROWS-1:0][PORTS-1:0][2:0]       row_bank;
  logic [ROWS-1:0][PORTS-1:0][ENTRY_W-1:0] row_entry;
  logic [ROWS-1:0][PORTS-1:0][STREAM_W-1:0] row_stream;
  logic [ROWS-1:0][PORTS-1:0]            row_index;
  logic [ROWS-1:0][PORTS-1:0][DATA_W-1:0] row_data;

  // port response registers
  logic [PORTS-1:0]                      stalled;
  logic [PORTS-1:0]                      discard;
  logic [PORTS-1:0][2:0]                 discard_rid;
  logic [PORTS-1:0]                      ack_valid;
  logic [PORTS-1:0][2:0]                 ack_bank;
  logic [PORTS-1:0][ENTRY_W-1:0]         ack_entry;
  logic [PORTS-1:0]                      ack_taken;
  logic [PORTS-1:0]                      replayed;
  logic [PORTS-1:0]                      snoop_valid;
  logic [PORTS-1:0]                      snoop_index;
  logic [PORTS-1:0][STREAM_W-1:0]        snoop_stream;
  logic [PORTS-1:0][DATA_W-1:0]          snoop_data;

  // counters and limits
  logic [COUNTERS-1:0][31:0]             count;
  logic                                  count_descriptor;
  logic [BANKS-1:0]                      count_gather_dropped;
  logic                                  cfg_pf_enable;
  logic                                  cfg_gather_enable;
  logic [DIST_W-1:0]                     cfg_dist_start;
  logic [DIST_W-1:0]                     cfg_dist_min;
  logic [DIST_W-1:0]                     cfg_dist_max;
  logic [QLEVEL_W-1:0]                   cfg_qlevel_limit;
  logic [BANKS-1:0][QLEVEL_W-1:0]        bank_qlevel_limit;

  // apb crossing
  logic                                  apb_request;
  logic [4:0]                            apb_word;
  logic                                  apb_write;
  logic [7:0]                            apb_wdata;
  logic                                  apb_wstrb;
  logic                                  apb_acknowledge;
  logic [31:0]                           apb_rdata;
  logic                                  apb_error;

  // descriptors
  logic                                  engine_desc_ready;

  // resets
  vpf_top_reset #(
    .UNITS (UNITS)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .unit_rst_n    (unit_rst_n),
    .bank_rst_n    (bank_rst_n),
    .ready_release (ready_release),
    .desc_release  (desc_release),
    .clk_in_reset  (clk_in_reset),
    .apb_rst_n     (apb_rst_n)
  );

  // load port front ends
  vpf_top_port u_port0 (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_PORT0]),
    .req_valid   (ld0_req_valid),
    .req_ready   (ld0_req_ready),
    .req_data    (ld0_req_data),
    .go          (go),
    .go_next     (go_next),
    .hold        (hold[0]),
    .stop        (stop[0]),
    .stop_next   (stop_next[0]),
    .discard     (discard[0]),
    .discard_rid (discard_rid[0]),
    .replayed    (replayed[0]),
    .next_valid  (next_valid[0]),
    .next_bank   (next_bank[0]),
    .port_valid  (port_valid[0]),
    .port_addr   (port_addr[0]),
    .port_tag    (port_tag[0]),
    .port_rid    (port_rid[0]),
    .port_stream (port_stream[0]),
    .port_index  (port_index[0])
  );

  vpf_top_port u_port1 (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_PORT1]),
    .req_valid   (ld1_req_valid),
    .req_ready   (ld1_req_ready),
    .req_data    (ld1_req_data),
    .go          (go),
    .go_next     (go_next),
    .hold        (hold[1]),
    .stop        (stop[1]),
    .stop_next   (stop_next[1]),
    .discard     (discard[1]),
    .discard_rid (discard_rid[1]),
    .replayed    (replayed[1]),
    .next_valid  (next_valid[1]),
    .next_bank   (next_bank[1]),
    .port_valid  (port_valid[1]),
    .port_addr   (port_addr[1]),
    .port_tag    (port_tag[1]),
    .port_rid    (port_rid[1]),
    .port_stream (port_stream[1]),
    .port_index  (port_index[1])
  );

  // request distribution
  vpf_top_distribute u_distribute (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_DISTRIBUTE]),
    .next_valid  (next_valid),
    .next_bank   (next_bank),
    .port_valid  (port_valid),
    .port_addr   (port_addr),
    .port_tag    (port_tag),
    .port_rid    (port_rid),
    .port_stream (port_stream),
    .port_index  (port_index),
    .hold        (hold),
    .port_go     (port_go),
    .dmd_valid   (dmd_valid),
    .dmd_port    (dmd_port),
    .dmd_addr    (dmd_addr),
    .dmd_tag     (dmd_tag),
    .dmd_rid     (dmd_rid),
    .dmd_stream  (dmd_stream),
    .dmd_index   (dmd_index)
  );

  // miss-return grants and flow control
  vpf_top_grant u_grant (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_GRANT]),
    .ready_release  (ready_release),
    .ret_pending    (ret_pending),
    .fill_overdue   (evt_fill_overdue),
    .reserve_low    (evt_reserve_low),
    .port_valid     (port_valid),
    .port_go        (port_go),
    .dmd_valid      (dmd_valid),
    .rsp_valid      ({ld1_rsp_valid, ld0_rsp_valid}),
    .stalled        (stalled),
    .ack_valid      (ack_valid),
    .ack_bank       (ack_bank),
    .ack_entry      (ack_entry),
    .ack_taken      (ack_taken),
    .slot_valid     (slot_valid),
    .slot_port      (slot_port),
    .slot_ack_valid (slot_ack_valid),
    .slot_ack_entry (slot_ack_entry),
    .slot_ack_taken (slot_ack_taken),
    .go             (go),
    .go_next        (go_next),
    .stop           (stop),
    .stop_next      (stop_next)
  );

  // row return registers
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    vpf_top_row #(
      .ROW (r)
    ) u_row (
      .clk               (clk),
      .rst_n             (unit_rst_n[UNIT_ROW + r]),
      .scan_en           (scan_en),
      .ret_valid         (ret_valid[2*r+1:2*r]),
      .ret_port          (ret_port[2*r+1:2*r]),
      .ret_hit           (ret_hit[2*r+1:2*r]),
      .ret_tag           (ret_tag[2*r+1:2*r]),
      .ret_rid           (ret_rid[2*r+1:2*r]),
      .ret_entry         (ret_entry[2*r+1:2*r]),
      .ret_stream        (ret_stream[2*r+1:2*r]),
      .ret_index         (ret_index[2*r+1:2*r]),
      .ret_data          (ret_data[2*r+1:2*r]),
      .row_valid         (row_valid[r]),
      .row_hit           (row_hit[r]),
      .row_tag           (row_tag[r]),
      .row_rid           (row_rid[r]),
      .row_bank          (row_bank[r]),
      .row_entry         (row_entry[r]),
      .row_stream        (row_stream[r]),
      .row_index         (row_index[r]),
      .row_data          (row_data[r]),
      .cfg_qlevel_limit  (cfg_qlevel_limit),
      .bank_qlevel_limit (bank_qlevel_limit[2*r+1:2*r])
    );
  end

  // port response registers
  vpf_top_response u_response0 (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_RESPONSE0]),
    .scan_en      (scan_en),
    .row_valid    ({row_valid[3][0], row_valid[2][0], row_valid[1][0], row_valid[0][0]}),
    .row_hit      ({row_hit[3][0], row_hit[2][0], row_hit[1][0], row_hit[0][0]}),
    .row_tag      ({row_tag[3][0], row_tag[2][0], row_tag[1][0], row_tag[0][0]}),
    .row_rid      ({row_rid[3][0], row_rid[2][0], row_rid[1][0], row_rid[0][0]}),
    .row_bank     ({row_bank[3][0], row_bank[2][0], row_bank[1][0], row_bank[0][0]}),
    .row_entry    ({row_entry[3][0], row_entry[2][0], row_entry[1][0], row_entry[0][0]}),
    .row_stream   ({row_stream[3][0], row_stream[2][0], row_stream[1][0], row_stream[0][0]}),
    .row_index    ({row_index[3][0], row_index[2][0], row_index[1][0], row_index[0][0]}),
    .row_data     ({row_data[3][0], row_data[2][0], row_data[1][0], row_data[0][0]}),
    .rsp_valid    (ld0_rsp_valid),
    .rsp_ready    (ld0_rsp_ready),
    .rsp_data     (ld0_rsp_data),
    .rsp_tag      (ld0_rsp_tag),
    .stalled      (stalled[0]),
    .discard      (discard[0]),
    .discard_rid  (discard_rid[0]),
    .ack_valid    (ack_valid[0]),
    .ack_bank     (ack_bank[0]),
    .ack_entry    (ack_entry[0]),
    .ack_taken    (ack_taken[0]),
    .snoop_valid  (snoop_valid[0]),
    .snoop_index  (snoop_index[0]),
    .snoop_stream (snoop_stream[0]),
    .snoop_data   (snoop_data[0])
  );

  vpf_top_response u_response1 (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_RESPONSE1]),
    .scan_en      (scan_en),
    .row_valid    ({row_valid[3][1], row_valid[2][1], row_valid[1][1], row_valid[0][1]}),
    .row_hit      ({row_hit[3][1], row_hit[2][1], row_hit[1][1], row_hit[0][1]}),
    .row_tag      ({row_tag[3][1], row_tag[2][1], row_tag[1][1], row_tag[0][1]}),
    .row_rid      ({row_rid[3][1], row_rid[2][1], row_rid[1][1], row_rid[0][1]}),
    .row_bank     ({row_bank[3][1], row_bank[2][1], row_bank[1][1], row_bank[0][1]}),
    .row_entry    ({row_entry[3][1], row_entry[2][1], row_entry[1][1], row_entry[0][1]}),
    .row_stream   ({row_stream[3][1], row_stream[2][1], row_stream[1][1], row_stream[0][1]}),
    .row_index    ({row_index[3][1], row_index[2][1], row_index[1][1], row_index[0][1]}),
    .row_data     ({row_data[3][1], row_data[2][1], row_data[1][1], row_data[0][1]}),
    .rsp_valid    (ld1_rsp_valid),
    .rsp_ready    (ld1_rsp_ready),
    .rsp_data     (ld1_rsp_data),
    .rsp_tag      (ld1_rsp_tag),
    .stalled      (stalled[1]),
    .discard      (discard[1]),
    .discard_rid  (discard_rid[1]),
    .ack_valid    (ack_valid[1]),
    .ack_bank     (ack_bank[1]),
    .ack_entry    (ack_entry[1]),
    .ack_taken    (ack_taken[1]),
    .snoop_valid  (snoop_valid[1]),
    .snoop_index  (snoop_index[1]),
    .snoop_stream (snoop_stream[1]),
    .snoop_data   (snoop_data[1])
  );

  // stream engine
  vpf_stream_engine u_engine (
    .clk                  (clk),
    .rst_n                (unit_rst_n[UNIT_ENGINE]),
    .scan_en              (scan_en),
    .desc_valid           (desc_valid && desc_release),
    .desc_ready           (engine_desc_ready),
    .desc_data            (desc_data),
    .cfg_pf_enable        (cfg_pf_enable),
    .cfg_gather_enable    (cfg_gather_enable),
    .cfg_dist_start       (cfg_dist_start),
    .cfg_dist_min         (cfg_dist_min),
    .cfg_dist_max         (cfg_dist_max),
    .evt_valid            (evt_valid),
    .evt_kind             (evt_kind),
    .evt_stream           (evt_stream),
    .evt_seq              (evt_seq),
    .snoop_valid          (snoop_valid),
    .snoop_index          (snoop_index),
    .snoop_stream         (snoop_stream),
    .snoop_data           (snoop_data),
    .pf_valid             (pf_valid),
    .pf_addr              (pf_addr),
    .pf_stream            (pf_stream),
    .pf_seq               (pf_seq),
    .pf_ready             (pf_ready),
    .count_descriptor     (count_descriptor),
    .count_gather_dropped (count_gather_dropped)
  );

  assign desc_ready = engine_desc_ready && desc_release;

  // counters
  vpf_top_counters #(
    .COUNTERS (COUNTERS)
  ) u_counters (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_COUNTERS]),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_demand_sent (evt_demand_sent),
    .evt_pf_sent     (evt_pf_sent),
    .evt_stale_fill  (evt_stale_fill),
    .evt_valid       (evt_valid),
    .evt_kind        (evt_kind),
    .gather_dropped  (count_gather_dropped),
    .descriptor      (count_descriptor),
    .replayed        (replayed),
    .count           (count)
  );

  // registers in the clk domain
  vpf_top_registers #(
    .COUNTERS (COUNTERS)
  ) u_registers (
    .clk               (clk),
    .rst_n             (unit_rst_n[UNIT_REGISTERS]),
    .request           (apb_request),
    .access_word       (apb_word),
    .access_write      (apb_write),
    .access_wdata      (apb_wdata),
    .access_wstrb      (apb_wstrb),
    .acknowledge       (apb_acknowledge),
    .access_rdata      (apb_rdata),
    .access_error      (apb_error),
    .count             (count),
    .cfg_pf_enable     (cfg_pf_enable),
    .cfg_gather_enable (cfg_gather_enable),
    .cfg_dist_start    (cfg_dist_start),
    .cfg_dist_min      (cfg_dist_min),
    .cfg_dist_max      (cfg_dist_max),
    .cfg_qlevel_limit  (cfg_qlevel_limit)
  );

  // apb slave in the pclk domain
  vpf_top_apb u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk_in_reset (clk_in_reset),
    .request      (apb_request),
    .access_word  (apb_word),
    .access_write (apb_write),
    .access_wdata (apb_wdata),
    .access_wstrb (apb_wstrb),
    .acknowledge  (apb_acknowledge),
    .access_rdata (apb_rdata),
    .access_error (apb_error)
  );

  // banks

  vpf_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_scan_out[0]),
    .cfg_bank_id      (3'd0),
    .cfg_qlevel_limit (bank_qlevel_limit[0]),
    .dmd_valid        (dmd_valid[0]),
    .dmd_port         (dmd_port[0]),
    .dmd_addr         (dmd_addr[0]),
    .dmd_tag          (dmd_tag[0]),
    .dmd_rid          (dmd_rid[0]),
    .dmd_stream       (dmd_stream[0]),
    .dmd_index        (dmd_index[0]),
    .slot_valid       (slot_valid[0]),
    .slot_port        (slot_port[0]),
    .slot_ack_valid   (slot_ack_valid[0]),
    .slot_ack_entry   (slot_ack_entry[0]),
    .slot_ack_taken   (slot_ack_taken[0]),
    .pf_valid         (pf_valid[0]),
    .pf_addr          (pf_addr[0]),
    .pf_stream        (pf_stream[0]),
    .pf_seq           (pf_seq[0]),
    .pf_ready         (pf_ready[0]),
    .ret_valid        (ret_valid[0]),
    .ret_port         (ret_port[0]),
    .ret_hit          (ret_hit[0]),
    .ret_tag          (ret_tag[0]),
    .ret_rid          (ret_rid[0]),
    .ret_stream       (ret_stream[0]),
    .ret_index        (ret_index[0]),
    .ret_data         (ret_data[0]),
    .ret_entry        (ret_entry[0]),
    .ret_pending      (ret_pending[0]),
    .evt_valid        (evt_valid[0]),
    .evt_kind         (evt_kind[0]),
    .evt_stream       (evt_stream[0]),
    .evt_seq          (evt_seq[0]),
    .evt_hit          (evt_hit[0]),
    .evt_miss         (evt_miss[0]),
    .evt_demand_sent  (evt_demand_sent[0]),
    .evt_pf_sent      (evt_pf_sent[0]),
    .evt_stale_fill   (evt_stale_fill[0]),
    .evt_reserve_low  (evt_reserve_low[0]),
    .evt_fill_overdue (evt_fill_overdue[0]),
    .ch_req_valid     (ch0_req_valid),
    .ch_req_ready     (ch0_req_ready),
    .ch_req_data      (bank_req_data[0]),
    .ch_fill_valid    (ch0_fill_valid),
    .ch_fill_ready    (ch0_fill_ready),
    .ch_fill_data     (ch0_fill_data),
    .ch_fill_tag      (ch0_fill_tag),
    .ch_qlevel        (ch0_qlevel)
  );

  vpf_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_scan_out[1]),
    .cfg_bank_id      (3'd1),
    .cfg_qlevel_limit (bank_qlevel_limit[1]),
    .dmd_valid        (dmd_valid[1]),
    .dmd_port         (dmd_port[1]),
    .dmd_addr         (dmd_addr[1]),
    .dmd_tag          (dmd_tag[1]),
    .dmd_rid          (dmd_rid[1]),
    .dmd_stream       (dmd_stream[1]),
    .dmd_index        (dmd_index[1]),
    .slot_valid       (slot_valid[1]),
    .slot_port        (slot_port[1]),
    .slot_ack_valid   (slot_ack_valid[1]),
    .slot_ack_entry   (slot_ack_entry[1]),
    .slot_ack_taken   (slot_ack_taken[1]),
    .pf_valid         (pf_valid[1]),
    .pf_addr          (pf_addr[1]),
    .pf_stream        (pf_stream[1]),
    .pf_seq           (pf_seq[1]),
    .pf_ready         (pf_ready[1]),
    .ret_valid        (ret_valid[1]),
    .ret_port         (ret_port[1]),
    .ret_hit          (ret_hit[1]),
    .ret_tag          (ret_tag[1]),
    .ret_rid          (ret_rid[1]),
    .ret_stream       (ret_stream[1]),
    .ret_index        (ret_index[1]),
    .ret_data         (ret_data[1]),
    .ret_entry        (ret_entry[1]),
    .ret_pending      (ret_pending[1]),
    .evt_valid        (evt_valid[1]),
    .evt_kind         (evt_kind[1]),
    .evt_stream       (evt_stream[1]),
    .evt_seq          (evt_seq[1]),
    .evt_hit          (evt_hit[1]),
    .evt_miss         (evt_miss[1]),
    .evt_demand_sent  (evt_demand_sent[1]),
    .evt_pf_sent      (evt_pf_sent[1]),
    .evt_stale_fill   (evt_stale_fill[1]),
    .evt_reserve_low  (evt_reserve_low[1]),
    .evt_fill_overdue (evt_fill_overdue[1]),
    .ch_req_valid     (ch1_req_valid),
    .ch_req_ready     (ch1_req_ready),
    .ch_req_data      (bank_req_data[1]),
    .ch_fill_valid    (ch1_fill_valid),
    .ch_fill_ready    (ch1_fill_ready),
    .ch_fill_data     (ch1_fill_data),
    .ch_fill_tag      (ch1_fill_tag),
    .ch_qlevel        (ch1_qlevel)
  );

  vpf_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_scan_out[2]),
    .cfg_bank_id      (3'd2),
    .cfg_qlevel_limit (bank_qlevel_limit[2]),
    .dmd_valid        (dmd_valid[2]),
    .dmd_port         (dmd_port[2]),
    .dmd_addr         (dmd_addr[2]),
    .dmd_tag          (dmd_tag[2]),
    .dmd_rid          (dmd_rid[2]),
    .dmd_stream       (dmd_stream[2]),
    .dmd_index        (dmd_index[2]),
    .slot_valid       (slot_valid[2]),
    .slot_port        (slot_port[2]),
    .slot_ack_valid   (slot_ack_valid[2]),
    .slot_ack_entry   (slot_ack_entry[2]),
    .slot_ack_taken   (slot_ack_taken[2]),
    .pf_valid         (pf_valid[2]),
    .pf_addr          (pf_addr[2]),
    .pf_stream        (pf_stream[2]),
    .pf_seq           (pf_seq[2]),
    .pf_ready         (pf_ready[2]),
    .ret_valid        (ret_valid[2]),
    .ret_port         (ret_port[2]),
    .ret_hit          (ret_hit[2]),
    .ret_tag          (ret_tag[2]),
    .ret_rid          (ret_rid[2]),
    .ret_stream       (ret_stream[2]),
    .ret_index        (ret_index[2]),
    .ret_data         (ret_data[2]),
    .ret_entry        (ret_entry[2]),
    .ret_pending      (ret_pending[2]),
    .evt_valid        (evt_valid[2]),
    .evt_kind         (evt_kind[2]),
    .evt_stream       (evt_stream[2]),
    .evt_seq          (evt_seq[2]),
    .evt_hit          (evt_hit[2]),
    .evt_miss         (evt_miss[2]),
    .evt_demand_sent  (evt_demand_sent[2]),
    .evt_pf_sent      (evt_pf_sent[2]),
    .evt_stale_fill   (evt_stale_fill[2]),
    .evt_reserve_low  (evt_reserve_low[2]),
    .evt_fill_overdue (evt_fill_overdue[2]),
    .ch_req_valid     (ch2_req_valid),
    .ch_req_ready     (ch2_req_ready),
    .ch_req_data      (bank_req_data[2]),
    .ch_fill_valid    (ch2_fill_valid),
    .ch_fill_ready    (ch2_fill_ready),
    .ch_fill_data     (ch2_fill_data),
    .ch_fill_tag      (ch2_fill_tag),
    .ch_qlevel        (ch2_qlevel)
  );

  vpf_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_scan_out[3]),
    .cfg_bank_id      (3'd3),
    .cfg_qlevel_limit (bank_qlevel_limit[3]),
    .dmd_valid        (dmd_valid[3]),
    .dmd_port         (dmd_port[3]),
    .dmd_addr         (dmd_addr[3]),
    .dmd_tag          (dmd_tag[3]),
    .dmd_rid          (dmd_rid[3]),
    .dmd_stream       (dmd_stream[3]),
    .dmd_index        (dmd_index[3]),
    .slot_valid       (slot_valid[3]),
    .slot_port        (slot_port[3]),
    .slot_ack_valid   (slot_ack_valid[3]),
    .slot_ack_entry   (slot_ack_entry[3]),
    .slot_ack_taken   (slot_ack_taken[3]),
    .pf_valid         (pf_valid[3]),
    .pf_addr          (pf_addr[3]),
    .pf_stream        (pf_stream[3]),
    .pf_seq           (pf_seq[3]),
    .pf_ready         (pf_ready[3]),
    .ret_valid        (ret_valid[3]),
    .ret_port         (ret_port[3]),
    .ret_hit          (ret_hit[3]),
    .ret_tag          (ret_tag[3]),
    .ret_rid          (ret_rid[3]),
    .ret_stream       (ret_stream[3]),
    .ret_index        (ret_index[3]),
    .ret_data         (ret_data[3]),
    .ret_entry        (ret_entry[3]),
    .ret_pending      (ret_pending[3]),
    .evt_valid        (evt_valid[3]),
    .evt_kind         (evt_kind[3]),
    .evt_stream       (evt_stream[3]),
    .evt_seq          (evt_seq[3]),
    .evt_hit          (evt_hit[3]),
    .evt_miss         (evt_miss[3]),
    .evt_demand_sent  (evt_demand_sent[3]),
    .evt_pf_sent      (evt_pf_sent[3]),
    .evt_stale_fill   (evt_stale_fill[3]),
    .evt_reserve_low  (evt_reserve_low[3]),
    .evt_fill_overdue (evt_fill_overdue[3]),
    .ch_req_valid     (ch3_req_valid),
    .ch_req_ready     (ch3_req_ready),
    .ch_req_data      (bank_req_data[3]),
    .ch_fill_valid    (ch3_fill_valid),
    .ch_fill_ready    (ch3_fill_ready),
    .ch_fill_data     (ch3_fill_data),
    .ch_fill_tag      (ch3_fill_tag),
    .ch_qlevel        (ch3_qlevel)
  );

  vpf_bank u_bank4 (
    .clk              (clk),
    .rst_n            (bank_rst_n[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_scan_out[4]),
    .cfg_bank_id      (3'd4),
    .cfg_qlevel_limit (bank_qlevel_limit[4]),
    .dmd_valid        (dmd_valid[4]),
    .dmd_port         (dmd_port[4]),
    .dmd_addr         (dmd_addr[4]),
    .dmd_tag          (dmd_tag[4]),
    .dmd_rid          (dmd_rid[4]),
    .dmd_stream       (dmd_stream[4]),
    .dmd_index        (dmd_index[4]),
    .slot_valid       (slot_valid[4]),
    .slot_port        (slot_port[4]),
    .slot_ack_valid   (slot_ack_valid[4]),
    .slot_ack_entry   (slot_ack_entry[4]),
    .slot_ack_taken   (slot_ack_taken[4]),
    .pf_valid         (pf_valid[4]),
    .pf_addr          (pf_addr[4]),
    .pf_stream        (pf_stream[4]),
    .pf_seq           (pf_seq[4]),
    .pf_ready         (pf_ready[4]),
    .ret_valid        (ret_valid[4]),
    .ret_port         (ret_port[4]),
    .ret_hit          (ret_hit[4]),
    .ret_tag          (ret_tag[4]),
    .ret_rid          (ret_rid[4]),
    .ret_stream       (ret_stream[4]),
    .ret_index        (ret_index[4]),
    .ret_data         (ret_data[4]),
    .ret_entry        (ret_entry[4]),
    .ret_pending      (ret_pending[4]),
    .evt_valid        (evt_valid[4]),
    .evt_kind         (evt_kind[4]),
    .evt_stream       (evt_stream[4]),
    .evt_seq          (evt_seq[4]),
    .evt_hit          (evt_hit[4]),
    .evt_miss         (evt_miss[4]),
    .evt_demand_sent  (evt_demand_sent[4]),
    .evt_pf_sent      (evt_pf_sent[4]),
    .evt_stale_fill   (evt_stale_fill[4]),
    .evt_reserve_low  (evt_reserve_low[4]),
    .evt_fill_overdue (evt_fill_overdue[4]),
    .ch_req_valid     (ch4_req_valid),
    .ch_req_ready     (ch4_req_ready),
    .ch_req_data      (bank_req_data[4]),
    .ch_fill_valid    (ch4_fill_valid),
    .ch_fill_ready    (ch4_fill_ready),
    .ch_fill_data     (ch4_fill_data),
    .ch_fill_tag      (ch4_fill_tag),
    .ch_qlevel        (ch4_qlevel)
  );

  vpf_bank u_bank5 (
    .clk              (clk),
    .rst_n            (bank_rst_n[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_scan_out[5]),
    .cfg_bank_id      (3'd5),
    .cfg_qlevel_limit (bank_qlevel_limit[5]),
    .dmd_valid        (dmd_valid[5]),
    .dmd_port         (dmd_port[5]),
    .dmd_addr         (dmd_addr[5]),
    .dmd_tag          (dmd_tag[5]),
    .dmd_rid          (dmd_rid[5]),
    .dmd_stream       (dmd_stream[5]),
    .dmd_index        (dmd_index[5]),
    .slot_valid       (slot_valid[5]),
    .slot_port        (slot_port[5]),
    .slot_ack_valid   (slot_ack_valid[5]),
    .slot_ack_entry   (slot_ack_entry[5]),
    .slot_ack_taken   (slot_ack_taken[5]),
    .pf_valid         (pf_valid[5]),
    .pf_addr          (pf_addr[5]),
    .pf_stream        (pf_stream[5]),
    .pf_seq           (pf_seq[5]),
    .pf_ready         (pf_ready[5]),
    .ret_valid        (ret_valid[5]),
    .ret_port         (ret_port[5]),
    .ret_hit          (ret_hit[5]),
    .ret_tag          (ret_tag[5]),
    .ret_rid          (ret_rid[5]),
    .ret_stream       (ret_stream[5]),
    .ret_index        (ret_index[5]),
    .ret_data         (ret_data[5]),
    .ret_entry        (ret_entry[5]),
    .ret_pending      (ret_pending[5]),
    .evt_valid        (evt_valid[5]),
    .evt_kind         (evt_kind[5]),
    .evt_stream       (evt_stream[5]),
    .evt_seq          (evt_seq[5]),
    .evt_hit          (evt_hit[5]),
    .evt_miss         (evt_miss[5]),
    .evt_demand_sent  (evt_demand_sent[5]),
    .evt_pf_sent      (evt_pf_sent[5]),
    .evt_stale_fill   (evt_stale_fill[5]),
    .evt_reserve_low  (evt_reserve_low[5]),
    .evt_fill_overdue (evt_fill_overdue[5]),
    .ch_req_valid     (ch5_req_valid),
    .ch_req_ready     (ch5_req_ready),
    .ch_req_data      (bank_req_data[5]),
    .ch_fill_valid    (ch5_fill_valid),
    .ch_fill_ready    (ch5_fill_ready),
    .ch_fill_data     (ch5_fill_data),
    .ch_fill_tag      (ch5_fill_tag),
    .ch_qlevel        (ch5_qlevel)
  );

  vpf_bank u_bank6 (
    .clk              (clk),
    .rst_n            (bank_rst_n[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_scan_out[6]),
    .cfg_bank_id      (3'd6),
    .cfg_qlevel_limit (bank_qlevel_limit[6]),
    .dmd_valid        (dmd_valid[6]),
    .dmd_port         (dmd_port[6]),
    .dmd_addr         (dmd_addr[6]),
    .dmd_tag          (dmd_tag[6]),
    .dmd_rid          (dmd_rid[6]),
    .dmd_stream       (dmd_stream[6]),
    .dmd_index        (dmd_index[6]),
    .slot_valid       (slot_valid[6]),
    .slot_port        (slot_port[6]),
    .slot_ack_valid   (slot_ack_valid[6]),
    .slot_ack_entry   (slot_ack_entry[6]),
    .slot_ack_taken   (slot_ack_taken[6]),
    .pf_valid         (pf_valid[6]),
    .pf_addr          (pf_addr[6]),
    .pf_stream        (pf_stream[6]),
    .pf_seq           (pf_seq[6]),
    .pf_ready         (pf_ready[6]),
    .ret_valid        (ret_valid[6]),
    .ret_port         (ret_port[6]),
    .ret_hit          (ret_hit[6]),
    .ret_tag          (ret_tag[6]),
    .ret_rid          (ret_rid[6]),
    .ret_stream       (ret_stream[6]),
    .ret_index        (ret_index[6]),
    .ret_data         (ret_data[6]),
    .ret_entry        (ret_entry[6]),
    .ret_pending      (ret_pending[6]),
    .evt_valid        (evt_valid[6]),
    .evt_kind         (evt_kind[6]),
    .evt_stream       (evt_stream[6]),
    .evt_seq          (evt_seq[6]),
    .evt_hit          (evt_hit[6]),
    .evt_miss         (evt_miss[6]),
    .evt_demand_sent  (evt_demand_sent[6]),
    .evt_pf_sent      (evt_pf_sent[6]),
    .evt_stale_fill   (evt_stale_fill[6]),
    .evt_reserve_low  (evt_reserve_low[6]),
    .evt_fill_overdue (evt_fill_overdue[6]),
    .ch_req_valid     (ch6_req_valid),
    .ch_req_ready     (ch6_req_ready),
    .ch_req_data      (bank_req_data[6]),
    .ch_fill_valid    (ch6_fill_valid),
    .ch_fill_ready    (ch6_fill_ready),
    .ch_fill_data     (ch6_fill_data),
    .ch_fill_tag      (ch6_fill_tag),
    .ch_qlevel        (ch6_qlevel)
  );

  vpf_bank u_bank7 (
    .clk              (clk),
    .rst_n            (bank_rst_n[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_scan_out[7]),
    .cfg_bank_id      (3'd7),
    .cfg_qlevel_limit (bank_qlevel_limit[7]),
    .dmd_valid        (dmd_valid[7]),
    .dmd_port         (dmd_port[7]),
    .dmd_addr         (dmd_addr[7]),
    .dmd_tag          (dmd_tag[7]),
    .dmd_rid          (dmd_rid[7]),
    .dmd_stream       (dmd_stream[7]),
    .dmd_index        (dmd_index[7]),
    .slot_valid       (slot_valid[7]),
    .slot_port        (slot_port[7]),
    .slot_ack_valid   (slot_ack_valid[7]),
    .slot_ack_entry   (slot_ack_entry[7]),
    .slot_ack_taken   (slot_ack_taken[7]),
    .pf_valid         (pf_valid[7]),
    .pf_addr          (pf_addr[7]),
    .pf_stream        (pf_stream[7]),
    .pf_seq           (pf_seq[7]),
    .pf_ready         (pf_ready[7]),
    .ret_valid        (ret_valid[7]),
    .ret_port         (ret_port[7]),
    .ret_hit          (ret_hit[7]),
    .ret_tag          (ret_tag[7]),
    .ret_rid          (ret_rid[7]),
    .ret_stream       (ret_stream[7]),
    .ret_index        (ret_index[7]),
    .ret_data         (ret_data[7]),
    .ret_entry        (ret_entry[7]),
    .ret_pending      (ret_pending[7]),
    .evt_valid        (evt_valid[7]),
    .evt_kind         (evt_kind[7]),
    .evt_stream       (evt_stream[7]),
    .evt_seq          (evt_seq[7]),
    .evt_hit          (evt_hit[7]),
    .evt_miss         (evt_miss[7]),
    .evt_demand_sent  (evt_demand_sent[7]),
    .evt_pf_sent      (evt_pf_sent[7]),
    .evt_stale_fill   (evt_stale_fill[7]),
    .evt_reserve_low  (evt_reserve_low[7]),
    .evt_fill_overdue (evt_fill_overdue[7]),
    .ch_req_valid     (ch7_req_valid),
    .ch_req_ready     (ch7_req_ready),
    .ch_req_data      (bank_req_data[7]),
    .ch_fill_valid    (ch7_fill_valid),
    .ch_fill_ready    (ch7_fill_ready),
    .ch_fill_data     (ch7_fill_data),
    .ch_fill_tag      (ch7_fill_tag),
    .ch_qlevel        (ch7_qlevel)
  );

  // chains are stitched later
  assign scan_out = '0;

  // channel request format zeros are driven here, so the bank's constant bits leave no untimed port
  assign ch0_req_data = {2'b00, bank_req_data[0][53:48], 5'b00000, bank_req_data[0][42:0]};
  assign ch1_req_data = {2'b00, bank_req_data[1][53:48], 5'b00000, bank_req_data[1][42:0]};
  assign ch2_req_data = {2'b00, bank_req_data[2][53:48], 5'b00000, bank_req_data[2][42:0]};
  assign ch3_req_data = {2'b00, bank_req_data[3][53:48], 5'b00000, bank_req_data[3][42:0]};
  assign ch4_req_data = {2'b00, bank_req_data[4][53:48], 5'b00000, bank_req_data[4][42:0]};
  assign ch5_req_data = {2'b00, bank_req_data[5][53:48], 5'b00000, bank_req_data[5][42:0]};
  assign ch6_req_data = {2'b00, bank_req_data[6][53:48], 5'b00000, bank_req_data[6][42:0]};
  assign ch7_req_data = {2'b00, bank_req_data[7][53:48], 5'b00000, bank_req_data[7][42:0]};

endmodule
