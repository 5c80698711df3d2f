module vpf_engine_history
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // descriptor lookup, then the record of the stream it replaces
  input  logic                                read,
  input  logic                                write,
  input  logic [STREAM_W-1:0]                 read_stream,
  input  logic [31:0]                         read_stride,
  output logic                                entry_valid,
  output logic [STREAM_W-1:0]                 entry_stream,
  output logic [ADDR_W-1:0]                   entry_next,
  output logic [31:0]                         entry_stride,
  output logic [1:0]                          entry_confidence,
  output logic [DIST_W-1:0]                   entry_distance,

  // stream state
  input  logic [STREAMS-1:0]                  reporting,
  input  logic [STREAMS-1:0][23:0]            addr_low,
  input  logic [STREAMS-1:0][ADDR_W-25:0]     addr_high,
  input  logic [STREAMS-1:0]                  addr_carry,
  input  logic [STREAMS-1:0][31:0]            stride,
  input  logic [STREAMS-1:0][1:0]             confidence,
  input  logic [STREAMS-1:0][DIST_W-1:0]      distance
);

  // entry: stream number and 32-bit stride are the key, the index is the stream number
  // times 8 xor a fold of the stride, so every entry is reachable at any stream count
  // address word: 63 valid, 51:48 stream, 47:0 address after the last prefetch
  // stride word: 41:34 distance, 33:32 confidence, 31:0 stride
  function automatic logic [6:0] history_index(input logic [STREAM_W-1:0] number, input logic [31:0] bytes);
    return {number, 3'b000} ^ bytes[6:0] ^ bytes[13:7] ^ bytes[20:14] ^ bytes[27:21] ^ {3'b000, bytes[31:28]};
  endfunction

  logic [(1<<STREAM_W)-1:0]                   record_valid;
  logic [(1<<STREAM_W)-1:0][31:0]             record_stride;
  logic [STREAMS-1:0]                         own_select;
  logic [23:0]                                own_low;
  logic [ADDR_W-25:0]                         own_high;
  logic                                       own_carry;
  logic [ADDR_W-1:0]                          own_next;
  logic [31:0]                                own_stride;
  logic [1:0]                                 own_confidence;
  logic [DIST_W-1:0]                          own_distance;
  logic [ADDR_W-1:0]                          own_sum;
  logic                                       claimed;
  logic                                       claimed_stride;
  logic                                       own_same;
  logic [6:0]                                 clear_index;
  logic                                       cleared;
  logic                                       read_seen;
  logic                                       read_fresh;
  logic                                       own_now;
  logic [DIST_W-1:0]                          distance_word;

  logic                                       write_own;
  logic                                       write_clear;
  logic                                       enable;
  logic [6:0]                                 index;
  logic [63:0]                                address_wdata;
  logic [63:0]                                stride_wdata;
  logic [63:0]                                address_rdata;
  logic [63:0]                                stride_rdata;

  // record of the stream on the descriptor's number, final from the cycle after the descriptor ends it
  // the read phase needs only the valid bit and the stride; the other fields are selected by a one-hot copy
  // of the number taken at the read, which keeps the number's fanout off the record's paths
  always_comb begin
    record_valid = '0;
    record_stride = '0;
    own_low = '0;
    own_high = '0;
    own_carry = '0;
    own_stride = '0;
    own_confidence = '0;
    own_distance = '0;
    for (int s = 0; s < STREAMS; s++) begin
      record_valid[s] = reporting[s];
      record_stride[s] = stride[s];
      own_low = own_low | addr_low[s] & {24{own_select[s]}};
      own_high = own_high | addr_high[s] & {(ADDR_W-24){own_select[s]}};
      own_carry = own_carry | addr_carry[s] & own_select[s];
      own_stride = own_stride | stride[s] & {32{own_select[s]}};
      own_confidence = own_confidence | confidence[s] & {2{own_select[s]}};
      own_distance = own_distance | distance[s] & {DIST_W{own_select[s]}};
    end
  end

  // port: descriptor read, then the replaced stream's record, then the clearing sweep after reset
  always_comb begin
    write_own = write && claimed;
    write_clear = !read && !write_own && !cleared;
    enable = read || write_own || write_clear;
    if (read)
      index = history_index(read_stream, read_stride);
    else if (write_own)
      index = history_index(read_stream, own_stride);
    else
      index = clear_index;
    address_wdata = write_own ? {1'b1, 11'b0, read_stream, own_next} : '0;
    stride_wdata = write_own ? {22'b0, own_distance, own_confidence, own_stride} : '0;
  end

  vpf_sram_128x64 u_address (
    .clk   (clk),
    .enable(enable),
    .write (!read),
    .addr  (index),
    .wdata (address_wdata),
    .rdata (address_rdata)
  );

  vpf_sram_128x64 u_stride (
    .clk   (clk),
    .enable(enable),
    .write (!read),
    .addr  (index),
    .wdata (stride_wdata),
    .rdata (stride_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= '0;
      cleared <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      if (write_clear) begin
        clear_index <= clear_index + 7'd1;
        cleared <= clear_index == 7'd127;
      end
      read_seen <= read;
    end
  end

  // the replaced stream is sampled before the descriptor ends it; with the same stride its
  // live record stands in for the table entry, which it is about to overwrite
  // the address takes its pending carry; the register is read in the write phase
  // the stride compare is made in the read phase, because a stream's stride changes only at its start
  assign own_sum = {own_high + (ADDR_W-24)'(own_carry), own_low};
  assign own_now = claimed && claimed_stride;

  always_ff @(posedge clk) begin
    own_next <= own_sum;
  end

  // entry registered after the live record's mux; the distance is taken from the stream in the
  // write phase, because reports before the end can still change it
  always_ff @(posedge clk) begin
    if (read) begin
      for (int s = 0; s < STREAMS; s++)
        own_select[s] <= read_stream == STREAM_W'(s);
      claimed <= record_valid[read_stream];
      claimed_stride <= record_stride[read_stream] == read_stride;
      read_fresh <= cleared || index < clear_index;
    end
    if (read_seen) begin
      own_same <= own_now;
      entry_valid <= own_now || read_fresh && address_rdata[63];
      entry_stream <= own_now ? read_stream : address_rdata[51:48];
      entry_next <= own_now ? own_sum : address_rdata[ADDR_W-1:0];
      entry_stride <= own_now ? read_stride : stride_rdata[31:0];
      entry_confidence <= own_now ? own_confidence : stride_rdata[33:32];
      distance_word <= stride_rdata[41:34];
    end
  end

  assign entry_distance = own_same ? own_distance : distance_word;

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

  port_check: assert property (@(posedge clk) disable iff (!checking) !(read && write));
  select_check: assert property (@(posedge clk) disable iff (!checking) !(read_seen || write) || own_select == STREAMS'(1) << read_stream);

endmodule
