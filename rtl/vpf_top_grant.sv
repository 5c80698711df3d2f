module vpf_top_grant
  import vpf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ready_release,

  // bank status
  input  logic [BANKS-1:0][PORTS-1:0]   ret_pending,
  input  logic [BANKS-1:0]              fill_overdue,
  input  logic [BANKS-1:0]              reserve_low,

  // demand of this cycle and port state
  input  logic [PORTS-1:0]              port_valid,
  input  logic [PORTS-1:0]              port_go,
  input  logic [BANKS-1:0]              dmd_valid,
  input  logic [PORTS-1:0]              rsp_valid,
  input  logic [PORTS-1:0]              stalled,

  // miss responses met at the port response registers
  input  logic [PORTS-1:0]              ack_valid,
  input  logic [PORTS-1:0][2:0]         ack_bank,
  input  logic [PORTS-1:0][ENTRY_W-1:0] ack_entry,
  input  logic [PORTS-1:0]              ack_taken,

  // miss-return grants and acknowledges
  output logic [BANKS-1:0]              slot_valid,
  output logic [BANKS-1:0]              slot_port,
  output logic [BANKS-1:0]              slot_ack_valid,
  output logic [BANKS-1:0][ENTRY_W-1:0] slot_ack_entry,
  output logic [BANKS-1:0]              slot_ack_taken,

  // both ports may take requests
  output logic                          go,
  output logic                          go_next,

  // a port held while it drains for an overdue response
  output logic [PORTS-1:0]              stop,
  output logic [PORTS-1:0]              stop_next
);

  localparam logic [2:0] QUIET_START = 3'd7;
  localparam logic [2:0] QUIET_FORCE = 3'd6;
  localparam logic [2:0] QUIET_FORCE_LAST = 3'd5;

  logic [BANKS-1:0][PORTS-1:0]      pending_q;
  logic [BANKS-1:0]                 fill_overdue_q;
  logic [BANKS-1:0]                 fill_bank_q;
  logic                             long_q;
  logic [BANKS-1:0]                 grant_valid_q;
  logic [BANKS-1:0]                 grant_port_q;
  logic [PORTS-1:0][2:0]            pointer_q;
  logic [BANKS-1:0][PORTS-1:0][4:0] wait_q;
  logic [2:0]                       quiet_q;
  logic                             go_q;
  logic [PORTS-1:0][3:0]            flight_q;
  logic [PORTS-1:0]                 stop_q;
  logic [PORTS-1:0]                 armed_q;
  logic [PORTS-1:0]                 answered_q;
  logic [PORTS-1:0][2:0]            answered_bank_q;
  logic [PORTS-1:0]                 answered_taken_q;
  logic [BANKS-1:0][PORTS-1:0][3:0] returning_q;

  logic [BANKS-1:0][PORTS-1:0]      sent;
  logic [PORTS-1:0][BANKS-1:0]      sent_to;
  logic [PORTS-1:0][BANKS-1:0]      granted_to;
  logic [BANKS-1:0][PORTS-1:0]      answered;
  logic [BANKS-1:0][PORTS-1:0]      on_way;
  logic [PORTS-1:0][BANKS-1:0]      forceable;
  logic [PORTS-1:0]                 served;
  logic [PORTS-1:0]                 drained;
  logic [PORTS-1:0]                 hush;
  logic [PORTS-1:0][BANKS-1:0]      overdue;
  logic [PORTS-1:0][BANKS-1:0]      candidate;
  logic [PORTS-1:0][BANKS-1:0]      normal_pick;
  logic [PORTS-1:0][BANKS-1:0]      forced_pick;
  logic [PORTS-1:0][BANKS-1:0]      pick;
  logic                             force_cycle;
  logic                             quiet_hold;
  logic                             trigger;

  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] request);
    lowest = request & (~request + BANKS'(1));
  endfunction

  function automatic logic [BANKS-1:0] round_robin(input logic [BANKS-1:0] request, input logic [2:0] pointer);
    logic [BANKS-1:0] upper;
    upper = request & ~((BANKS'(1) << pointer) - BANKS'(1));
    round_robin = (upper != '0) ? lowest(upper) : lowest(request);
  endfunction

  function automatic logic [2:0] encode(input logic [BANKS-1:0] onehot);
    encode = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (onehot[b])
        encode = encode | 3'(b);
    end
  endfunction

  // bank status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      fill_overdue_q <= '0;
    end else begin
      pending_q <= ret_pending;
      fill_overdue_q <= fill_overdue;
    end
  end

  // miss responses at the port response registers, registered
  always_ff @(posedge clk) begin
    if (!rst_n)
      answered_q <= '0;
    else
      answered_q <= ack_valid;
    answered_bank_q <= ack_bank;
    answered_taken_q <= ack_taken;
  end

  // a grant is dropped when its cycle carries a demand from its port or to its bank, or its port is stalled
  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    assign slot_port[b] = grant_port_q[b];
    assign slot_valid[b] = grant_valid_q[b] && !dmd_valid[b] && !port_go[grant_port_q[b]] && !stalled[grant_port_q[b]];

    for (genvar n = 0; n < PORTS; n++) begin : g_port
      assign sent[b][n] = slot_valid[b] && (slot_port[b] == 1'(n));
      assign sent_to[n][b] = sent[b][n];
      assign granted_to[n][b] = grant_valid_q[b] && (grant_port_q[b] == 1'(n));

      // a pair may be granted in consecutive cycles, since ret_pending lags and a bank with nothing left
      // answers a grant with nothing. A stopped port is granted too, because its own demand has stopped.
      assign overdue[n][b] = wait_q[b][n][4];
      assign candidate[n][b] = pending_q[b][n] && !stalled[n] && !hush[n] && !force_cycle;
      assign forceable[n][b] = overdue[n][b] && !fill_bank_q[b];

      // grants of the last four cycles. The response of a grant reaches the port response register four
      // cycles later, and none comes when a fill displaced it first.
      assign answered[b][n] = answered_q[n] && (answered_bank_q[n] == 3'(b));
      assign on_way[b][n] = sent[b][n] || (returning_q[b][n] != '0);

      always_ff @(posedge clk) begin
        if (!rst_n)
          returning_q[b][n] <= '0;
        else
          returning_q[b][n] <= {returning_q[b][n][2:0], sent[b][n]};
      end

      // cycles in which a response waits while the port could take it and no grant is on its way, until a
      // response from the bank reaches the port. A displaced sector keeps its count and its stop, and the
      // stop ends only once the port has taken a response and the bank has nothing left for it.
      always_ff @(posedge clk) begin
        if (!rst_n || (answered[b][n] && (!wait_q[b][n][4] || (answered_taken_q[n] && !pending_q[b][n]))))
          wait_q[b][n] <= 5'd0;
        else if (pending_q[b][n] && !stalled[n] && !on_way[b][n] && !wait_q[b][n][4])
          wait_q[b][n] <= wait_q[b][n] + 5'd1;
      end
    end
  end

  // overdue response: its port takes nothing new until every earlier response for it has left the response register
  for (genvar n = 0; n < PORTS; n++) begin : g_drain
    assign served[n] = force_cycle && (forced_pick[n] != '0);
    assign stop_next[n] = ready_release && (overdue[n] != '0);
    // the register must be empty, not just being read, so ldN_rsp_ready stays off the trigger path
    assign drained[n] = stop_q[n] && !port_valid[n] && (granted_to[n] == '0) && (flight_q[n] == 4'd0) && !rsp_valid[n];
    // a stopped port with nothing on its way takes no new grant, so it drains, and an armed one none before
    // its forced grant, so that grant is never refused
    assign hush[n] = armed_q[n] || (stop_q[n] && (quiet_q == 3'd0) && !port_valid[n] && (flight_q[n] == 4'd0) && !rsp_valid[n]);

    // demands and grants of the last four cycles, still on their way to the response register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stop_q[n] <= 1'b0;
        flight_q[n] <= 4'd0;
      end else begin
        stop_q[n] <= stop_next[n];
        flight_q[n] <= {flight_q[n][2:0], port_go[n] || (sent_to[n] != '0)};
      end
    end
  end

  assign stop = stop_q;

  // overdue windows hold req_ready low two cycles for a response and three for a fill
  assign force_cycle = (quiet_q == QUIET_FORCE) || (long_q && (quiet_q == QUIET_FORCE_LAST));
  assign quiet_hold = (quiet_q == QUIET_START) || (long_q && (quiet_q == QUIET_FORCE));
  assign trigger = ready_release && (quiet_q == 3'd0) && ((fill_overdue_q != '0) || (drained != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 3'd0;
      long_q <= 1'b0;
      fill_bank_q <= '0;
    end else if (trigger) begin
      quiet_q <= QUIET_START;
      long_q <= fill_overdue_q != '0;
      fill_bank_q <= fill_overdue_q;
    end else if (quiet_q != 3'd0) begin
      quiet_q <= quiet_q - 3'd1;
    end
  end

  // only a port drained at the trigger gets a forced grant, one per window
  always_ff @(posedge clk) begin
    if (!rst_n)
      armed_q <= '0;
    else if (trigger)
      armed_q <= drained;
    else if (quiet_q == QUIET_FORCE_LAST)
      armed_q <= '0;
    else
      armed_q <= armed_q & ~served;
  end

  assign go_next = ready_release && !trigger && !quiet_hold && !(|reserve_low);

  always_ff @(posedge clk) begin
    if (!rst_n)
      go_q <= 1'b0;
    else
      go_q <= go_next;
  end

  assign go = go_q;

  // round robin per port over banks with a waiting response, forced picks in the free cycles
  assign normal_pick[0] = round_robin(candidate[0], pointer_q[0]);
  assign normal_pick[1] = round_robin(candidate[1], pointer_q[1]) & ~normal_pick[0];
  // the bank of an overdue fill gets no grant in the free cycles, since it needs both for its tag read and write
  assign forced_pick[0] = armed_q[0] ? lowest(forceable[0]) : '0;
  assign forced_pick[1] = armed_q[1] ? lowest(forceable[1] & ~forced_pick[0]) : '0;
  assign pick[0] = force_cycle ? forced_pick[0] : normal_pick[0];
  assign pick[1] = force_cycle ? forced_pick[1] : normal_pick[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      grant_port_q <= '0;
      pointer_q <= '0;
    end else begin
      grant_valid_q <= pick[0] | pick[1];
      grant_port_q <= pick[1];
      if (!force_cycle && (pick[0] != '0))
        pointer_q[0] <= encode(pick[0]) + 3'd1;
      if (!force_cycle && (pick[1] != '0))
        pointer_q[1] <= encode(pick[1]) + 3'd1;
    end
  end

  // acknowledges, registered here and again in the bank; a bank answers one port a cycle
  for (genvar b = 0; b < BANKS; b++) begin : g_ack
    logic from_port0;
    logic from_port1;

    assign from_port0 = ack_valid[0] && (ack_bank[0] == 3'(b));
    assign from_port1 = ack_valid[1] && (ack_bank[1] == 3'(b));

    always_ff @(posedge clk) begin
      slot_ack_valid[b] <= rst_n && (from_port0 || from_port1);
      slot_ack_entry[b] <= from_port1 ? ack_entry[1] : ack_entry[0];
      slot_ack_taken[b] <= from_port1 ? ack_taken[1] : ack_taken[0];
    end
  end

  one_ack_per_bank: assert property (@(posedge clk) disable iff (!rst_n) !(ack_valid[0] && ack_valid[1]) || (ack_bank[0] != ack_bank[1]));

endmodule
