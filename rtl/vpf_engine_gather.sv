module vpf_engine_gather
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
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
  input  logic [STREAMS-1:0]                  start,
  input  logic                                start_gather,
  input  logic [STREAMS-1:0][15:0]            remaining,
  input  logic [STREAMS-1:0][23:0]            addr_low,
  input  logic [STREAMS-1:0][ADDR_W-25:0]     addr_high,
  input  logic [STREAMS-1:0][1:0]             size,
  input  logic [STREAMS-1:0][7:0]             generation,

  // remaining counts after the lookup, port 1 after port 0
  output logic [PORTS-1:0]                    take_valid,
  output logic [PORTS-1:0][STREAM_W-1:0]      take_stream,
  output logic [PORTS-1:0][15:0]              take_left,

  // gather prefetches, at most one per bank
  output logic [BANKS-1:0]                    push_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   push_addr,
  output logic [STREAM_W-1:0]                 push_stream,
  output logic [7:0]                          push_generation,
  output logic [PORTS-1:0]                    index_dropped
);

  localparam int LANES = 4;
  localparam int GROUP_W = DATA_W / LANES;
  localparam int HIGH_W = ADDR_W - 24;

  logic                                       gather_enable;
  logic [(1<<STREAM_W)-1:0]                   usable;
  logic [(1<<STREAM_W)-1:0]                   usable_next;
  logic [(1<<STREAM_W)-1:0]                   killed;
  logic [(1<<STREAM_W)-1:0][15:0]             left;
  logic [PORTS-1:0]                           index_transfer;
  logic [PORTS-1:0]                           take;
  logic [PORTS-1:0]                           ending;
  logic [PORTS-1:0]                           eligible;
  logic [PORTS-1:0]                           captured;
  logic                                       capture_enable;
  logic                                       capture_clk;
  logic [DATA_W-1:0]                          capture_data;

  // lookup of the registered transfers
  logic [PORTS-1:0]                           event_valid;
  logic [PORTS-1:0]                           event_captured;
  logic [PORTS-1:0][STREAM_W-1:0]             event_stream;
  logic [PORTS-1:0]                           event_ok;
  logic                                       same_stream;
  logic [15:0]                                first_left;
  logic [15:0]                                second_left;
  logic [PORTS-1:0][4:0]                      event_count;
  logic                                       fresh;
  logic [STREAM_W-1:0]                        fresh_stream;
  logic [4:0]                                 fresh_count;
  logic [PORTS-1:0]                           dropped;

  // capture register state
  logic                                       live;
  logic                                       open;
  logic                                       release_now;
  logic [STREAM_W-1:0]                        capture_stream;
  logic [4:0]                                 capture_count;
  logic [1:0]                                 group;
  logic                                       last_group;
  logic                                       expand;
  logic [GROUP_W-1:0]                         indices;
  logic [LANES-1:0]                           group_lane;
  logic [LANES-1:0][34:0]                     offset;

  // offset stage: shifted indices
  logic                                       offset_valid;
  logic [LANES-1:0]                           offset_lane;
  logic [LANES-1:0][34:0]                     offset_bytes;
  logic [STREAM_W-1:0]                        offset_stream;
  logic [23:0]                                offset_base;
  logic                                       offset_accept;
  logic [LANES-1:0][24:0]                     offset_sum;
  logic [LANES-1:0][28:0]                     offset_sector;
  logic [LANES-1:0]                           unique_sector;

  // issue stage: low sums, their carries and the offsets' high bits
  logic [LANES-1:0]                           pending;
  logic [LANES-1:0][23:6]                     issue_low;
  logic [LANES-1:0]                           issue_carry;
  logic [LANES-1:0][10:0]                     issue_offset;
  logic [HIGH_W-1:0]                          issue_base;
  logic [STREAM_W-1:0]                        issue_stream;
  logic [LANES-1:0][SECTOR_W-1:0]             sector;
  logic [LANES-1:0]                           first_in_bank;
  logic [LANES-1:0]                           pending_next;
  logic                                       issue_accept;

  // local copy of the limit, which comes from the far end of the spine
  always_ff @(posedge clk) begin
    gather_enable <= cfg_gather_enable;
  end

  always_comb begin
    usable = '0;
    usable_next = '0;
    killed = '0;
    left = '0;
    for (int s = 0; s < STREAMS; s++) begin
      usable[s] = active[s] && gather[s] && !kill[s] && gather_enable;
      usable_next[s] = (start[s] ? start_gather : active[s] && gather[s] && !kill[s]) && gather_enable;
      killed[s] = kill[s];
      left[s] = remaining[s];
    end
  end

  // capture: the snoop only enables the clock and selects the port, port 0 first
  // only sectors of streams that are usable after this edge are taken, so that an ordinary index load never
  // keeps a gather sector on the other port out: streams that start at this edge count, and a stream whose
  // last indices the lookup takes at this edge does not. The stream lookup stays off the clock gate's
  // enable, the latest path from rsp_ready, since an open register may load an ordinary sector.
  // The transfer carries rsp_ready, which arrives late, so it meets the rest of the take in a module of its own
  // that synthesis keeps, one gate ahead of the capture register's 512-bit select.
  always_comb begin
    for (int p = 0; p < PORTS; p++)
      ending[p] = take_valid[p] && take_left[p] == '0;
    for (int p = 0; p < PORTS; p++) begin
      eligible[p] = snoop_index[p] && usable_next[snoop_stream[p]]
                    && !(ending[0] && snoop_stream[p] == take_stream[0])
                    && !(ending[1] && snoop_stream[p] == take_stream[1]);
      index_transfer[p] = snoop_valid[p] && snoop_index[p];
    end
  end

  vpf_engine_take u_take (
    .transfer (snoop_valid),
    .eligible (eligible),
    .take     (take)
  );

  always_comb begin
    captured[0] = open && take[0];
    captured[1] = open && take[1] && !take[0];
    capture_enable = open && index_transfer != '0;
  end

  vpf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= take[0] ? snoop_data[0] : snoop_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
      event_captured <= '0;
    end else begin
      event_valid <= take;
      event_captured <= captured;
    end
    event_stream <= snoop_stream;
  end

  // a dropped index sector is counted one cycle after its lookup, to keep the lookup off the router's drop count
  always_ff @(posedge clk) begin
    if (!rst_n)
      index_dropped <= '0;
    else
      index_dropped <= dropped;
  end

  // lookup: each index sector takes min(16, remaining) indices, port 0 first, captured or not
  always_comb begin
    for (int p = 0; p < PORTS; p++)
      event_ok[p] = event_valid[p] && usable[event_stream[p]];
    // port 1 on port 0's stream sees what is left after port 0's 16, so no subtraction comes first
    same_stream = event_ok[0] && event_stream[1] == event_stream[0];
    first_left = left[event_stream[0]];
    second_left = left[event_stream[1]];
    event_count[0] = !event_ok[0] ? 5'd0 : first_left[15:4] != '0 ? 5'd16 : first_left[4:0];
    if (!event_ok[1])
      event_count[1] = 5'd0;
    else if (same_stream)
      event_count[1] = first_left[15:5] != '0 ? 5'd16 : first_left[4] ? {1'b0, first_left[3:0]} : 5'd0;
    else
      event_count[1] = second_left[15:4] != '0 ? 5'd16 : second_left[4:0];
    take_valid = event_ok;
    take_stream = event_stream;
    // what is left is max(remaining - 16, 0), or max(remaining - 32, 0) behind port 0, so no count is subtracted
    take_left[0] = first_left[15:4] != '0 ? {first_left[15:4] - 12'd1, first_left[3:0]} : '0;
    if (same_stream)
      take_left[1] = first_left[15:5] != '0 ? {first_left[15:5] - 11'd1, first_left[4:0]} : '0;
    else
      take_left[1] = second_left[15:4] != '0 ? {second_left[15:4] - 12'd1, second_left[3:0]} : '0;
    for (int p = 0; p < PORTS; p++)
      dropped[p] = !event_captured[p] && event_count[p] != '0;
    fresh = event_captured != '0;
    fresh_stream = event_captured[0] ? event_stream[0] : event_stream[1];
    fresh_count = event_captured[0] ? event_count[0] : event_count[1];
  end

  // expansion: groups of four indices in order
  always_comb begin
    indices = capture_data[group*GROUP_W +: GROUP_W];
    for (int i = 0; i < LANES; i++) begin
      group_lane[i] = 5'({group, 2'(i)}) < capture_count;
      offset[i] = 35'(indices[32*i +: 32]) << size[capture_stream];
    end
    last_group = group == 2'((capture_count - 5'd1) >> 2);
    expand = live && offset_accept && !killed[capture_stream];
    release_now = fresh ? fresh_count == '0 : live && (killed[capture_stream] || expand && last_group);
    open = !(fresh || live) || release_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      group <= '0;
    end else begin
      live <= (fresh || live) && !release_now;
      if (fresh)
        group <= '0;
      else if (expand)
        group <= group + 2'd1;
    end
    if (fresh) begin
      capture_stream <= fresh_stream;
      capture_count <= fresh_count;
    end
  end

  // low halves of the element addresses; lanes whose offsets, each plus the base's byte offset,
  // agree above bit 5 share a sector
  always_comb begin
    for (int i = 0; i < LANES; i++)
      offset_sector[i] = offset_bytes[i][34:6] + 29'(7'(offset_bytes[i][5:0]) + 7'(offset_base[5:0]) >= 7'd64);
    for (int i = 0; i < LANES; i++) begin
      unique_sector[i] = offset_lane[i];
      for (int j = 0; j < i; j++)
        if (offset_lane[j] && offset_sector[j] == offset_sector[i])
          unique_sector[i] = 1'b0;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    vpf_engine_adder #(
      .WIDTH (24)
    ) u_low (
      .a         (offset_base),
      .b         (offset_bytes[i][23:0]),
      .carry_in  (1'b0),
      .sum       (offset_sum[i][23:0]),
      .carry_out (offset_sum[i][24])
    );
  end

  // issue stage: the high half is added here, then the first pending sector of each bank goes, the others next cycle
  always_comb begin
    for (int i = 0; i < LANES; i++)
      sector[i] = {issue_base + HIGH_W'(issue_offset[i]) + HIGH_W'(issue_carry[i]), issue_low[i]};
    for (int i = 0; i < LANES; i++) begin
      first_in_bank[i] = pending[i];
      for (int j = 0; j < i; j++)
        if (pending[j] && issue_low[j][8:6] == issue_low[i][8:6])
          first_in_bank[i] = 1'b0;
    end
    pending_next = pending & ~first_in_bank;
    for (int b = 0; b < BANKS; b++) begin
      push_valid[b] = 1'b0;
      push_addr[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (first_in_bank[i] && issue_low[i][8:6] == 3'(b)) begin
          push_valid[b] = 1'b1;
          push_addr[b] = push_addr[b] | sector[i][SECTOR_W-1:3];
        end
      end
    end
    push_stream = issue_stream;
    push_generation = generation[issue_stream];
  end

  // stages move when the next one is free or moving; a new descriptor on the number discards its work
  assign issue_accept = pending_next == '0;
  assign offset_accept = !offset_valid || issue_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      pending <= '0;
    end else begin
      if (offset_accept)
        offset_valid <= expand;
      else if (killed[offset_stream])
        offset_valid <= 1'b0;
      if (issue_accept)
        pending <= offset_valid && !killed[offset_stream] ? unique_sector : '0;
      else if (killed[issue_stream])
        pending <= '0;
      else
        pending <= pending_next;
    end
  end

  // the offset stage loads whenever it can move, and offset_valid says whether it took a group,
  // so the discard and the capture state stay off the load enable of its wide registers
  always_ff @(posedge clk) begin
    if (offset_accept) begin
      offset_lane <= group_lane;
      offset_stream <= capture_stream;
      offset_base <= addr_low[capture_stream];
      offset_bytes <= offset;
    end
    if (offset_valid && issue_accept) begin
      issue_base <= addr_high[offset_stream];
      issue_stream <= offset_stream;
      for (int i = 0; i < LANES; i++) begin
        issue_low[i] <= offset_sum[i][23:6];
        issue_carry[i] <= offset_sum[i][24];
        issue_offset[i] <= offset_bytes[i][34:24];
      end
    end
  end

  // invariants, checked once a reset has been applied
  logic [31:0]                                reset_seen;
  logic [31:0]                                reset_settled;
  logic                                       checking;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= RESET_MARK;
    reset_settled <= reset_seen;
  end

  assign checking = reset_settled == RESET_MARK && rst_n;

  count_check: assert property (@(posedge clk) disable iff (!checking) !live || capture_count != '0 && capture_count <= 5'd16);
  state_check: assert property (@(posedge clk) disable iff (!checking) !(fresh && live));
  capture_check: assert property (@(posedge clk) disable iff (!checking) !(event_captured[0] && event_captured[1]));

endmodule
