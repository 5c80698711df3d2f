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
  input  logic                   slot_ack_valid,
  input  logic [ENTRY_W-1:0]     slot_ack_entry,
  input  logic                   slot_ack_taken,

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
  output logic [ENTRY_W-1:0]     ret_entry,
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

  // reset, registered once at the inner edge
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  assign scan_out = '0;

  function automatic logic [BANK_ADDR_W-1:0] key_of(input logic [BANK_ADDR_W-1:0] sector);
    key_of = {sector[38:7], sector[6:0] ^ {sector[7], sector[13:8]}};
  endfunction

  // inner edge registers (edge 1), addresses held as tag and slot
  logic                   demand_valid;
  logic                   demand_port;
  logic [BANK_ADDR_W-1:0] demand_key;
  logic [TAG_W-1:0]       demand_tag;
  logic [2:0]             demand_rid;
  logic [STREAM_W-1:0]    demand_stream;
  logic                   demand_index;
  logic                   grant_request;
  logic                   grant_port;
  logic                   ack_valid;
  logic [ENTRY_W-1:0]     ack_entry;
  logic                   ack_taken;
  logic                   qlevel_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      demand_valid <= 1'b0;
      grant_request <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      demand_valid <= dmd_valid;
      grant_request <= slot_valid;
      ack_valid <= slot_ack_valid;
    end
    demand_port <= dmd_port;
    demand_key <= key_of(dmd_addr);
    demand_tag <= dmd_tag;
    demand_rid <= dmd_rid;
    demand_stream <= dmd_stream;
    demand_index <= dmd_index;
    grant_port <= slot_port;
    ack_entry <= slot_ack_entry;
    ack_taken <= slot_ack_taken;
    qlevel_ok <= ch_qlevel <= cfg_qlevel_limit;
  end

  // prefetch queue
  logic                   queue_valid;
  logic [BANK_ADDR_W-1:0] queue_key;
  logic [STREAM_W-1:0]    queue_stream;
  logic [SEQ_W-1:0]       queue_seq;
  logic                   prefetch_issue;

  vpf_bank_prefetch_queue u_prefetch_queue (
    .clk         (clk),
    .reset       (reset),
    .push        (pf_valid),
    .push_key    (key_of(pf_addr)),
    .push_stream (pf_stream),
    .push_seq    (pf_seq),
    .ready       (pf_ready),
    .head_valid  (queue_valid),
    .head_key    (queue_key),
    .head_stream (queue_stream),
    .head_seq    (queue_seq),
    .pop         (prefetch_issue)
  );

  // in-flight table
  logic [BANK_ADDR_W-1:0]               lookup_key;
  logic [ENTRIES-1:0]                   match;
  logic                                 alloc_write;
  logic                                 alloc_need;
  logic                                 alloc_sent;
  logic                                 alloc_wait;
  logic                                 alloc_pend;
  logic [BANK_ADDR_W-1:0]               check_key;
  logic [STREAM_W-1:0]                  check_stream;
  logic [SEQ_W-1:0]                     check_payload;
  logic                                 check_prefetch;
  logic [ENTRY_W-1:0]                   leader_index;
  logic                                 alloc_any;
  logic [ENTRY_W-1:0]                   alloc_index;
  logic [ENTRIES-1:0]                   merge_set;
  logic [ENTRIES-1:0]                   request_take;
  logic                                 fill_write;
  logic [ENTRY_W-1:0]                   fill_entry;
  logic [ENTRIES-1:0]                   fill_onehot;
  logic [6:0]                           fill_slot;
  logic [6:0]                           fill_slot_next;
  logic [ENTRIES-1:0]                   response_grant;
  logic [PORTS-1:0]                     response_valid;
  logic [PORTS-1:0][ENTRIES-1:0]        response_onehot;
  logic [PORTS-1:0][ENTRY_W-1:0]        response_index;
  logic [PORTS-1:0][6:0]                response_slot;
  logic                                 rejoin_valid;
  logic [ENTRIES-1:0]                   rejoin_onehot;
  logic [BANK_ADDR_W-1:0]               rejoin_key;
  logic                                 rejoin_issue;
  logic [ENTRIES-1:0]                   check_rejoin_onehot;
  logic                                 rejoin_need;
  logic                                 rejoin_wait;
  logic                                 rejoin_pend;
  logic [ENTRIES-1:0]                   entry_need_next;
  logic [ENTRIES-1:0]                   settling_leader;
  logic                                 settling_any;
  logic [ENTRIES-1:0]                   entry_sent;
  logic [ENTRIES-1:0]                   entry_prefetch;
  logic [ENTRIES-1:0]                   entry_merged;
  logic [ENTRIES-1:0][BANK_ADDR_W-1:0]  entry_key;
  logic [ENTRIES-1:0][STREAM_W-1:0]     entry_stream;
  logic [ENTRIES-1:0][SEQ_W-1:0]        entry_payload;
  logic [ENTRY_W-1:0]                   free_count;
  logic                                 allocated;

  vpf_bank_table u_table (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .match_key       (lookup_key),
    .match           (match),
    .alloc_write     (alloc_write),
    .alloc_need      (alloc_need),
    .alloc_sent      (alloc_sent),
    .alloc_wait      (alloc_wait),
    .alloc_pend      (alloc_pend),
    .alloc_prefetch  (check_prefetch),
    .alloc_key       (check_key),
    .alloc_leader    (leader_index),
    .alloc_stream    (check_stream),
    .alloc_payload   (check_payload),
    .alloc_any       (alloc_any),
    .alloc_index     (alloc_index),
    .merge_set       (merge_set),
    .request_take    (request_take),
    .fill_write      (fill_write),
    .fill_entry      (fill_entry),
    .fill_onehot     (fill_onehot),
    .fill_slot       (fill_slot),
    .fill_slot_next  (fill_slot_next),
    .response_grant  (response_grant),
    .slot_busy       (fill_slot_busy),
    .response_valid  (response_valid),
    .response_onehot (response_onehot),
    .response_index  (response_index),
    .response_slot   (response_slot),
    .ack_valid       (ack_valid),
    .ack_entry       (ack_entry),
    .ack_taken       (ack_taken),
    .asking          (ret_pending),
    .rejoin_valid    (rejoin_valid),
    .rejoin_onehot   (rejoin_onehot),
    .rejoin_key      (rejoin_key),
    .rejoin_issue    (rejoin_issue),
    .rejoin_check    (check_rejoin_onehot),
    .rejoin_need     (rejoin_need),
    .rejoin_wait     (rejoin_wait),
    .rejoin_pend     (rejoin_pend),
    .rejoin_leader   (leader_index),
    .need_next       (entry_need_next),
    .settling_leader (settling_leader),
    .settling_any    (settling_any),
    .sent            (entry_sent),
    .prefetch        (entry_prefetch),
    .merged          (entry_merged),
    .key             (entry_key),
    .stream          (entry_stream),
    .payload         (entry_payload),
    .free_count      (free_count),
    .allocated       (allocated),
    .reserve_low     (evt_reserve_low)
  );

  // lookup stage (edge 1 to 2)
  logic                   grant;
  logic [6:0]             grant_slot;
  logic [6:0]             read_slot;
  logic                   fill_read;
  logic [6:0]             fill_read_slot;
  logic                   fill_holding;
  logic                   fill_slot_busy;
  logic                   free_room;
  logic [2:0]             report_count;
  logic                   fill_report_room;
  logic                   prefetch_report_room;
  logic                   lookup_valid_bit;

  // check stage registers (edge 2)
  logic                   check_demand;
  logic                   check_prefetch_lookup;
  logic                   check_grant;
  logic                   check_rejoin;
  logic [ENTRY_W-1:0]     grant_index_q;
  logic                   check_valid_bit;
  logic [ENTRIES-1:0]     check_match;
  logic                   check_half;
  logic [ENTRIES-1:0]     grant_onehot;
  logic [SEQ_W-1:0]       grant_payload;
  logic [STREAM_W-1:0]    grant_stream;
  logic [12:0]            grant_payload_q;
  logic [STREAM_W-1:0]    grant_stream_q;
  logic                   leader_new;

  // a grant shares the data arrays with the demand, which the spine never sends in the same cycle. A grant
  // finds no choice when a fill has withdrawn its response or when it was asked for by an entry that looks
  // up again, and then nothing is sent.
  assign grant = grant_request && response_valid[grant_port] && !demand_valid;
  assign grant_slot = response_slot[grant_port];
  assign response_grant = grant ? grant_onehot : '0;
  assign lookup_key = demand_valid ? demand_key : (rejoin_valid ? rejoin_key : queue_key);
  assign read_slot = demand_valid ? demand_key[6:0] : grant_slot;

  // tag port: demand, then a displaced entry looking up again, then fill old-tag read, then prefetch lookup.
  // The lookup again waits while a fill is held for the arrays, so no fill is written in its lookup or
  // check cycle, and it yields to an overdue fill so that the spine's free cycles complete that fill.
  // a prefetch lookup keeps room for its own report and one from the fill, and one more entry than it may take
  assign free_room = free_count > ENTRY_W'(PF_STOP_FREE) + ENTRY_W'(allocated) + ENTRY_W'(check_demand || check_prefetch_lookup);
  assign prefetch_report_room = report_count + 3'(check_prefetch_lookup) + 3'(fill_holding) < 3'd4;
  assign rejoin_issue = rejoin_valid && !demand_valid && !fill_holding && !evt_fill_overdue;
  assign prefetch_issue = queue_valid && !demand_valid && !fill_read && !rejoin_valid && free_room && prefetch_report_room;

  assign grant_onehot = response_onehot[grant_port];

  always_comb begin
    grant_payload = '0;
    grant_stream = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (grant_onehot[entry]) begin
        grant_payload = grant_payload | entry_payload[entry];
        grant_stream = grant_stream | entry_stream[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_demand <= 1'b0;
      check_prefetch_lookup <= 1'b0;
      check_grant <= 1'b0;
      check_rejoin <= 1'b0;
    end else begin
      check_demand <= demand_valid;
      check_prefetch_lookup <= prefetch_issue;
      check_grant <= grant;
      check_rejoin <= rejoin_issue;
    end
    check_rejoin_onehot <= rejoin_issue ? rejoin_onehot : '0;
    check_key <= lookup_key;
    check_stream <= demand_valid ? demand_stream : queue_stream;
    check_payload <= demand_valid ? SEQ_W'({demand_index, demand_port, demand_rid, demand_tag}) : queue_seq;
    check_prefetch <= !demand_valid;
    check_valid_bit <= lookup_valid_bit;
    check_half <= read_slot[6];
    grant_payload_q <= grant_payload[12:0];
    grant_stream_q <= grant_stream;
    grant_index_q <= response_index[grant_port];
  end

  // in-flight match, with a new leader of the check ahead, which settles in this check cycle
  logic               same_key;
  logic [ENTRIES-1:0] check_table_match;
  logic               check_same_key;
  logic               check_settling;

  assign same_key = lookup_key == check_key;

  always_ff @(posedge clk) begin
    check_table_match <= match;
    check_same_key <= same_key;
  end

  assign check_settling = check_same_key && settling_any;
  assign check_match = check_table_match | (settling_leader & {ENTRIES{check_same_key}});

  // tag and data arrays
  logic [63:0]           tag_word;
  logic [63:0]           fill_word;
  logic [DATA_W-1:0]     fill_data;
  logic [3:0][255:0]     array_data;
  logic                  data_read;
  logic [5:0]            data_addr;

  vpf_regfile_128x64 u_tags (
    .clk        (clk),
    .read       (demand_valid || fill_read || rejoin_issue || prefetch_issue),
    .read_addr  (fill_read ? fill_read_slot : lookup_key[6:0]),
    .read_data  (tag_word),
    .write      (fill_write),
    .write_addr (fill_slot),
    .write_data (fill_word)
  );

  assign data_read = demand_valid || grant;
  assign data_addr = fill_write ? fill_slot[5:0] : read_slot[5:0];

  for (genvar macro = 0; macro < 4; macro++) begin : g_data
    localparam logic HALF = macro >= 2;

    vpf_sram_64x256 u_data (
      .clk    (clk),
      .enable ((data_read && read_slot[6] == HALF) || (fill_write && fill_slot[6] == HALF)),
      .write  (fill_write),
      .addr   (data_addr),
      .wdata  (fill_data[256*(macro%2) +: 256]),
      .rdata  (array_data[macro])
    );
  end

  // check stage (edge 2 to 3): tag compare and outcome
  logic               hit;
  logic               match_any;
  logic               demand_hit;
  logic               demand_merge;
  logic               demand_new;
  logic               prefetch_drop;
  logic               prefetch_new;
  logic               leader_filled;
  logic               leader_prefetch;
  logic               leader_merged;
  logic [STREAM_W-1:0] leader_stream;
  logic [SEQ_W-1:0]   leader_seq;
  logic               check_used;
  logic               used_report;
  logic               late_report;
  logic               demand_report;
  logic               request_bypass;
  logic               rejoin_hit;
  logic               rejoin_merge;
  logic               merging;

  assign hit = check_valid_bit && tag_word[31:0] == check_key[38:7];
  assign match_any = |check_table_match || check_settling;
  assign demand_hit = check_demand && hit;
  // a sector in flight is never in the arrays, so a merge does not wait for the tag compare
  assign demand_merge = check_demand && match_any;
  assign demand_new = check_demand && !hit && !match_any;
  assign prefetch_drop = check_prefetch_lookup && (hit || match_any);
  assign prefetch_new = check_prefetch_lookup && !hit && !match_any;
  assign leader_new = demand_new || prefetch_new;

  // a displaced entry looked up again is answered later from the slot, waits on the sector's leader or
  // requests the sector itself
  assign rejoin_hit = check_rejoin && hit;
  assign rejoin_merge = check_rejoin && match_any;
  assign rejoin_pend = rejoin_hit;
  assign rejoin_wait = rejoin_merge;
  assign rejoin_need = check_rejoin && !hit && !match_any;
  assign merging = demand_merge || rejoin_merge;

  // a demand on a leader filled at this edge takes its response from the slot. A leader still settling
  // has not been sent, so it is left out here.
  assign leader_filled = fill_write && |(check_table_match & fill_onehot);
  assign alloc_write = check_demand || check_prefetch_lookup;
  assign alloc_wait = demand_merge && !leader_filled;
  assign alloc_pend = demand_merge && leader_filled;
  assign alloc_sent = leader_new && request_bypass;
  assign alloc_need = leader_new && !request_bypass;
  assign merge_set = merging ? check_match : '0;

  always_comb begin
    leader_index = '0;
    leader_stream = '0;
    leader_seq = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (check_match[entry]) begin
        leader_index = leader_index | ENTRY_W'(entry);
        leader_stream = leader_stream | entry_stream[entry];
        leader_seq = leader_seq | entry_payload[entry];
      end
    end
  end

  assign leader_prefetch = |(check_match & entry_prefetch);
  assign leader_merged = |(check_match & entry_merged);
  assign late_report = merging && leader_prefetch && !leader_merged;
  assign used_report = (demand_hit || rejoin_hit) && tag_word[60] && !check_used;
  assign demand_report = used_report || late_report;

  // valid and used bits
  logic fill_used;
  logic replace_valid;
  logic replace_used;

  assign fill_used = |(fill_onehot & entry_merged) || alloc_pend;

  vpf_bank_slot_bits u_slot_bits (
    .clk           (clk),
    .reset         (reset),
    .fill_write    (fill_write),
    .fill_slot     (fill_slot),
    .fill_used     (fill_used),
    .hit_set       ((check_demand || check_rejoin) && hit),
    .hit_slot      (check_key[6:0]),
    .lookup_slot   (lookup_key[6:0]),
    .lookup_valid  (lookup_valid_bit),
    .check_slot    (check_key[6:0]),
    .check_used    (check_used),
    .replace_slot  (fill_slot),
    .replace_valid (replace_valid),
    .replace_used  (replace_used)
  );

  // fill intake and write
  logic                unused_early;
  logic                unused;
  logic [STREAM_W-1:0] unused_stream;
  logic [SEQ_W-1:0]    unused_seq;

  vpf_bank_fill u_fill (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .ch_fill_valid (ch_fill_valid),
    .ch_fill_ready (ch_fill_ready),
    .ch_fill_data  (ch_fill_data),
    .ch_fill_tag   (ch_fill_tag),
    .sent          (entry_sent),
    .prefetch      (entry_prefetch),
    .key           (entry_key),
    .stream        (entry_stream),
    .payload       (entry_payload),
    .request_valid (ch_req_valid),
    .request_entry (ch_req_data[53:48]),
    .tag_port_busy (demand_valid || rejoin_issue),
    .array_busy    (demand_valid || grant),
    .slot_busy     (fill_slot_busy),
    .report_room   (fill_report_room),
    .old_word      (tag_word[60:32]),
    .old_valid     (replace_valid),
    .old_used      (replace_used),
    .old_hit       (demand_hit && check_key[6:0] == fill_slot),
    .read          (fill_read),
    .read_slot     (fill_read_slot),
    .write         (fill_write),
    .holding       (fill_holding),
    .write_entry   (fill_entry),
    .write_slot    (fill_slot),
    .write_slot_next (fill_slot_next),
    .write_word    (fill_word),
    .write_data    (fill_data),
    .unused_early  (unused_early),
    .unused        (unused),
    .unused_stream (unused_stream),
    .unused_seq    (unused_seq),
    .stale         (evt_stale_fill),
    .overdue       (evt_fill_overdue)
  );

  // channel requests
  vpf_bank_request u_request (
    .clk           (clk),
    .reset         (reset),
    .bank_id       (cfg_bank_id),
    .qlevel_ok     (qlevel_ok),
    .need          (entry_need_next),
    .prefetch      (entry_prefetch),
    .merged        (entry_merged),
    .key           (entry_key),
    .new_lookup_demand (check_demand),
    .new_lookup_prefetch (check_prefetch_lookup),
    .new_demand    (demand_new),
    .new_prefetch  (prefetch_new),
    .new_key       (check_key),
    .new_index     (alloc_index),
    .take          (request_take),
    .bypass        (request_bypass),
    .ch_req_valid  (ch_req_valid),
    .ch_req_ready  (ch_req_ready),
    .ch_req_data   (ch_req_data),
    .demand_sent   (evt_demand_sent),
    .prefetch_sent (evt_pf_sent)
  );

  // report queue: dropped and unused wait behind demand reports
  logic                report_valid;
  logic [1:0]          report_kind;
  logic [STREAM_W-1:0] report_stream;
  logic [SEQ_W-1:0]    report_seq;

  vpf_bank_report_queue u_report_queue (
    .clk           (clk),
    .reset         (reset),
    .drop_early    (check_prefetch_lookup),
    .drop_push     (prefetch_drop),
    .drop_early_next (prefetch_issue),
    .drop_stream   (check_stream),
    .drop_seq      (check_payload),
    .unused_early  (unused_early),
    .unused_push   (unused),
    .unused_stream (unused_stream),
    .unused_seq    (unused_seq),
    .head_valid    (report_valid),
    .head_kind     (report_kind),
    .head_stream   (report_stream),
    .head_seq      (report_seq),
    .pop           (report_valid && !demand_report),
    .count         (report_count),
    .room          (fill_report_room)
  );

  // return register (edge 3)
  logic return_clk;

  vpf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (check_demand || check_grant),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_data <= check_half ? {array_data[3], array_data[2]} : {array_data[1], array_data[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
      ret_hit <= 1'b0;
      ret_port <= 1'b0;
    end else begin
      ret_valid <= demand_hit || check_grant;
      ret_hit <= demand_hit;
      ret_port <= (check_grant && grant_payload_q[11]) || (check_demand && check_payload[11]);
    end
    {ret_index, ret_rid, ret_tag} <= check_grant ? {grant_payload_q[12], grant_payload_q[10:0]} : {check_payload[12], check_payload[10:0]};
    ret_entry <= grant_index_q;
    ret_stream <= check_grant ? grant_stream_q : check_stream;
  end


  // report register (edge 3)
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
      evt_kind <= EVT_USED;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
    end else begin
      evt_valid <= demand_report || report_valid;
      evt_kind <= used_report ? EVT_USED : (late_report ? EVT_LATE : report_kind);
      evt_hit <= demand_hit;
      evt_miss <= check_demand && !hit;
    end
    evt_stream <= used_report ? tag_word[35:32] : (late_report ? leader_stream : report_stream);
    evt_seq <= used_report ? tag_word[59:36] : (late_report ? leader_seq : report_seq);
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

  function automatic logic at_most_one(input logic [7:0] bits);
    at_most_one = (bits & (bits - 8'd1)) == 8'd0;
  endfunction

  one_report_per_prefetch: assert property (@(posedge clk) disable iff (!checking) !check_prefetch_lookup || prefetch_drop != prefetch_new);
  grant_without_demand: assert property (@(posedge clk) disable iff (!checking) !(grant_request && demand_valid));
  demand_finds_entry: assert property (@(posedge clk) disable iff (!checking) !(demand_new || demand_merge) || alloc_any);
  prefetch_within_limit: assert property (@(posedge clk) disable iff (!checking) !prefetch_new || free_count > ENTRY_W'(PF_STOP_FREE) + ENTRY_W'(allocated));
  lookups_exclusive: assert property (@(posedge clk) disable iff (!checking) at_most_one(8'({demand_valid, fill_read, rejoin_issue, prefetch_issue})));
  rejoin_apart_from_fill: assert property (@(posedge clk) disable iff (!checking) !(check_rejoin && fill_write));
  merge_never_hits: assert property (@(posedge clk) disable iff (!checking) !(check_demand && match_any) || !hit);
  settling_never_filled: assert property (@(posedge clk) disable iff (!checking) !fill_write || !(|(settling_leader & fill_onehot)));
  arrays_exclusive: assert property (@(posedge clk) disable iff (!checking) at_most_one(8'({demand_valid, grant, fill_write})));

endmodule
