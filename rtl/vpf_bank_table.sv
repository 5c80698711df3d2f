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
  input  logic [STREAM_W-1:0]                  alloc_stream,
  input  logic [SEQ_W-1:0]                     alloc_payload,
  output logic                                 alloc_any,
  output logic [ENTRIES-1:0]                   alloc_onehot,
  output logic [ENTRY_W-1:0]                   alloc_index,

  // merges, requests, fills and responses
  input  logic [ENTRIES-1:0]                   merge_set,
  input  logic [ENTRIES-1:0]                   request_take,
  input  logic                                 fill_write,
  input  logic [ENTRY_W-1:0]                   fill_entry,
  output logic [ENTRIES-1:0]                   fill_onehot,
  input  logic [6:0]                           fill_slot,
  output logic                                 fill_slot_busy,
  input  logic [ENTRIES-1:0]                   response_free,

  // response choice per port
  output logic [PORTS-1:0]                     response_valid,
  output logic [PORTS-1:0][ENTRIES-1:0]        response_onehot,
  output logic [PORTS-1:0][6:0]                response_slot,

  // entry state
  output logic [ENTRIES-1:0]                   need,
  output logic [ENTRIES-1:0]                   sent,
  output logic [ENTRIES-1:0]                   prefetch,
  output logic [ENTRIES-1:0]                   merged,
  output logic [ENTRIES-1:0][BANK_ADDR_W-1:0]  key,
  output logic [ENTRIES-1:0][STREAM_W-1:0]     stream,
  output logic [ENTRIES-1:0][SEQ_W-1:0]        payload,
  output logic [ENTRY_W-1:0]                   free_count,
  output logic                                 reserve_low
);

  // a waiter is woken by its leader's fill and keeps the leader's number in key bits 12:7, which only leaders compare
  logic [ENTRIES-1:0]              waiting;
  logic [ENTRIES-1:0]              pending;
  logic [ENTRIES-1:0][6:0]         slot;
  logic [ENTRIES-1:0][ENTRY_W-1:0] leader;
  logic [ENTRIES-1:0]              port_of;
  logic [ENTRIES-1:0]              free;
  logic [ENTRIES-1:0]              wake;
  logic                            allocating;
  logic                            fill_frees;
  logic [ENTRY_W-1:0]              free_base;

  assign free = ~(need | sent | waiting | pending);

  vpf_bank_first u_alloc_first (
    .request (free),
    .any     (alloc_any),
    .onehot  (alloc_onehot),
    .index   (alloc_index)
  );

  // lookup match and fill decode
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = (need[entry] || sent[entry]) && key[entry] == match_key;
      fill_onehot[entry] = fill_entry == ENTRY_W'(entry);
      wake[entry] = fill_write && waiting[entry] && leader[entry] == fill_entry;
    end
  end

  // slot still owes responses
  always_comb begin
    fill_slot_busy = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pending[entry] && slot[entry] == fill_slot)
        fill_slot_busy = 1'b1;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      need <= '0;
      sent <= '0;
      waiting <= '0;
      pending <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        need[entry] <= (need[entry] && !request_take[entry]) || (alloc_onehot[entry] && alloc_need);
        sent[entry] <= (sent[entry] && !(fill_write && fill_onehot[entry])) || request_take[entry] || (alloc_onehot[entry] && alloc_sent);
        waiting[entry] <= (waiting[entry] && !wake[entry]) || (alloc_onehot[entry] && alloc_wait);
        pending[entry] <= (pending[entry] && !response_free[entry]) || wake[entry] || (fill_write && fill_onehot[entry] && !prefetch[entry]) || (alloc_onehot[entry] && alloc_pend);
      end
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
    assign leader[entry] = entry_key[12:7];
    assign port_of[entry] = entry_payload[11];

    always_ff @(posedge clk) begin
      if (alloc_write && alloc_onehot[entry])
        merged[entry] <= 1'b0;
      else if (merge_set[entry])
        merged[entry] <= 1'b1;
    end
  end

  // free count and reserve
  assign allocating = alloc_need || alloc_sent || alloc_wait || alloc_pend;
  assign fill_frees = fill_write && |(fill_onehot & prefetch);
  assign free_base = free_count + ENTRY_W'(|response_free) + ENTRY_W'(fill_frees);

  // allocation is decided late in the cycle, so both outcomes are prepared
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= ENTRY_W'(ENTRIES);
      reserve_low <= 1'b0;
    end else if (allocating) begin
      free_count <= free_base - 1'b1;
      reserve_low <= free_base <= ENTRY_W'(DEMAND_STOP_FREE + 1);
    end else begin
      free_count <= free_base;
      reserve_low <= free_base <= ENTRY_W'(DEMAND_STOP_FREE);
    end
  end

  // response choice, one cycle ahead of the grant. A choice stays until it is granted and the search leaves
  // it out, so the grant only selects between the two at the registers.
  for (genvar port = 0; port < PORTS; port++) begin : g_response
    logic [ENTRIES-1:0] candidate;
    logic               candidate_any;
    logic [ENTRIES-1:0] candidate_onehot;
    logic [6:0]         candidate_slot;
    logic               hold;

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++)
        candidate[entry] = pending[entry] && !response_onehot[port][entry] && port_of[entry] == 1'(port);
    end

    vpf_bank_first u_response_first (
      .request (candidate),
      .any     (candidate_any),
      .onehot  (candidate_onehot),
      .index   ()
    );

    always_comb begin
      candidate_slot = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (candidate_onehot[entry])
          candidate_slot = candidate_slot | slot[entry];
      end
    end

    assign hold = response_valid[port] && !(|(response_free & response_onehot[port]));

    always_ff @(posedge clk) begin
      if (reset) begin
        response_valid[port] <= 1'b0;
        response_onehot[port] <= '0;
      end else if (!hold) begin
        response_valid[port] <= candidate_any;
        response_onehot[port] <= candidate_onehot;
      end
      if (!hold)
        response_slot[port] <= candidate_slot;
    end
  end

  // free entries counted, for the count check
  logic [ENTRIES:0] free_total;

  always_comb begin
    free_total = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      free_total = free_total + (ENTRIES+1)'(free[entry]);
  end

  // invariants, checked once a reset has been applied
  logic reset_seen;
  logic checking;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  assign checking = reset_seen && !reset;

  free_count_matches: assert property (@(posedge clk) disable iff (!checking) free_total == (ENTRIES+1)'(free_count));
  table_never_full: assert property (@(posedge clk) disable iff (!checking) !allocating || alloc_any);
  one_allocation: assert property (@(posedge clk) disable iff (!checking) $onehot0({alloc_need, alloc_sent, alloc_wait, alloc_pend}));
  request_from_need: assert property (@(posedge clk) disable iff (!checking) (request_take & ~need) == '0);
  fill_of_sent: assert property (@(posedge clk) disable iff (!checking) !fill_write || |(fill_onehot & sent));
  response_of_pending: assert property (@(posedge clk) disable iff (!checking) (response_free & ~pending) == '0);

  // a new leader matches no other leader, so one request at most goes out for each sector
  function automatic logic leader_elsewhere(input logic [BANK_ADDR_W-1:0] sector_key, input logic [ENTRIES-1:0] own);
    leader_elsewhere = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!own[entry] && (need[entry] || sent[entry]) && key[entry] == sector_key)
        leader_elsewhere = 1'b1;
    end
  endfunction

  one_request_per_sector: assert property (@(posedge clk) disable iff (!checking) !(alloc_need || alloc_sent) || !leader_elsewhere(alloc_key, alloc_onehot));

endmodule
