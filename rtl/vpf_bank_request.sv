module vpf_bank_request
  import vpf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [2:0]                           bank_id,
  input  logic                                 qlevel_ok,

  // entries waiting to send
  input  logic [ENTRIES-1:0]                   need,
  input  logic [ENTRIES-1:0]                   prefetch,
  input  logic [ENTRIES-1:0]                   merged,
  input  logic [ENTRIES-1:0][BANK_ADDR_W-1:0]  key,

  // leader allocated at this edge
  input  logic                                 new_lookup_demand,
  input  logic                                 new_lookup_prefetch,
  input  logic                                 new_demand,
  input  logic                                 new_prefetch,
  input  logic [BANK_ADDR_W-1:0]               new_key,
  input  logic [ENTRY_W-1:0]                   new_index,

  output logic [ENTRIES-1:0]                   take,
  output logic                                 bypass,

  // channel request
  output logic                                 ch_req_valid,
  input  logic                                 ch_req_ready,
  output logic [55:0]                          ch_req_data,

  // transfer pulses
  output logic                                 demand_sent,
  output logic                                 prefetch_sent
);

  logic                   available;
  logic                   prefetch_ready;
  logic                   select_new;
  logic                   take_demand;
  logic                   take_prefetch;
  logic                   bypass_demand;
  logic                   bypass_prefetch;
  logic [BANK_ADDR_W-1:0] next_key;
  logic [ENTRY_W-1:0]     next_index;
  logic                   next_prefetch;
  logic [BANK_ADDR_W-1:0] next_addr;

  // entries are picked one cycle ahead and a pick stays until it is taken. The search leaves out the
  // current picks, so the channel's ready only chooses between the two at the registers.
  logic                   demand_any;
  logic [ENTRIES-1:0]     demand_pick;
  logic [ENTRY_W-1:0]     demand_index;
  logic                   prefetch_any;
  logic [ENTRIES-1:0]     prefetch_pick;
  logic [ENTRY_W-1:0]     prefetch_index;
  logic [ENTRIES-1:0]     candidate;
  logic                   demand_found;
  logic [ENTRIES-1:0]     demand_found_onehot;
  logic [ENTRY_W-1:0]     demand_found_index;
  logic                   prefetch_found;
  logic [ENTRIES-1:0]     prefetch_found_onehot;
  logic [ENTRY_W-1:0]     prefetch_found_index;
  logic                   demand_hold;
  logic                   prefetch_hold;
  logic [ENTRIES-1:0]     table_onehot;
  logic [BANK_ADDR_W-1:0] table_key;
  logic [ENTRY_W-1:0]     table_index;

  assign candidate = need & ~demand_pick & ~prefetch_pick;

  // a prefetch that a demand has merged with goes as a demand, so the queue level cannot hold that demand
  vpf_bank_first u_demand_first (
    .request (candidate & ~(prefetch & ~merged)),
    .any     (demand_found),
    .onehot  (demand_found_onehot),
    .index   (demand_found_index)
  );

  vpf_bank_first u_prefetch_first (
    .request (candidate & prefetch & ~merged),
    .any     (prefetch_found),
    .onehot  (prefetch_found_onehot),
    .index   (prefetch_found_index)
  );

  assign demand_hold = demand_any && !take_demand;
  assign prefetch_hold = prefetch_any && !take_prefetch && !(|(prefetch_pick & merged));

  always_ff @(posedge clk) begin
    if (reset) begin
      demand_any <= 1'b0;
      prefetch_any <= 1'b0;
      demand_pick <= '0;
      prefetch_pick <= '0;
    end else begin
      if (!demand_hold) begin
        demand_any <= demand_found;
        demand_pick <= demand_found_onehot;
      end
      if (!prefetch_hold) begin
        prefetch_any <= prefetch_found;
        prefetch_pick <= prefetch_found_onehot;
      end
    end
    if (!demand_hold)
      demand_index <= demand_found_index;
    if (!prefetch_hold)
      prefetch_index <= prefetch_found_index;
  end

  assign table_onehot = demand_any ? demand_pick : prefetch_pick;
  assign table_index = demand_any ? demand_index : prefetch_index;

  always_comb begin
    table_key = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (table_onehot[entry])
        table_key = table_key | key[entry];
    end
  end

  assign available = !ch_req_valid || ch_req_ready;

  // demand first, then prefetch while the channel queue is low
  assign prefetch_ready = prefetch_any && qlevel_ok;
  assign take_demand = available && demand_any;
  assign take_prefetch = available && !demand_any && !new_lookup_demand && prefetch_ready;
  assign bypass_demand = available && !demand_any && new_demand;
  assign bypass_prefetch = available && !demand_any && !prefetch_any && qlevel_ok && new_prefetch;
  assign bypass = bypass_demand || bypass_prefetch;
  assign take = take_demand ? demand_pick : (take_prefetch ? prefetch_pick : '0);

  // the register takes its data from early selects and only its valid waits for the tag compare, so a
  // prefetch that a demand lookup might overtake waits one cycle even when the demand hits
  assign select_new = !demand_any && (new_lookup_demand || !prefetch_ready);
  assign next_key = select_new ? new_key : table_key;
  assign next_index = select_new ? new_index : table_index;
  assign next_prefetch = select_new ? !new_lookup_demand : !demand_any;

  // key back to address: addr[15:9] is the slot xor {addr[16], addr[22:17]}
  assign next_addr = {next_key[38:7], next_key[6:0] ^ {next_key[7], next_key[13:8]}};

  always_ff @(posedge clk) begin
    if (reset)
      ch_req_valid <= 1'b0;
    else if (available)
      ch_req_valid <= take_demand || take_prefetch || bypass;

    if (available && (demand_any || prefetch_ready || new_lookup_demand || new_lookup_prefetch))
      ch_req_data <= {2'd0, next_index, 5'd0, next_prefetch, next_addr, bank_id};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      demand_sent <= 1'b0;
      prefetch_sent <= 1'b0;
    end else begin
      demand_sent <= ch_req_valid && ch_req_ready && !ch_req_data[42];
      prefetch_sent <= ch_req_valid && ch_req_ready && ch_req_data[42];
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

  logic        stalled;
  logic [55:0] stalled_data;

  always_ff @(posedge clk) begin
    stalled <= ch_req_valid && !ch_req_ready;
    stalled_data <= ch_req_data;
  end

  picks_waiting: assert property (@(posedge clk) disable iff (!checking) ((demand_pick | prefetch_pick) & ~need) == '0);
  hold_while_stalled: assert property (@(posedge clk) disable iff (!checking) !stalled || (ch_req_valid && ch_req_data == stalled_data));

endmodule
