module vpf_stream_engine
  import vpf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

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

  logic                                         reset_n;
  logic [STREAMS-1:0][BANKS-1:0]                report_match;
  logic [BANKS-1:0]                             report_used;
  logic [BANKS-1:0]                             report_unused;
  logic [BANKS-1:0]                             report_late;
  logic [STREAMS-1:0]                           kill;
  logic [STREAMS-1:0]                           start;
  logic                                         start_gather;
  logic                                         start_big;
  logic [ADDR_W-1:0]                            start_base;
  logic [31:0]                                  start_stride;
  logic [1:0]                                   start_size;
  logic [15:0]                                  start_count;
  logic [DIST_W-1:0]                            start_distance;
  logic [1:0]                                   start_confidence;
  logic                                         history_read;
  logic                                         history_write;
  logic [STREAM_W-1:0]                          history_stream;
  logic [31:0]                                  history_stride;
  logic                                         entry_valid;
  logic [STREAM_W-1:0]                          entry_stream;
  logic [ADDR_W-1:0]                            entry_next;
  logic [31:0]                                  entry_stride;
  logic [1:0]                                   entry_confidence;
  logic [DIST_W-1:0]                            entry_distance;
  logic [STREAMS-1:0]                           active;
  logic [STREAMS-1:0]                           gather;
  logic [STREAMS-1:0]                           reporting;
  logic [STREAMS-1:0][7:0]                      generation;
  logic [STREAMS-1:0][23:0]                     addr_low;
  logic [STREAMS-1:0][ADDR_W-25:0]              addr_high;
  logic [STREAMS-1:0]                           addr_carry;
  logic [STREAMS-1:0][31:0]                     stride;
  logic [STREAMS-1:0][1:0]                      size;
  logic [STREAMS-1:0][15:0]                     remaining;
  logic [STREAMS-1:0][DIST_W-1:0]               distance;
  logic [STREAMS-1:0][1:0]                      confidence;
  logic [STREAMS-1:0][2:0]                      bank_now;
  logic [STREAMS-1:0][2:0]                      bank_next;
  logic [STREAMS-1:0]                           eligible;
  logic [STREAMS-1:0]                           eligible_again;
  logic [STREAMS-1:0]                           hit;
  logic [STREAMS-1:0]                           pick_first;
  logic [STREAMS-1:0]                           pick_second;
  logic [PORTS-1:0]                             take_valid;
  logic [PORTS-1:0][STREAM_W-1:0]               take_stream;
  logic [PORTS-1:0][15:0]                       take_left;
  logic [1:0]                                   bus_valid;
  logic [1:0][BANK_ADDR_W-1:0]                  bus_addr;
  logic [1:0][2:0]                              bus_bank;
  logic [1:0][STREAM_W-1:0]                     bus_stream;
  logic [1:0][SEQ_W-1:0]                        bus_seq;
  logic [BANKS-1:0]                             push_valid;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]            push_addr;
  logic [STREAM_W-1:0]                          push_stream;
  logic [7:0]                                   push_generation;
  logic [PORTS-1:0]                             index_dropped;

  // local copy of the spine reset for fanout
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  vpf_engine_intake u_intake (
    .clk              (clk),
    .rst_n            (reset_n),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .cfg_dist_start   (cfg_dist_start),
    .cfg_dist_min     (cfg_dist_min),
    .cfg_dist_max     (cfg_dist_max),
    .read             (history_read),
    .write            (history_write),
    .read_stream      (history_stream),
    .read_stride      (history_stride),
    .entry_valid      (entry_valid),
    .entry_stream     (entry_stream),
    .entry_next       (entry_next),
    .entry_stride     (entry_stride),
    .entry_confidence (entry_confidence),
    .entry_distance   (entry_distance),
    .kill             (kill),
    .start            (start),
    .start_gather     (start_gather),
    .start_big        (start_big),
    .start_base       (start_base),
    .start_stride     (start_stride),
    .start_size       (start_size),
    .start_count      (start_count),
    .start_distance   (start_distance),
    .start_confidence (start_confidence),
    .count_descriptor (count_descriptor)
  );

  vpf_engine_history u_history (
    .clk              (clk),
    .rst_n            (reset_n),
    .read             (history_read),
    .write            (history_write),
    .read_stream      (history_stream),
    .read_stride      (history_stride),
    .entry_valid      (entry_valid),
    .entry_stream     (entry_stream),
    .entry_next       (entry_next),
    .entry_stride     (entry_stride),
    .entry_confidence (entry_confidence),
    .entry_distance   (entry_distance),
    .reporting        (reporting),
    .addr_low         (addr_low),
    .addr_high        (addr_high),
    .addr_carry       (addr_carry),
    .stride           (stride),
    .confidence       (confidence),
    .distance         (distance)
  );

  vpf_engine_report u_report (
    .clk           (clk),
    .rst_n         (reset_n),
    .evt_valid     (evt_valid),
    .evt_kind      (evt_kind),
    .evt_stream    (evt_stream),
    .evt_seq       (evt_seq),
    .reporting     (reporting),
    .generation    (generation),
    .report_match  (report_match),
    .report_used   (report_used),
    .report_unused (report_unused),
    .report_late   (report_late)
  );

  vpf_engine_streams u_streams (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_pf_enable    (cfg_pf_enable),
    .cfg_dist_min     (cfg_dist_min),
    .cfg_dist_max     (cfg_dist_max),
    .report_match     (report_match),
    .report_used      (report_used),
    .report_unused    (report_unused),
    .report_late      (report_late),
    .pick_first       (pick_first),
    .pick_second      (pick_second),
    .kill             (kill),
    .start            (start),
    .start_gather     (start_gather),
    .start_big        (start_big),
    .start_base       (start_base),
    .start_stride     (start_stride),
    .start_size       (start_size),
    .start_count      (start_count),
    .start_distance   (start_distance),
    .start_confidence (start_confidence),
    .take_valid       (take_valid),
    .take_stream      (take_stream),
    .take_left        (take_left),
    .bus_valid        (bus_valid),
    .bus_addr         (bus_addr),
    .bus_bank         (bus_bank),
    .bus_stream       (bus_stream),
    .bus_seq          (bus_seq),
    .active           (active),
    .gather           (gather),
    .reporting        (reporting),
    .generation       (generation),
    .addr_low         (addr_low),
    .addr_high        (addr_high),
    .addr_carry       (addr_carry),
    .stride           (stride),
    .size             (size),
    .remaining        (remaining),
    .distance         (distance),
    .confidence       (confidence),
    .bank_now         (bank_now),
    .bank_next        (bank_next),
    .eligible         (eligible),
    .eligible_again   (eligible_again),
    .hit              (hit)
  );

  vpf_engine_select u_select (
    .clk            (clk),
    .rst_n          (reset_n),
    .eligible       (eligible),
    .eligible_again (eligible_again),
    .hit            (hit),
    .kill           (kill),
    .bank_now       (bank_now),
    .bank_next      (bank_next),
    .pf_ready       (pf_ready),
    .pick_first     (pick_first),
    .pick_second    (pick_second)
  );

  vpf_engine_gather u_gather (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .cfg_gather_enable (cfg_gather_enable),
    .snoop_valid       (snoop_valid),
    .snoop_index       (snoop_index),
    .snoop_stream      (snoop_stream),
    .snoop_data        (snoop_data),
    .active            (active),
    .gather            (gather),
    .kill              (kill),
    .start             (start),
    .start_gather      (start_gather),
    .remaining         (remaining),
    .addr_low          (addr_low),
    .addr_high         (addr_high),
    .size              (size),
    .generation        (generation),
    .take_valid        (take_valid),
    .take_stream       (take_stream),
    .take_left         (take_left),
    .push_valid        (push_valid),
    .push_addr         (push_addr),
    .push_stream       (push_stream),
    .push_generation   (push_generation),
    .index_dropped     (index_dropped)
  );

  vpf_engine_router u_router (
    .clk                  (clk),
    .rst_n                (reset_n),
    .bus_valid            (bus_valid),
    .bus_addr             (bus_addr),
    .bus_bank             (bus_bank),
    .bus_stream           (bus_stream),
    .bus_seq              (bus_seq),
    .push_valid           (push_valid),
    .push_addr            (push_addr),
    .push_stream          (push_stream),
    .push_generation      (push_generation),
    .index_dropped        (index_dropped),
    .pf_valid             (pf_valid),
    .pf_addr              (pf_addr),
    .pf_stream            (pf_stream),
    .pf_seq               (pf_seq),
    .pf_ready             (pf_ready),
    .count_gather_dropped (count_gather_dropped)
  );

endmodule
