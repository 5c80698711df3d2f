module vpf_engine_select
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // credit compare
  input  logic [STREAMS-1:0]                  eligible,
  input  logic [STREAMS-1:0]                  eligible_again,
  input  logic [STREAMS-1:0]                  hit,
  input  logic [STREAMS-1:0]                  kill,
  input  logic [STREAMS-1:0][2:0]             bank_now,
  input  logic [STREAMS-1:0][2:0]             bank_next,
  input  logic [BANKS-1:0]                    pf_ready,

  // select register
  output logic [STREAMS-1:0]                  pick_first,
  output logic [STREAMS-1:0]                  pick_second
);

  logic [STREAMS-1:0]                         issue;
  logic [STREAMS-1:0]                         priority_mask;
  logic [STREAMS-1:0][2:0]                    bank;
  logic [STREAMS-1:0]                         wanted;
  logic [STREAMS-1:0][STREAMS-1:0]            ahead;
  logic [STREAMS-1:0]                         leader;
  logic [STREAMS-1:0]                         request;
  logic [STREAMS-1:0]                         first_next;
  logic [STREAMS-1:0]                         second_next;

  // true when two or more bits are set
  function automatic logic several(input logic [STREAMS-1:0] bits);
    logic [3:0] one;
    logic [3:0] two;
    for (int k = 0; k < 4; k++) begin
      one[k] = bits[2*k] | bits[2*k+1];
      two[k] = bits[2*k] & bits[2*k+1];
    end
    return two != '0 || one[0] & one[1] || one[2] & one[3] || (one[0] | one[1]) & (one[2] | one[3]);
  endfunction

  assign issue = pick_first | pick_second;

  // a stream in the select register is judged at its following sector
  // order: streams credited by a used report first, then those above the last first pick, then by number
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      bank[s] = issue[s] ? bank_next[s] : bank_now[s];
      wanted[s] = (issue[s] ? eligible_again[s] : eligible[s]) && !kill[s];
    end
    for (int s = 0; s < STREAMS; s++)
      for (int t = 0; t < STREAMS; t++)
        ahead[s][t] = {!hit[t], !priority_mask[t], 3'(t)} < {!hit[s], !priority_mask[s], 3'(s)};
  end

  // the first wanted stream of each bank leads it, before pf_ready is known; pf_ready then only
  // gates the leaders, which lie in different banks: the first pick is the first ready leader and
  // the second pick the ready leader with exactly one ready leader ahead of it
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      leader[s] = wanted[s];
      for (int t = 0; t < STREAMS; t++)
        if (wanted[t] && ahead[s][t] && bank[t] == bank[s])
          leader[s] = 1'b0;
      request[s] = leader[s] && pf_ready[bank[s]];
    end
    for (int s = 0; s < STREAMS; s++) begin
      first_next[s] = request[s] && (request & ahead[s]) == '0;
      second_next[s] = request[s] && (request & ahead[s]) != '0 && !several(request & ahead[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_first <= '0;
      pick_second <= '0;
      priority_mask <= '0;
    end else begin
      pick_first <= first_next;
      pick_second <= second_next;
      if (first_next != '0)
        priority_mask <= ~((first_next << 1) - 1'b1);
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

  pick_check: assert property (@(posedge clk) disable iff (!checking) (pick_first & (pick_first - 1'b1)) == '0 && (pick_second & (pick_second - 1'b1)) == '0 && (pick_first & pick_second) == '0);
  second_check: assert property (@(posedge clk) disable iff (!checking) pick_second == '0 || pick_first != '0);

endmodule
