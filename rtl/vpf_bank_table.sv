module vpf_bank_table
  import vpf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // in-flight match of the lookup
  input  logic [BANK_ADDR_W-1:0]               match_key,
  output logic [ENTRIES-1:0]                   match,

  // allocation
  input  logic                                 alloc_write,
  input  logic                                 alloc_need,
  input  logic                                 alloc_sent,
  input  logic                                 alloc_wait,
  input  logic                                 alloc_pend,
  input  logic                                 alloc_prefetch,
  input  logic [BANK_ADDR_W-1:0]               alloc_key,
  input  logic [ENTRY_W-1:0]                   alloc_leader,
  input  logic [STREAM_W-1:0]                  alloc_stream,
  input  logic [SEQ_W-1:0]                     alloc_payload,
  output logic                                 alloc_any,
  output logic [ENTRY_W-1:0]                   alloc_index,

  // merges, requests, fills and responses
  input  logic [ENTRIES-1:0]                   merge_set,
  input  logic [ENTRIES-1:0]                   request_take,
  input  logic                                 fill_write,
  input  logic [ENTRY_W-1:0]                   fill_entry,
  output logic [ENTRIES-1:0]                   fill_onehot,
  input  logic [6:0]                           fill_slot,
  input  logic [6:0]                           fill_slot_next,
  input  logic [ENTRIES-1:0]                   response_grant,
  output logic                                 slot_busy,

  // response choice per port
  output logic [PORTS-1:0]                     response_valid,
  output logic [PORTS-1:0][ENTRIES-1:0]        response_onehot,
  output logic [PORTS-1:0][ENTRY_W-1:0]        response_index,
  output logic [PORTS-1:0][6:0]                response_slot,

  // acknowledge of a miss response, registered
  input  logic                                 ack_valid,
  input  logic [ENTRY_W-1:0]                   ack_entry,
  input  logic                                 ack_taken,

  // lookup again of a displaced entry whose response was not taken
  output logic [PORTS-1:0]                     asking,
  output logic                                 rejoin_valid,
  output logic [ENTRIES-1:0]                   rejoin_onehot,
  output logic [BANK_ADDR_W-1:0]               rejoin_key,
  input  logic                                 rejoin_issue,
  input  logic [ENTRIES-1:0]                   rejoin_check,
  input  logic                                 rejoin_need,
  input  logic                                 rejoin_wait,
  input  logic                                 rejoin_pend,
  input  logic [ENTRY_W-1:0]                   rejoin_leader,

  // entry state
  output logic [ENTRIES-1:0]                   need_next,
  output logic [ENTRIES-1:0]                   settling_leader,
  output logic                                 settling_any,
  output logic [ENTRIES-1:0]                   sent,
  output logic [ENTRIES-1:0]                   prefetch,
  output logic [ENTRIES-1:0]                   merged,
  output logic [ENTRIES-1:0][BANK_ADDR_W-1:0]  key,
  output logic [ENTRIES-1:0][STREAM_W-1:0]     stream,
  output logic [ENTRIES-1:0][SEQ_W-1:0]        payload,
  output logic [ENTRY_W-1:0]                   free_count,
  output logic                                 allocated,
  output logic                                 reserve_low
);

  logic [ENTRIES-1:0]              need;
  logic [ENTRIES-1:0]              alloc_onehot;
  logic [ENTRIES-1:0]              waiting;
  logic [ENTRIES-1:0]              pending;
  logic [ENTRIES-1:0]              acking;
  logic [ENTRIES-1:0]              displaced;
  logic [ENTRIES-1:0]              rejoin;
  logic [ENTRIES-1:0][6:0]         slot;
  logic [ENTRIES-1:0][ENTRY_W-1:0] leader;
  logic [ENTRIES-1:0]              port_of;
  logic [ENTRIES-1:0]              free;
  logic [ENTRIES-1:0]              wake;
  logic [ENTRIES-1:0]              on_fill_slot;
  logic [ENTRIES-1:0]              replaced;
  logic [ENTRIES-1:0]              ack_onehot;
  logic                            allocating;
  logic                            fill_frees;
  logic [ENTRY_W-1:0]              free_base;

  // outcomes of the tag compare are registered first and reach the entry state one edge later
  logic [ENTRIES-1:0]              decided_onehot;
  logic                            decided_need;
  logic                            decided_sent;
  logic                            decided_pend;
  logic                            decided_leader;
  logic [ENTRIES-1:0]              settling;
  logic [ENTRIES-1:0]              settling_pend;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_need <= 1'b0;
      decided_sent <= 1'b0;
      decided_pend <= 1'b0;
      decided_leader <= 1'b0;
    end else begin
      decided_need <= alloc_need || rejoin_need;
      decided_sent <= alloc_sent;
      decided_pend <= rejoin_pend;
      decided_leader <= alloc_need || alloc_sent || rejoin_need;
    end
    decided_onehot <= alloc_write ? alloc_onehot : rejoin_check;
  end

  assign settling_leader = decided_onehot & {ENTRIES{decided_leader}};
  assign settling_any = decided_leader;
  assign settling_pend = decided_onehot & {ENTRIES{decided_pend}};
  assign settling = settling_leader | settling_pend;
  assign need_next = need | (decided_onehot & {ENTRIES{decided_need}});

  assign free = ~(need | sent | waiting | pending | acking | rejoin | settling);

  vpf_bank_first u_alloc_first (
    .request (free),
    .any     (alloc_any),
    .onehot  (alloc_onehot),
    .index   (alloc_index)
  );

  // lookup match, fill and acknowledge decode
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = (need[entry] || sent[entry] || settling_leader[entry]) && key[entry] == match_key;
      fill_onehot[entry] = fill_entry == ENTRY_W'(entry);
      wake[entry] = fill_write && waiting[entry] && leader[entry] == fill_entry;
      ack_onehot[entry] = ack_valid && ack_entry == ENTRY_W'(entry);
    end
  end

  // entries on the slot of the fill, compared a cycle ahead from the next keys and the next fill slot
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_write && alloc_onehot[entry])
        on_fill_slot[entry] <= alloc_key[6:0] == fill_slot_next;
      else
        on_fill_slot[entry] <= slot[entry] == fill_slot_next;
    end
  end

  // sector displaced by the fill: its pending entries wait for a new fill, the lowest one requests it
  logic [ENTRIES-1:0] requeue;
  logic [ENTRIES-1:0] requeue_first;
  logic [ENTRY_W-1:0] requeue_index;

  assign requeue = (pending | settling_pend) & on_fill_slot;

  // the sector on the fill's slot still has miss responses to send or on their way to a port
  assign slot_busy = |((pending | settling_pend | acking) & on_fill_slot);
  assign replaced = fill_write ? on_fill_slot : '0;

  vpf_bank_first u_requeue_first (
    .request (requeue),
    .any     (),
    .onehot  (requeue_first),
    .index   (requeue_index)
  );

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      need <= '0;
      sent <= '0;
      waiting <= '0;
      pending <= '0;
      acking <= '0;
      displaced <= '0;
      rejoin <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        need[entry] <= (need[entry] && !request_take[entry])
                       || (replaced[entry] && requeue_first[entry])
                       || (decided_onehot[entry] && decided_need);
        sent[entry] <= (sent[entry] && !(fill_write && fill_onehot[entry]))
                       || request_take[entry]
                       || (decided_onehot[entry] && decided_sent);
        waiting[entry] <= (waiting[entry] && !wake[entry])
                          || (alloc_onehot[entry] && alloc_wait)
                          || (replaced[entry] && requeue[entry] && !requeue_first[entry])
                          || (rejoin_check[entry] && rejoin_wait);
        pending[entry] <= (pending[entry] && !response_grant[entry] && !replaced[entry])
                          || wake[entry]
                          || (fill_write && fill_onehot[entry] && !prefetch[entry])
                          || (alloc_onehot[entry] && alloc_pend)
                          || (ack_onehot[entry] && !ack_taken && !displaced[entry] && !replaced[entry])
                          || (settling_pend[entry] && !replaced[entry]);
        acking[entry] <= (acking[entry] && !ack_onehot[entry]) || response_grant[entry];
        displaced[entry] <= (displaced[entry] || (acking[entry] && replaced[entry])) && !ack_onehot[entry];
        rejoin[entry] <= (rejoin[entry] && !rejoin_check[entry])
                         || (ack_onehot[entry] && !ack_taken && (displaced[entry] || replaced[entry]));
      end
    end
  end

  // leader of each waiter
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_write && alloc_onehot[entry])
        leader[entry] <= alloc_leader;
      else if (replaced[entry] && requeue[entry])
        leader[entry] <= requeue_index;
      else if (rejoin_check[entry])
        leader[entry] <= rejoin_leader;
    end
  end

  // entry fields, written into the free entry offered for allocation
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic                   entry_prefetch;
    logic [BANK_ADDR_W-1:0] entry_key;
    logic [STREAM_W-1:0]    entry_stream;
    logic [SEQ_W-1:0]       entry_payload;

    vpf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (alloc_write && alloc_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_prefetch <= alloc_prefetch;
      entry_key <= alloc_key;
      entry_stream <= alloc_stream;
      entry_payload <= alloc_payload;
    end

    assign prefetch[entry] = entry_prefetch;
    assign key[entry] = entry_key;
    assign stream[entry] = entry_stream;
    assign payload[entry] = entry_payload;
    assign slot[entry] = entry_key[6:0];
    assign port_of[entry] = entry_payload[11];

    always_ff @(posedge clk) begin
      if (alloc_write && alloc_onehot[entry])
        merged[entry] <= 1'b0;
      else if (merge_set[entry])
        merged[entry] <= 1'b1;
    end
  end

  // free count and reserve. An allocation is counted one edge after the tag compare, so free_count less
  // allocated is the number free now, and the reserve rises one edge after the entry is taken.
  logic [ENTRY_W-1:0] free_next;

  assign allocating = alloc_need || alloc_sent || alloc_wait || alloc_pend;
  assign fill_frees = fill_write && |(fill_onehot & prefetch);
  assign free_base = free_count + ENTRY_W'(ack_valid && ack_taken) + ENTRY_W'(fill_frees);
  assign free_next = free_base - ENTRY_W'(allocated);

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= 1'b0;
      free_count <= ENTRY_W'(ENTRIES);
      reserve_low <= 1'b0;
    end else begin
      allocated <= allocating;
      free_count <= free_next;
      reserve_low <= free_next <= ENTRY_W'(DEMAND_STOP_FREE);
    end
  end

  // response choice, one cycle ahead of the grant. A choice stays until it is granted or its sector is
  // replaced, and the search leaves it out, so the grant only selects between the two at the registers.
  for (genvar port = 0; port < PORTS; port++) begin : g_response
    logic [ENTRIES-1:0] candidate;
    logic               candidate_any;
    logic [ENTRIES-1:0] candidate_onehot;
    logic [ENTRY_W-1:0] candidate_index;
    logic [6:0]         candidate_slot;
    logic [ENTRIES-1:0] kept;
    logic               kept_any;
    logic [ENTRIES-1:0] kept_onehot;
    logic [ENTRY_W-1:0] kept_index;
    logic [6:0]         kept_slot;
    logic               next_any;
    logic [ENTRIES-1:0] next_onehot;
    logic [ENTRY_W-1:0] next_index;
    logic [6:0]         next_slot;
    logic               hold;

    // both searches run from registers, and the late fill write only picks one of them
    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++)
        candidate[entry] = pending[entry] && !response_onehot[port][entry] && port_of[entry] == 1'(port);
    end

    assign kept = candidate & ~on_fill_slot;

    vpf_bank_first u_response_first (
      .request (candidate),
      .any     (candidate_any),
      .onehot  (candidate_onehot),
      .index   (candidate_index)
    );

    vpf_bank_first u_kept_first (
      .request (kept),
      .any     (kept_any),
      .onehot  (kept_onehot),
      .index   (kept_index)
    );

    always_comb begin
      candidate_slot = '0;
      kept_slot = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (candidate_onehot[entry])
          candidate_slot = candidate_slot | slot[entry];
        if (kept_onehot[entry])
          kept_slot = kept_slot | slot[entry];
      end
    end

    assign next_any = fill_write ? kept_any : candidate_any;
    assign next_onehot = fill_write ? kept_onehot : candidate_onehot;
    assign next_index = fill_write ? kept_index : candidate_index;
    assign next_slot = fill_write ? kept_slot : candidate_slot;

    assign hold = response_valid[port] && !(|((response_grant | replaced) & response_onehot[port]));

    // grants asked for: a response to send, or an entry to look up again, which needs a cycle without demand
    logic rejoin_next;

    assign rejoin_next = |(((rejoin & ~rejoin_check) | (ack_onehot & ~{ENTRIES{ack_taken}} & (displaced | replaced))) & (port == 0 ? ~port_of : port_of));

    always_ff @(posedge clk) begin
      if (reset)
        asking[port] <= 1'b0;
      else
        asking[port] <= (hold || next_any) || rejoin_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        response_valid[port] <= 1'b0;
        response_onehot[port] <= '0;
      end else if (!hold) begin
        response_valid[port] <= next_any;
        response_onehot[port] <= next_onehot;
      end
      if (!hold) begin
        response_slot[port] <= next_slot;
        response_index[port] <= next_index;
      end
    end
  end

  // entry to look up again: picked, then its key is fetched in the next cycle, so neither step is deep
  logic [ENTRIES-1:0]     rejoin_candidate;
  logic                   rejoin_found;
  logic [ENTRIES-1:0]     rejoin_found_onehot;
  logic                   pick_valid;
  logic [ENTRIES-1:0]     pick_onehot;
  logic                   pick_take;
  logic [BANK_ADDR_W-1:0] pick_key;

  assign rejoin_candidate = rejoin & ~rejoin_check & ~pick_onehot & ~rejoin_onehot;

  vpf_bank_first u_rejoin_first (
    .request (rejoin_candidate),
    .any     (rejoin_found),
    .onehot  (rejoin_found_onehot),
    .index   ()
  );

  assign pick_take = pick_valid && (!rejoin_valid || rejoin_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_onehot <= '0;
    end else if (!pick_valid || pick_take) begin
      pick_valid <= rejoin_found;
      pick_onehot <= rejoin_found_onehot;
    end
  end

  always_comb begin
    pick_key = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick_onehot[entry])
        pick_key = pick_key | key[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rejoin_valid <= 1'b0;
      rejoin_onehot <= '0;
    end else if (pick_take) begin
      rejoin_valid <= 1'b1;
      rejoin_onehot <= pick_onehot;
    end else if (rejoin_issue) begin
      rejoin_valid <= 1'b0;
      rejoin_onehot <= '0;
    end
    if (pick_take)
      rejoin_key <= pick_key;
  end

  // free entries counted, for the count check
  logic [ENTRIES:0] free_total;

  always_comb begin
    free_total = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      free_total = free_total + (ENTRIES+1)'(free[entry]);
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

  function automatic logic single_or_none(input logic [7:0] bits);
    single_or_none = (bits & (bits - 8'd1)) == 8'd0;
  endfunction

  slot_compare_current: assert property (@(posedge clk) disable iff (!checking) !fill_write || slot_compare_holds());
  free_count_matches: assert property (@(posedge clk) disable iff (!checking) free_total == (ENTRIES+1)'(free_count - ENTRY_W'(allocated)));
  table_never_full: assert property (@(posedge clk) disable iff (!checking) !allocating || alloc_any);
  one_allocation: assert property (@(posedge clk) disable iff (!checking) single_or_none(8'({alloc_need, alloc_sent, alloc_wait, alloc_pend})));
  one_rejoin_outcome: assert property (@(posedge clk) disable iff (!checking) single_or_none(8'({rejoin_need, rejoin_wait, rejoin_pend})));
  request_from_need: assert property (@(posedge clk) disable iff (!checking) (request_take & ~need) == '0);
  fill_of_sent: assert property (@(posedge clk) disable iff (!checking) !fill_write || |(fill_onehot & sent));
  grant_of_pending: assert property (@(posedge clk) disable iff (!checking) (response_grant & ~pending) == '0);
  ack_of_acking: assert property (@(posedge clk) disable iff (!checking) (ack_onehot & ~acking) == '0);
  rejoin_of_rejoin: assert property (@(posedge clk) disable iff (!checking) (rejoin_check & ~rejoin) == '0);
  choices_of_pending: assert property (@(posedge clk) disable iff (!checking) (!response_valid[0] || |(response_onehot[0] & pending)) && (!response_valid[1] || |(response_onehot[1] & pending)));
  states_exclusive: assert property (@(posedge clk) disable iff (!checking) states_onehot0());

  function automatic logic slot_compare_holds();
    slot_compare_holds = 1'b1;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (on_fill_slot[entry] != (slot[entry] == fill_slot))
        slot_compare_holds = 1'b0;
    end
  endfunction

  function automatic logic states_onehot0();
    states_onehot0 = 1'b1;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!single_or_none(8'({need[entry], sent[entry], waiting[entry], pending[entry], acking[entry], rejoin[entry], settling[entry]})))
        states_onehot0 = 1'b0;
    end
  endfunction

  // one channel request at most for each sector, from allocation to fill
  function automatic logic leaders_distinct();
    leaders_distinct = 1'b1;
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        if ((need[first] || sent[first]) && (need[second] || sent[second]) && key[first] == key[second])
          leaders_distinct = 1'b0;
      end
    end
  endfunction

  one_request_per_sector: assert property (@(posedge clk) disable iff (!checking) leaders_distinct());

endmodule
