module vpf_bank_report_queue
  import vpf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // dropped prefetch, with drop_early set in every cycle that can push
  input  logic                drop_early,
  input  logic                drop_push,
  input  logic                drop_early_next,
  input  logic [STREAM_W-1:0] drop_stream,
  input  logic [SEQ_W-1:0]    drop_seq,

  // unused sector, with unused_early set in every cycle that can push
  input  logic                unused_early,
  input  logic                unused_push,
  input  logic [STREAM_W-1:0] unused_stream,
  input  logic [SEQ_W-1:0]    unused_seq,

  // oldest report
  output logic                head_valid,
  output logic [1:0]          head_kind,
  output logic [STREAM_W-1:0] head_stream,
  output logic [SEQ_W-1:0]    head_seq,
  input  logic                pop,
  output logic [2:0]          count,
  output logic                room
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]                kind_unused;
  logic [DEPTH-1:0][STREAM_W-1:0]  stream;
  logic [DEPTH-1:0][SEQ_W-1:0]     seq;
  logic [1:0]                      write_pointer;
  logic [1:0]                      second_pointer;
  logic [1:0]                      read_pointer;
  logic [1:0]                      head_pointer;
  logic [2:0]                      stored;

  // push and pop decisions come late from the tag compare, so they are registered and applied one edge
  // later, and count gives the level that includes them
  logic                            drop_taken;
  logic                            unused_taken;
  logic                            popped;
  logic [STREAM_W-1:0]             drop_stream_held;
  logic [SEQ_W-1:0]                drop_seq_held;
  logic [STREAM_W-1:0]             unused_stream_held;
  logic [SEQ_W-1:0]                unused_seq_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_taken <= 1'b0;
      unused_taken <= 1'b0;
      popped <= 1'b0;
    end else begin
      drop_taken <= drop_push;
      unused_taken <= unused_push;
      popped <= pop;
    end
    if (drop_early) begin
      drop_stream_held <= drop_stream;
      drop_seq_held <= drop_seq;
    end
    if (unused_early) begin
      unused_stream_held <= unused_stream;
      unused_seq_held <= unused_seq;
    end
  end

  // unused ahead of dropped when both arrive at one edge
  assign second_pointer = write_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (reset)
      kind_unused <= '0;
    if (unused_taken) begin
      kind_unused[write_pointer] <= 1'b1;
      stream[write_pointer] <= unused_stream_held;
      seq[write_pointer] <= unused_seq_held;
    end
    if (drop_taken) begin
      kind_unused[unused_taken ? second_pointer : write_pointer] <= 1'b0;
      stream[unused_taken ? second_pointer : write_pointer] <= drop_stream_held;
      seq[unused_taken ? second_pointer : write_pointer] <= drop_seq_held;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(drop_taken) + 2'(unused_taken);
      read_pointer <= read_pointer + 2'(popped);
      stored <= stored + 3'(drop_taken) + 3'(unused_taken) - 3'(popped);
    end
  end

  assign count = stored + 3'(drop_taken) + 3'(unused_taken) - 3'(popped);

  // fill room, registered. The pushes are decided too late for it, so the next level counts their early
  // flags, and only the pop is applied after the edge.
  logic [3:0] level_bound;
  logic       room_held;
  logic       room_after_pop;

  assign level_bound = 4'(count) + 4'(drop_early) + 4'(unused_early) + 4'(drop_early_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      room_held <= 1'b1;
      room_after_pop <= 1'b1;
    end else begin
      room_held <= level_bound < 4'(DEPTH);
      room_after_pop <= level_bound <= 4'(DEPTH);
    end
  end

  assign room = room_held || (popped && room_after_pop);

  // the report popped at the last edge is already in evt_*
  assign head_pointer = read_pointer + 2'(popped);
  assign head_valid = stored != 3'(popped);
  assign head_kind = kind_unused[head_pointer] ? EVT_UNUSED : EVT_DROPPED;
  assign head_stream = stream[head_pointer];
  assign head_seq = seq[head_pointer];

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

  drop_expected: assert property (@(posedge clk) disable iff (!checking) !drop_push || drop_early);
  unused_expected: assert property (@(posedge clk) disable iff (!checking) !unused_push || unused_early);
  room_conservative: assert property (@(posedge clk) disable iff (!checking) !room || count + 3'(drop_early) < 3'(DEPTH));
  no_overflow: assert property (@(posedge clk) disable iff (!checking) count + 3'(drop_push) + 3'(unused_push) - 3'(pop) <= 3'(DEPTH));

endmodule
