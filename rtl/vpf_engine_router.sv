module vpf_engine_router
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // the two picked strided prefetches
  input  logic [1:0]                          bus_valid,
  input  logic [1:0][BANK_ADDR_W-1:0]         bus_addr,
  input  logic [1:0][2:0]                     bus_bank,
  input  logic [1:0][STREAM_W-1:0]            bus_stream,
  input  logic [1:0][SEQ_W-1:0]               bus_seq,

  // gather prefetches, at most one per bank, all of one stream
  input  logic [BANKS-1:0]                    push_valid,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   push_addr,
  input  logic [STREAM_W-1:0]                 push_stream,
  input  logic [7:0]                          push_generation,
  input  logic [PORTS-1:0]                    index_dropped,

  // prefetches to the banks
  output logic [BANKS-1:0]                    pf_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   pf_addr,
  output logic [BANKS-1:0][STREAM_W-1:0]      pf_stream,
  output logic [BANKS-1:0][SEQ_W-1:0]         pf_seq,
  input  logic [BANKS-1:0]                    pf_ready,

  output logic [BANKS-1:0]                    count_gather_dropped
);

  // gather queue entry: bank address, stream, generation; a gather prefetch carries count 0
  localparam int QUEUE_W = BANK_ADDR_W + STREAM_W + 8;

  logic [BANKS-1:0]                           take_first;
  logic [BANKS-1:0]                           take_second;
  logic [BANKS-1:0]                           take_gather;
  logic [BANKS-1:0][1:0][QUEUE_W-1:0]         queue;
  logic [BANKS-1:0][1:0]                      queue_count;
  logic [BANKS-1:0]                           queue_full;
  logic [QUEUE_W-BANK_ADDR_W-1:0]             push_tail;
  logic [BANKS-1:0]                           queue_drop;
  logic [BANKS-1:0]                           free_bit;
  logic [BANKS-1:0]                           spare_first;
  logic [BANKS-1:0]                           spare_second;
  logic [BANKS-1:0]                           dropped_next;

  // strided first, then the gather queue head
  always_comb begin
    push_tail = {push_stream, push_generation};
    for (int b = 0; b < BANKS; b++) begin
      take_first[b] = bus_valid[0] && bus_bank[0] == 3'(b);
      take_second[b] = bus_valid[1] && bus_bank[1] == 3'(b);
      take_gather[b] = !take_first[b] && !take_second[b] && queue_count[b] != '0 && pf_ready[b];
      queue_full[b] = queue_count[b] == 2'd2;
      queue_drop[b] = push_valid[b] && queue_full[b];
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
        pf_addr[b] <= bus_addr[0];
        pf_stream[b] <= bus_stream[0];
        pf_seq[b] <= bus_seq[0];
      end else if (take_second[b]) begin
        pf_addr[b] <= bus_addr[1];
        pf_stream[b] <= bus_stream[1];
        pf_seq[b] <= bus_seq[1];
      end else begin
        pf_addr[b] <= queue[b][0][QUEUE_W-1:QUEUE_W-BANK_ADDR_W];
        pf_stream[b] <= queue[b][0][11:8];
        pf_seq[b] <= {queue[b][0][7:0], 16'd0};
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
            queue[b][queue_count[b][0]] <= {push_addr[b], push_tail};
          end
          2'b10: begin
            queue_count[b] <= queue_count[b] - 2'd1;
            queue[b][0] <= queue[b][1];
          end
          2'b11: begin
            queue[b][0] <= {push_addr[b], push_tail};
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

  distinct_check: assert property (@(posedge clk) disable iff (!checking) !bus_valid[0] || !bus_valid[1] || bus_bank[0] != bus_bank[1]);
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    count_check: assert property (@(posedge clk) disable iff (!checking) queue_count[b] != 2'd3);
  end

endmodule
