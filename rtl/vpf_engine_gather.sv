module vpf_engine_gather
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                cfg_gather_enable,

  // response transfers at the load ports
  input  logic [PORTS-1:0]                    snoop_valid,
  input  logic [PORTS-1:0]                    snoop_index,
  input  logic [PORTS-1:0][STREAM_W-1:0]      snoop_stream,
  input  logic [PORTS-1:0][DATA_W-1:0]        snoop_data,

  // stream state
  input  logic [STREAMS-1:0]                  active,
  input  logic [STREAMS-1:0]                  gather,
  input  logic [STREAMS-1:0]                  kill,
  input  logic [STREAMS-1:0][15:0]            remaining,
  input  logic [STREAMS-1:0][ADDR_W-1:0]      addr,
  input  logic [STREAMS-1:0][1:0]             size,
  input  logic [STREAMS-1:0][SEQ_W-1:0]       next_seq,
  output logic [STREAMS-1:0][5:0]             gather_take,
  output logic [STREAMS-1:0][2:0]             gather_issued,

  // gather prefetches, at most one per bank
  output logic [BANKS-1:0]                    push_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   push_addr,
  output logic [BANKS-1:0][STREAM_W-1:0]      push_stream,
  output logic [BANKS-1:0][SEQ_W-1:0]         push_seq,
  output logic [PORTS-1:0]                    index_dropped
);

  localparam int SLOTS_HELD = 2;
  localparam int LANES = 4;
  localparam int SHIFT_W = 35;

  logic [(1<<STREAM_W)-1:0]                   usable;
  logic [(1<<STREAM_W)-1:0]                   killed;
  logic [PORTS-1:0]                           take;
  logic [PORTS-1:0]                           captured;
  logic [PORTS-1:0]                           slot_of;

  // index sector slots
  logic [SLOTS_HELD-1:0]                      held;
  logic [SLOTS_HELD-1:0]                      looked_up;
  logic [SLOTS_HELD-1:0][STREAM_W-1:0]        slot_stream;
  logic [SLOTS_HELD-1:0][DATA_W-1:0]          slot_data;
  logic [SLOTS_HELD-1:0][4:0]                 slot_count;
  logic                                       serve;
  logic                                       serve_next;
  logic [SLOTS_HELD-1:0]                      held_next;
  logic [SLOTS_HELD-1:0]                      looked_up_next;
  logic [1:0]                                 chunk;

  // lookup of the captured transfers
  logic [PORTS-1:0]                           event_valid;
  logic [PORTS-1:0]                           event_captured;
  logic [PORTS-1:0]                           event_slot;
  logic [PORTS-1:0][STREAM_W-1:0]             event_stream;
  logic [PORTS-1:0][15:0]                     event_remaining;
  logic [PORTS-1:0][4:0]                      event_count;
  logic [PORTS-1:0]                           event_ok;

  // expander stages
  logic                                       index_valid;
  logic [LANES-1:0]                           index_lane;
  logic [LANES-1:0][SHIFT_W-1:0]              index_offset;
  logic [ADDR_W-1:0]                          index_base;
  logic [STREAM_W-1:0]                        index_stream;
  logic                                       sector_valid;
  logic [LANES-1:0]                           sector_lane;
  logic [LANES-1:0][SECTOR_W-1:0]             sector;
  logic [STREAM_W-1:0]                        sector_stream;
  logic [LANES-1:0]                           pending;
  logic [LANES-1:0][SECTOR_W-1:0]             issue_sector;
  logic [STREAM_W-1:0]                        issue_stream;

  logic [DATA_W/LANES-1:0]                    group;
  logic [LANES-1:0]                           group_lane;
  logic                                       slot_last;
  logic                                       expand;
  logic [LANES-1:0]                           unique_sector;
  logic [LANES-1:0]                           first_in_bank;
  logic [LANES-1:0]                           pending_next;
  logic [LANES-1:0][2:0]                      rank;
  logic [SEQ_W-1:0]                           issue_seq;
  logic [2:0]                                 issued_now;
  logic                                       issue_accept;
  logic                                       sector_accept;
  logic                                       index_accept;

  // capture filter: index loads of active gather streams
  always_comb begin
    usable = '0;
    killed = '0;
    for (int s = 0; s < STREAMS; s++)
      killed[s] = kill[s];
    for (int s = 0; s < STREAMS; s++)
      usable[s] = active[s] && gather[s] && !kill[s] && cfg_gather_enable;
    for (int p = 0; p < PORTS; p++)
      take[p] = snoop_valid[p] && snoop_index[p] && usable[snoop_stream[p]];
  end

  // port 0 goes first; with one slot held, that slot is the served one
  always_comb begin
    captured[0] = take[0] && !(held[0] && held[1]);
    slot_of[0] = held[serve] ? !serve : serve;
    captured[1] = take[1] && (take[0] ? held == '0 : !(held[0] && held[1]));
    slot_of[1] = take[0] ? !serve : slot_of[0];
  end

  // lookup: each transfer takes min(16, remaining) indices, port 0 first
  always_comb begin
    for (int p = 0; p < PORTS; p++)
      event_ok[p] = event_valid[p] && usable[event_stream[p]];
    event_remaining[0] = remaining[event_stream[0]];
    if (event_valid[0] && event_stream[1] == event_stream[0])
      event_remaining[1] = event_remaining[0] - 16'(event_count[0]);
    else
      event_remaining[1] = remaining[event_stream[1]];
  end

  // written as two steps so that port 1 sees port 0's count
  always_comb begin
    event_count[0] = !event_ok[0] ? 5'd0 : remaining[event_stream[0]] >= 16'd16 ? 5'd16 : remaining[event_stream[0]][4:0];
    event_count[1] = !event_ok[1] ? 5'd0 : event_remaining[1] >= 16'd16 ? 5'd16 : event_remaining[1][4:0];
    for (int s = 0; s < STREAMS; s++) begin
      gather_take[s] = '0;
      for (int p = 0; p < PORTS; p++)
        if (event_stream[p] == STREAM_W'(s))
          gather_take[s] = gather_take[s] + 6'(event_count[p]);
    end
    for (int p = 0; p < PORTS; p++)
      index_dropped[p] = !event_captured[p] && event_count[p] != '0;
  end

  // index stage: four indices of the served slot
  always_comb begin
    group = slot_data[serve][chunk*(DATA_W/LANES) +: DATA_W/LANES];
    for (int i = 0; i < LANES; i++)
      group_lane[i] = 5'({chunk, 2'(i)}) < slot_count[serve];
    slot_last = 5'({chunk, 2'b11}) >= slot_count[serve] - 5'd1;
    expand = looked_up[serve] && index_accept;
  end

  // merge equal sectors of one group, keeping the first
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      unique_sector[i] = sector_lane[i];
      for (int j = 0; j < i; j++)
        if (sector_lane[j] && sector[j] == sector[i])
          unique_sector[i] = 1'b0;
    end
  end

  // issue stage: the first pending sector of each bank, the others next cycle
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      first_in_bank[i] = pending[i];
      rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        if (pending[j] && issue_sector[j][2:0] == issue_sector[i][2:0])
          first_in_bank[i] = 1'b0;
      end
    end
    for (int i = 1; i < LANES; i++)
      rank[i] = rank[i-1] + 3'(first_in_bank[i-1]);
    pending_next = pending & ~first_in_bank;
    issued_now = rank[LANES-1] + 3'(first_in_bank[LANES-1]);
    for (int s = 0; s < STREAMS; s++)
      gather_issued[s] = issue_stream == STREAM_W'(s) ? issued_now : '0;
    for (int b = 0; b < BANKS; b++) begin
      push_valid[b] = 1'b0;
      push_addr[b] = '0;
      push_seq[b] = '0;
      push_stream[b] = issue_stream;
      for (int i = 0; i < LANES; i++) begin
        if (first_in_bank[i] && issue_sector[i][2:0] == 3'(b)) begin
          push_valid[b] = 1'b1;
          push_addr[b] = push_addr[b] | issue_sector[i][SECTOR_W-1:3];
          push_seq[b] = push_seq[b] | (issue_seq + SEQ_W'(rank[i]));
        end
      end
    end
  end

  // stages move when the next one is free or moving
  assign issue_accept = pending_next == '0;
  assign sector_accept = !sector_valid || issue_accept;
  assign index_accept = !index_valid || sector_accept;

  // slot state
  always_comb begin
    held_next = held;
    looked_up_next = looked_up;
    for (int p = 0; p < PORTS; p++) begin
      if (event_captured[p] && event_count[p] == '0)
        held_next[event_slot[p]] = 1'b0;
      if (event_captured[p] && event_count[p] != '0)
        looked_up_next[event_slot[p]] = 1'b1;
    end
    if (expand && slot_last) begin
      held_next[serve] = 1'b0;
      looked_up_next[serve] = 1'b0;
    end
    for (int i = 0; i < SLOTS_HELD; i++) begin
      if (held[i] && killed[slot_stream[i]]) begin
        held_next[i] = 1'b0;
        looked_up_next[i] = 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (captured[p]) begin
        held_next[slot_of[p]] = 1'b1;
        looked_up_next[slot_of[p]] = 1'b0;
      end
    end
    serve_next = held_next[serve] || !held_next[!serve] ? serve : !serve;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      looked_up <= '0;
      serve <= 1'b0;
      chunk <= '0;
      event_valid <= '0;
    end else begin
      held <= held_next;
      looked_up <= looked_up_next;
      serve <= serve_next;
      if (!looked_up_next[serve])
        chunk <= '0;
      else if (expand)
        chunk <= chunk + 2'd1;
      event_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    event_captured <= captured;
    event_slot <= slot_of;
    event_stream <= snoop_stream;
    for (int p = 0; p < PORTS; p++) begin
      if (event_captured[p]) begin
        slot_count[event_slot[p]] <= event_count[p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (captured[p])
        slot_stream[slot_of[p]] <= snoop_stream[p];
    end
  end

  // wide slot data: enable only
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS_HELD; i++) begin
      if (captured[0] && slot_of[0] == 1'(i))
        slot_data[i] <= snoop_data[0];
      else if (captured[1] && slot_of[1] == 1'(i))
        slot_data[i] <= snoop_data[1];
    end
  end

  // expander pipeline; a new descriptor on the number discards its queued work
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      sector_valid <= 1'b0;
      pending <= '0;
    end else begin
      if (index_accept)
        index_valid <= expand && !killed[slot_stream[serve]];
      else if (index_valid && killed[index_stream])
        index_valid <= 1'b0;
      if (sector_accept)
        sector_valid <= index_valid && !killed[index_stream];
      else if (sector_valid && killed[sector_stream])
        sector_valid <= 1'b0;
      if (issue_accept)
        pending <= sector_valid && !killed[sector_stream] ? unique_sector : '0;
      else if (killed[issue_stream])
        pending <= '0;
      else
        pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (index_accept) begin
      index_lane <= group_lane;
      index_base <= addr[slot_stream[serve]];
      index_stream <= slot_stream[serve];
      for (int i = 0; i < LANES; i++)
        index_offset[i] <= SHIFT_W'(group[32*i +: 32]) << size[slot_stream[serve]];
    end
    if (sector_accept) begin
      sector_lane <= index_lane;
      sector_stream <= index_stream;
      for (int i = 0; i < LANES; i++)
        sector[i] <= SECTOR_W'((index_base + ADDR_W'(index_offset[i])) >> 6);
    end
    if (issue_accept) begin
      issue_sector <= sector;
      issue_stream <= sector_stream;
    end

    // the issue stage keeps its own copy of the stream's sequence counter, which only it advances
    if (issue_accept && !(pending != '0 && sector_stream == issue_stream))
      issue_seq <= next_seq[sector_stream];
    else
      issue_seq <= issue_seq + SEQ_W'(issued_now);
  end

  // invariants
  for (genvar i = 0; i < SLOTS_HELD; i++) begin : g_check
    slot_check: assert property (@(posedge clk) disable iff (!rst_n) !looked_up[i] || held[i] && slot_count[i] != '0 && slot_count[i] <= 5'd16);
  end
  order_check: assert property (@(posedge clk) disable iff (!rst_n) held == '0 || held[serve]);

endmodule
