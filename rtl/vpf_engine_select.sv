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
  logic [STREAMS-1:0]                         request;
  logic [STREAMS-1:0][STREAMS-1:0]            other_bank;
  logic [STREAMS-1:0][STREAMS-1:0]            second_for;
  logic [STREAMS-1:0]                         first_next;
  logic [STREAMS-1:0]                         second_next;

  // streams credited by a used report go first, round robin within each class
  function automatic logic [STREAMS-1:0] round_robin(input logic [STREAMS-1:0] requests, input logic [STREAMS-1:0] first_class, input logic [STREAMS-1:0] mask);
    logic [STREAMS-1:0] candidates;
    logic [STREAMS-1:0] upper;
    candidates = (requests & first_class) != '0 ? requests & first_class : requests;
    upper = candidates & mask;
    if (upper != '0)
      return upper & (~upper + 1'b1);
    return candidates & (~candidates + 1'b1);
  endfunction

  assign issue = pick_first | pick_second;

  // a stream in the select register is judged at its following sector
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      bank[s] = issue[s] ? bank_next[s] : bank_now[s];
      request[s] = (issue[s] ? eligible_again[s] : eligible[s]) && !kill[s] && pf_ready[bank[s]];
    end
  end

  // second pick for every possible first pick, so both resolve in parallel
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int t = 0; t < STREAMS; t++)
        other_bank[s][t] = bank[s] != bank[t];
      second_for[s] = round_robin(request & other_bank[s], hit, priority_mask);
    end
    first_next = round_robin(request, hit, priority_mask);
    second_next = '0;
    for (int s = 0; s < STREAMS; s++)
      if (first_next[s])
        second_next = second_next | second_for[s];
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

  // invariants
  pick_check: assert property (@(posedge clk) disable iff (!rst_n) (pick_first & (pick_first - 1'b1)) == '0 && (pick_second & (pick_second - 1'b1)) == '0 && (pick_first & pick_second) == '0);
  second_check: assert property (@(posedge clk) disable iff (!rst_n) pick_second == '0 || pick_first != '0);

endmodule
