module vpf_bank_fill
  import vpf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // channel fill port
  input  logic                                 ch_fill_valid,
  output logic                                 ch_fill_ready,
  input  logic [DATA_W-1:0]                    ch_fill_data,
  input  logic [7:0]                           ch_fill_tag,

  // in-flight table
  input  logic [ENTRIES-1:0]                   sent,
  input  logic [ENTRIES-1:0]                   prefetch,
  input  logic [ENTRIES-1:0][BANK_ADDR_W-1:0]  key,
  input  logic [ENTRIES-1:0][STREAM_W-1:0]     stream,
  input  logic [ENTRIES-1:0][SEQ_W-1:0]        payload,

  // request still in the channel request register
  input  logic                                 request_valid,
  input  logic [ENTRY_W-1:0]                   request_entry,

  // array use by demand and grants
  input  logic                                 tag_port_busy,
  input  logic                                 array_busy,
  input  logic                                 slot_busy,
  input  logic                                 report_room,

  // old tag word and bits of the slot being replaced
  input  logic [28:0]                          old_word,
  input  logic                                 old_valid,
  input  logic                                 old_used,
  input  logic                                 old_hit,

  // old tag read
  output logic                                 read,
  output logic [6:0]                           read_slot,

  // array write
  output logic                                 write,
  output logic                                 holding,
  output logic [ENTRY_W-1:0]                   write_entry,
  output logic [6:0]                           write_slot,
  output logic [6:0]                           write_slot_next,
  output logic [63:0]                          write_word,
  output logic [DATA_W-1:0]                    write_data,

  // reports and pulses
  output logic                                 unused_early,
  output logic                                 unused,
  output logic [STREAM_W-1:0]                  unused_stream,
  output logic [SEQ_W-1:0]                     unused_seq,
  output logic                                 stale,
  output logic                                 overdue
);

  // intake register
  logic                   hold_valid;
  logic                   intake_valid;
  logic [7:0]             intake_tag;
  logic [DATA_W-1:0]      intake_data;
  logic                   intake_clk;
  logic                   accept;
  logic [ENTRIES-1:0]     intake_onehot;
  logic                   intake_live;
  logic                   intake_stale;
  logic [BANK_ADDR_W-1:0] intake_key;
  logic [STREAM_W-1:0]    intake_stream;
  logic [SEQ_W-1:0]       intake_seq;
  logic                   intake_prefetch;
  logic                   intake_next;

  assign accept = ch_fill_valid && ch_fill_ready;

  vpf_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_data <= ch_fill_data;
  end

  // a fill is live when its entry is sent, its request has left the register and no earlier fill for it is still held
  logic [ENTRIES-1:0] arriving_onehot;
  logic               arriving_live;
  logic               intake_taken;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      arriving_onehot[entry] = ch_fill_tag == 8'(entry);
  end

  assign arriving_live = |(arriving_onehot & sent) && !(request_valid && ch_fill_tag[ENTRY_W-1:0] == request_entry) && !(hold_valid && ch_fill_tag[ENTRY_W-1:0] == write_entry);

  always_ff @(posedge clk) begin
    if (accept) begin
      intake_tag <= ch_fill_tag;
      intake_taken <= arriving_live;
    end
  end

  // entry of the fill
  always_comb begin
    intake_key = '0;
    intake_stream = '0;
    intake_seq = '0;
    intake_prefetch = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      intake_onehot[entry] = intake_tag == 8'(entry);
      if (intake_onehot[entry]) begin
        intake_key = intake_key | key[entry];
        intake_stream = intake_stream | stream[entry];
        intake_seq = intake_seq | payload[entry];
        intake_prefetch = intake_prefetch | prefetch[entry];
      end
    end
  end

  assign intake_live = intake_taken;
  assign intake_stale = intake_valid && !intake_live;

  // write register
  logic                   hold_fresh;
  logic [BANK_ADDR_W-1:0] hold_key;
  logic                   hold_prefetch;
  logic [STREAM_W-1:0]    hold_stream;
  logic [SEQ_W-1:0]       hold_seq;
  logic [28:0]            old_saved;
  logic [28:0]            old_fields;
  logic                   hold_clk;

  // a fill waits up to RESPONSE_WAIT cycles for the miss responses of the sector that it replaces, so that
  // sectors of one slot never displace each other for ever; after that it replaces the sector, whose
  // waiting loads fetch it again
  localparam logic [5:0] RESPONSE_WAIT = 6'd48;
  logic       response_hold;
  logic [5:0] response_count;

  assign response_hold = hold_valid && slot_busy && response_count != RESPONSE_WAIT;

  always_ff @(posedge clk) begin
    if (reset || !hold_valid)
      response_count <= '0;
    else if (response_hold)
      response_count <= response_count + 6'd1;
  end

  // the tag read waits until the write ahead of it is done, so it never returns a word being replaced
  assign write = hold_valid && !array_busy && report_room && !response_hold;
  assign read = intake_valid && intake_live && !tag_port_busy && !hold_valid;
  assign read_slot = intake_key[6:0];

  assign intake_next = accept || (intake_valid && !read && !intake_stale);

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid <= 1'b0;
      ch_fill_ready <= 1'b0;
      stale <= 1'b0;
    end else begin
      intake_valid <= intake_next;
      ch_fill_ready <= !intake_next;
      stale <= intake_stale;
    end
  end

  vpf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_data <= intake_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      hold_valid <= 1'b0;
    else if (read)
      hold_valid <= 1'b1;
    else if (write)
      hold_valid <= 1'b0;

    if (read) begin
      hold_fresh <= 1'b1;
      write_entry <= intake_tag[ENTRY_W-1:0];
      hold_key <= intake_key;
      hold_prefetch <= intake_prefetch;
      hold_stream <= intake_stream;
      hold_seq <= intake_seq;
    end else begin
      hold_fresh <= 1'b0;
    end

    if (hold_fresh)
      old_saved <= old_word;
  end

  assign holding = hold_valid;
  assign write_slot = hold_key[6:0];
  assign write_slot_next = read ? read_slot : write_slot;
  assign write_word = {3'd0, hold_prefetch, hold_prefetch ? hold_seq : SEQ_W'(0), hold_prefetch ? hold_stream : 4'd0, hold_key[38:7]};

  // unused report for the sector being replaced
  assign old_fields = hold_fresh ? old_word : old_saved;
  assign unused_early = write && old_fields[28] && old_valid && !old_used;
  assign unused = unused_early && !old_hit;
  assign unused_seq = old_fields[27:4];
  assign unused_stream = old_fields[3:0];

  // overdue: cycles of the oldest fill lost to demand and grants, from intake to write
  logic [3:0] wait_count;
  logic       blocked;
  logic       waiting;
  logic [3:0] wait_next;

  // cycles in which the write waits for responses are not lost to demand, and count for neither fill
  assign blocked = !response_hold && ((intake_valid && intake_live && !read && tag_port_busy) || (hold_valid && !write && array_busy));
  assign waiting = hold_valid || (intake_valid && intake_live);

  always_comb begin
    if (write || !waiting)
      wait_next = '0;
    else if (blocked && wait_count != 4'd8)
      wait_next = wait_count + 4'd1;
    else
      wait_next = wait_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
      overdue <= 1'b0;
    end else begin
      wait_count <= wait_next;
      overdue <= wait_next == 4'd8;
    end
  end

  // invariants, checked once a reset has been applied
  logic [31:0] reset_seen;
  logic [31:0] reset_settled;
  logic checking;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= RESET_MARK;
    reset_settled <= reset_seen;
  end

  assign checking = reset_settled == RESET_MARK && !reset;

  accept_when_empty: assert property (@(posedge clk) disable iff (!checking) !accept || !intake_valid);
  live_fill_of_sent: assert property (@(posedge clk) disable iff (!checking) !(intake_valid && intake_taken) || |(intake_onehot & sent));
  read_after_write: assert property (@(posedge clk) disable iff (!checking) !(read && hold_valid));

endmodule
