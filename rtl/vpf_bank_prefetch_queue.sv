module vpf_bank_prefetch_queue
  import vpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // prefetches from the spine
  input  logic                   push,
  input  logic [BANK_ADDR_W-1:0] push_key,
  input  logic [STREAM_W-1:0]    push_stream,
  input  logic [SEQ_W-1:0]       push_seq,
  output logic                   ready,

  // oldest prefetch
  output logic                   head_valid,
  output logic [BANK_ADDR_W-1:0] head_key,
  output logic [STREAM_W-1:0]    head_stream,
  output logic [SEQ_W-1:0]       head_seq,
  input  logic                   pop
);

  // the oldest prefetch sits in its own register, so the lookup reads it without a select
  localparam int DEPTH = 6;
  localparam int RING = DEPTH - 1;

  logic [RING-1:0][BANK_ADDR_W-1:0] key;
  logic [RING-1:0][STREAM_W-1:0]    stream;
  logic [RING-1:0][SEQ_W-1:0]       seq;
  logic [2:0]                       write_pointer;
  logic [2:0]                       read_pointer;
  logic [2:0]                       ring_count;
  logic                             head_free;
  logic                             from_ring;
  logic                             from_push;
  logic                             to_ring;
  logic [2:0]                       total_next;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    advance = pointer == 3'(RING - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign head_free = !head_valid || pop;
  assign from_ring = head_free && ring_count != '0;
  assign from_push = head_free && ring_count == '0 && push;
  assign to_ring = push && !from_push;

  // the free ring entry takes the bus every cycle, so the late push only moves the pointer
  always_ff @(posedge clk) begin
    if (ring_count != 3'(RING)) begin
      key[write_pointer] <= push_key;
      stream[write_pointer] <= push_stream;
      seq[write_pointer] <= push_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (from_ring) begin
      head_key <= key[read_pointer];
      head_stream <= stream[read_pointer];
      head_seq <= seq[read_pointer];
    end else if (from_push) begin
      head_key <= push_key;
      head_stream <= push_stream;
      head_seq <= push_seq;
    end
  end

  assign total_next = ring_count + 3'(head_valid) + 3'(push) - 3'(pop);

  // ready leaves room for the prefetches the spine has already chosen
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
      head_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (to_ring)
        write_pointer <= advance(write_pointer);
      if (from_ring)
        read_pointer <= advance(read_pointer);
      ring_count <= ring_count + 3'(to_ring) - 3'(from_ring);
      head_valid <= !head_free || from_ring || from_push;
      ready <= total_next <= 3'(DEPTH - 4);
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

  no_overflow: assert property (@(posedge clk) disable iff (!checking) !to_ring || from_ring || ring_count != 3'(RING));
  no_underflow: assert property (@(posedge clk) disable iff (!checking) !pop || head_valid);

endmodule
