module vpf_engine_router
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // select register
  input  logic [STREAMS-1:0]                  pick_first,
  input  logic [STREAMS-1:0]                  pick_second,
  input  logic [STREAMS-1:0][ADDR_W-1:0]      addr,
  input  logic [STREAMS-1:0][SEQ_W-1:0]       next_seq,

  // gather prefetches, at most one per bank
  input  logic [BANKS-1:0]                    push_valid,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   push_addr,
  input  logic [BANKS-1:0][STREAM_W-1:0]      push_stream,
  input  logic [BANKS-1:0][SEQ_W-1:0]         push_seq,
  input  logic [PORTS-1:0]                    index_dropped,

  // prefetches to the banks
  output logic [BANKS-1:0]                    pf_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   pf_addr,
  output logic [BANKS-1:0][STREAM_W-1:0]      pf_stream,
  output logic [BANKS-1:0][SEQ_W-1:0]         pf_seq,
  input  logic [BANKS-1:0]                    pf_ready,

  output logic [BANKS-1:0]                    count_gather_dropped
);

  localparam int QUEUE_W = BANK_ADDR_W + STREAM_W + SEQ_W;

  logic [ADDR_W-1:6]                          first_addr;
  logic [ADDR_W-1:6]                          second_addr;
  logic [SEQ_W-1:0]                           first_seq;
  logic [SEQ_W-1:0]                           second_seq;
  logic [STREAM_W-1:0]                        first_stream;
  logic [STREAM_W-1:0]                        second_stream;
  logic                                       first_valid;
  logic                                       second_valid;
  logic [BANKS-1:0]                           take_first;
  logic [BANKS-1:0]                           take_second;
  logic [BANKS-1:0]                           take_gather;
  logic [BANKS-1:0][1:0][QUEUE_W-1:0]         queue;
  logic [BANKS-1:0][1:0]                      queue_count;
  logic [BANKS-1:0]                           queue_full;
  logic [BANKS-1:0][QUEUE_W-1:0]              push_entry;
  logic [BANKS-1:0]                           queue_drop;
  logic [BANKS-1:0]                           free_bit;
  logic [BANKS-1:0]                           spare_first;
  logic [BANKS-1:0]                           spare_second;
  logic [BANKS-1:0]                           dropped_next;

  // strided prefetches from the select register
  always_comb begin
    first_addr = '0;
    second_addr = '0;
    first_seq = '0;
    second_seq = '0;
    first_stream = '0;
    second_stream = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (pick_first[s]) begin
        first_addr = first_addr | addr[s][ADDR_W-1:6];
        first_seq = first_seq | next_seq[s];
        first_stream = first_stream | STREAM_W'(s);
      end
      if (pick_second[s]) begin
        second_addr = second_addr | addr[s][ADDR_W-1:6];
        second_seq = second_seq | next_seq[s];
        second_stream = second_stream | STREAM_W'(s);
      end
    end
    first_valid = pick_first != '0;
    second_valid = pick_second != '0;
  end

  // strided first, then the gather queue head
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take_first[b] = first_valid && first_addr[8:6] == 3'(b);
      take_second[b] = second_valid && second_addr[8:6] == 3'(b);
      take_gather[b] = !take_first[b] && !take_second[b] && queue_count[b] != '0 && pf_ready[b];
      queue_full[b] = queue_count[b] == 2'd2;
      queue_drop[b] = push_valid[b] && queue_full[b];
      push_entry[b] = {push_addr[b], push_stream[b], push_seq[b]};
    end
  end

  // dropped index sectors are counted on bits that carry no queue drop in the same cycle
  always_comb begin
    free_bit = ~queue_drop;
    spare_first = free_bit & (~free_bit + 1'b1);
    spare_second = (free_bit & ~spare_first) & (~(free_bit & ~spare_first) + 1'b1);
    dropped_next = queue_drop;
    if (index_dropped != '0)
      dropped_next = dropped_next | spare_first;
    if (index_dropped == 2'b11)
      dropped_next = dropped_next | spare_second;
  end

  // router register
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n)
        pf_valid[b] <= 1'b0;
      else
        pf_valid[b] <= take_first[b] || take_second[b] || take_gather[b];
      if (take_first[b]) begin
        pf_addr[b] <= first_addr[ADDR_W-1:9];
        pf_stream[b] <= first_stream;
        pf_seq[b] <= first_seq;
      end else if (take_second[b]) begin
        pf_addr[b] <= second_addr[ADDR_W-1:9];
        pf_stream[b] <= second_stream;
        pf_seq[b] <= second_seq;
      end else begin
        {pf_addr[b], pf_stream[b], pf_seq[b]} <= queue[b][0];
      end
    end
  end

  // gather queues, two entries a bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        queue_count[b] <= '0;
      end else begin
        case ({take_gather[b], push_valid[b] && !queue_full[b]})
          2'b01: begin
            queue_count[b] <= queue_count[b] + 2'd1;
            queue[b][queue_count[b][0]] <= push_entry[b];
          end
          2'b10: begin
            queue_count[b] <= queue_count[b] - 2'd1;
            queue[b][0] <= queue[b][1];
          end
          2'b11: begin
            queue[b][0] <= push_entry[b];
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_gather_dropped <= '0;
    else
      count_gather_dropped <= dropped_next;
  end

  // invariants
  distinct_check: assert property (@(posedge clk) disable iff (!rst_n) !first_valid || !second_valid || first_addr[8:6] != second_addr[8:6]);
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    count_check: assert property (@(posedge clk) disable iff (!rst_n) queue_count[b] != 2'd3);
  end

endmodule
