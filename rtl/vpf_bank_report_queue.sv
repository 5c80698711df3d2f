module vpf_bank_report_queue
  import vpf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // dropped prefetch, with drop_early set in every cycle that can push
  input  logic                drop_early,
  input  logic                drop_push,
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
  output logic [2:0]          count
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]                kind_unused;
  logic [DEPTH-1:0][STREAM_W-1:0]  stream;
  logic [DEPTH-1:0][SEQ_W-1:0]     seq;
  logic [1:0]                      write_pointer;
  logic [1:0]                      second_pointer;
  logic [1:0]                      read_pointer;

  // entries are written from early selects and only the pointer waits for the late push decisions
  assign second_pointer = write_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (reset)
      kind_unused <= '0;
    if (unused_early && count < 3'd4) begin
      kind_unused[write_pointer] <= 1'b1;
      stream[write_pointer] <= unused_stream;
      seq[write_pointer] <= unused_seq;
    end
    if (drop_early && unused_early && count < 3'd3) begin
      kind_unused[second_pointer] <= 1'b0;
      stream[second_pointer] <= drop_stream;
      seq[second_pointer] <= drop_seq;
    end
    if (drop_early && !unused_early && count < 3'd4) begin
      kind_unused[write_pointer] <= 1'b0;
      stream[write_pointer] <= drop_stream;
      seq[write_pointer] <= drop_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(drop_push) + 2'(unused_push);
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(drop_push) + 3'(unused_push) - 3'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_kind = kind_unused[read_pointer] ? EVT_UNUSED : EVT_DROPPED;
  assign head_stream = stream[read_pointer];
  assign head_seq = seq[read_pointer];

  // invariants, checked once a reset has been applied
  logic reset_seen;
  logic checking;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  assign checking = reset_seen && !reset;

  drop_expected: assert property (@(posedge clk) disable iff (!checking) !drop_push || drop_early);
  unused_expected: assert property (@(posedge clk) disable iff (!checking) !unused_push || unused_early);
  no_overflow: assert property (@(posedge clk) disable iff (!checking) count + 3'(drop_push) + 3'(unused_push) - 3'(pop) <= 3'(DEPTH));

endmodule
