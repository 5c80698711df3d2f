module vpf_engine_history
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // descriptor lookup
  input  logic                                read,
  input  logic [STREAM_W-1:0]                 read_stream,
  input  logic [31:0]                         read_stride,
  input  logic                                claim,
  input  logic [STREAM_W-1:0]                 claim_stream,
  output logic                                entry_valid,
  output logic [STREAM_W-1:0]                 entry_stream,
  output logic [ADDR_W-1:0]                   entry_next,
  output logic [31:0]                         entry_stride,
  output logic [1:0]                          entry_confidence,
  output logic [DIST_W-1:0]                   entry_distance,

  // final state of ended streams
  input  logic [STREAMS-1:0]                  history_pending,
  input  logic [STREAMS-1:0]                  history_ready,
  input  logic [STREAMS-1:0][ADDR_W-1:0]      addr,
  input  logic [STREAMS-1:0][31:0]            stride,
  input  logic [STREAMS-1:0][1:0]             confidence,
  input  logic [STREAMS-1:0][DIST_W-1:0]      distance,
  output logic [STREAMS-1:0]                  history_taken
);

  // entry: stream number and 32-bit stride are the key, the index is the stream number
  // times 8 xor a fold of the stride, so every entry is reachable at any stream count
  // address word: 63 valid, 51:48 stream, 47:0 address after the last prefetch
  // stride word: 41:34 distance, 33:32 confidence, 31:0 stride
  function automatic logic [6:0] history_index(input logic [STREAM_W-1:0] number, input logic [31:0] bytes);
    return {number, 3'b000} ^ bytes[6:0] ^ bytes[13:7] ^ bytes[20:14] ^ bytes[27:21] ^ {3'b000, bytes[31:28]};
  endfunction

  logic                                       stage_valid;
  logic [6:0]                                 stage_index;
  logic [63:0]                                stage_address_word;
  logic [63:0]                                stage_stride_word;
  logic [6:0]                                 clear_index;
  logic                                       cleared;
  logic                                       read_seen;
  logic [6:0]                                 read_index;
  logic                                       read_fresh;
  logic                                       entry_fresh;
  logic [52:0]                                entry_address_word;
  logic [41:0]                                entry_stride_word;

  logic                                       write_stage;
  logic                                       write_clear;
  logic                                       enable;
  logic [6:0]                                 index;
  logic [63:0]                                address_wdata;
  logic [63:0]                                stride_wdata;
  logic [63:0]                                address_rdata;
  logic [63:0]                                stride_rdata;
  logic                                       capture;
  logic [STREAMS-1:0]                         claimed;
  logic [STREAMS-1:0]                         chosen;
  logic [6:0]                                 capture_index;
  logic [63:0]                                capture_address_word;
  logic [63:0]                                capture_stride_word;
  logic                                       bypass_write;
  logic                                       bypass_stage;
  logic                                       stage_valid_next;
  logic [6:0]                                 stage_index_next;

  // port: descriptor read, then staged write, then the clearing sweep after reset
  always_comb begin
    write_stage = stage_valid && !read;
    write_clear = !read && !stage_valid && !cleared;
    enable = read || write_stage || write_clear;
    if (read)
      index = history_index(read_stream, read_stride);
    else if (stage_valid)
      index = stage_index;
    else
      index = clear_index;
    address_wdata = stage_valid ? stage_address_word : '0;
    stride_wdata = stage_valid ? stage_stride_word : '0;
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

  // staging: the intake's own stream first, so its old state is saved before the new one starts
  always_comb begin
    claimed = '0;
    for (int s = 0; s < STREAMS; s++)
      claimed[s] = claim && claim_stream == STREAM_W'(s) && history_pending[s];
    if (claimed != '0)
      chosen = claimed;
    else
      chosen = history_ready & (~history_ready + 1'b1);
    capture = (!stage_valid || write_stage) && chosen != '0;
    history_taken = capture ? chosen : '0;
    capture_address_word = '0;
    capture_stride_word = '0;
    capture_index = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (chosen[s]) begin
        capture_address_word = capture_address_word | {1'b1, 11'b0, STREAM_W'(s), addr[s]};
        capture_stride_word = capture_stride_word | {22'b0, distance[s], confidence[s], stride[s]};
        capture_index = capture_index | history_index(STREAM_W'(s), stride[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      clear_index <= '0;
      cleared <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      if (capture)
        stage_valid <= 1'b1;
      else if (write_stage)
        stage_valid <= 1'b0;
      if (write_clear) begin
        clear_index <= clear_index + 7'd1;
        cleared <= clear_index == 7'd127;
      end
      read_seen <= read;
    end
  end

  // the stage register overtakes the read data when it holds the same entry; its match is registered
  always_comb begin
    stage_valid_next = capture || stage_valid && !write_stage;
    stage_index_next = capture ? capture_index : stage_index;
  end

  always_ff @(posedge clk) begin
    bypass_stage <= stage_valid_next && stage_index_next == read_index;
    if (capture) begin
      stage_index <= capture_index;
      stage_address_word <= capture_address_word;
      stage_stride_word <= capture_stride_word;
    end
    if (read) begin
      read_index <= index;
      read_fresh <= cleared || index < clear_index;
    end
  end

  // read data, overtaken by a write to the same entry after the read
  always_comb begin
    bypass_write = read_seen && write_stage && stage_index == read_index;
  end

  always_ff @(posedge clk) begin
    if (read_seen) begin
      entry_fresh <= read_fresh || bypass_write;
      entry_address_word <= bypass_write ? {stage_address_word[63], stage_address_word[51:0]} : {address_rdata[63], address_rdata[51:0]};
      entry_stride_word <= bypass_write ? stage_stride_word[41:0] : stride_rdata[41:0];
    end
  end

  always_comb begin
    entry_valid = bypass_stage || entry_fresh && entry_address_word[52];
    entry_stream = bypass_stage ? stage_address_word[51:48] : entry_address_word[51:48];
    entry_next = bypass_stage ? stage_address_word[ADDR_W-1:0] : entry_address_word[ADDR_W-1:0];
    entry_stride = bypass_stage ? stage_stride_word[31:0] : entry_stride_word[31:0];
    entry_confidence = bypass_stage ? stage_stride_word[33:32] : entry_stride_word[33:32];
    entry_distance = bypass_stage ? stage_stride_word[41:34] : entry_stride_word[41:34];
  end

  // invariants
  port_check: assert property (@(posedge clk) disable iff (!rst_n) !(read && write_stage));
  taken_check: assert property (@(posedge clk) disable iff (!rst_n) (history_taken & (history_taken - 1'b1)) == '0);

endmodule
