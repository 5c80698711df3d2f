module vpf_engine_intake
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // descriptors
  input  logic                                desc_valid,
  output logic                                desc_ready,
  input  logic [127:0]                        desc_data,
  input  logic [DIST_W-1:0]                   cfg_dist_start,
  input  logic [DIST_W-1:0]                   cfg_dist_min,
  input  logic [DIST_W-1:0]                   cfg_dist_max,

  // stride history lookup
  output logic                                read,
  output logic                                write,
  output logic [STREAM_W-1:0]                 read_stream,
  output logic [31:0]                         read_stride,
  input  logic                                entry_valid,
  input  logic [STREAM_W-1:0]                 entry_stream,
  input  logic [ADDR_W-1:0]                   entry_next,
  input  logic [31:0]                         entry_stride,
  input  logic [1:0]                          entry_confidence,
  input  logic [DIST_W-1:0]                   entry_distance,

  // stream setup
  output logic [STREAMS-1:0]                  kill,
  output logic [STREAMS-1:0]                  start,
  output logic                                start_gather,
  output logic                                start_big,
  output logic [ADDR_W-1:0]                   start_base,
  output logic [31:0]                         start_stride,
  output logic [1:0]                          start_size,
  output logic [15:0]                         start_count,
  output logic [DIST_W-1:0]                   start_distance,
  output logic [1:0]                          start_confidence,

  output logic                                count_descriptor
);

  logic [3:0]                                 phase;
  logic [ADDR_W-1:0]                          base;
  logic [31:0]                                stride;
  logic [1:0]                                 size;
  logic [15:0]                                length;
  logic                                       gather;
  logic [STREAM_W-1:0]                        stream;

  logic                                       negative;
  logic                                       big;
  logic [5:0]                                 small_stride;
  logic [31:0]                                magnitude;
  logic [15:0]                                last_element;
  logic [5:0]                                 offset;
  logic [1:0][18:0]                           partial;
  logic [ADDR_W-1:0]                          limit;
  logic [2:0][21:0]                           walk;
  logic [21:0]                                walk_sum;
  logic [21:0]                                walk_carry;
  logic [15:0]                                sector_count;
  logic                                       key_match;
  logic [ADDR_W-1:0]                          window_sum;
  logic [ADDR_W-1:0]                          window_carry;
  logic [1:0]                                 window_top;
  logic                                       ahead;
  logic [1:0]                                 learned_confidence;
  logic [DIST_W-1:0]                          learned_distance;

  logic [ADDR_W-1:0]                          minuend;
  logic [ADDR_W-1:0]                          subtrahend;
  logic                                       continues;
  logic                                       history_hit;

  // handshake and setup phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      phase <= '0;
    end else begin
      desc_ready <= !(desc_valid && desc_ready) && phase[2:0] == '0;
      phase <= {phase[2:0], desc_valid && desc_ready};
    end
  end

  // the fields load whenever the port is ready, so that desc_valid reaches only the handshake registers;
  // they are read only in the phases after a transfer, while ready is low and they hold
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      base <= desc_data[47:0];
      stride <= desc_data[79:48];
      size <= desc_data[81:80];
      length <= desc_data[97:82];
      gather <= desc_data[98];
      stream <= desc_data[102:99];
    end
  end

  // phase 0: end the old stream, read the history, decode the stride
  assign read = phase[0];
  assign read_stream = stream;
  assign read_stride = stride;
  assign count_descriptor = phase[0];

  // the end of the old stream is decoded at the handshake, so that it leaves a flip-flop in phase 0
  // and the discards behind it in the streams and the gather expander fit in the cycle
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n)
        kill[s] <= 1'b0;
      else
        kill[s] <= desc_valid && desc_ready && desc_data[102:99] == STREAM_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      negative <= stride[31];
      if (stride[31])
        big <= stride[31:6] != '1 || stride[5:0] == '0;
      else
        big <= stride[31:6] != '0;
      small_stride <= stride[31] ? ~stride[5:0] + 6'd1 : stride[5:0];
      magnitude <= stride[31] ? ~stride + 32'd1 : stride;
      last_element <= length - 16'd1;
      offset <= stride[31] ? ~base[5:0] : base[5:0];
    end
  end

  // phase 1: span of a sector walk in bytes, as two partial products; continuation limit
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      partial[0] <= 19'(last_element) * 19'(small_stride[2:0]);
      partial[1] <= 19'(last_element) * 19'(small_stride[5:3]);
      limit <= big ? -ADDR_W'(magnitude) : -ADDR_W'(128);
    end
  end

  // phase 2: sector count, history key, the new base against the recorded address;
  // the replaced stream's record is written
  assign write = phase[2];

  // sectors from the first element's to the last element's: (span + offset + 64) / 64, in carry-save form
  always_comb begin
    walk[0] = 22'(partial[0]);
    walk[1] = {partial[1], 3'b000};
    walk[2] = {15'b0, 1'b1, offset};
    walk_sum = walk[0] ^ walk[1] ^ walk[2];
    walk_carry = walk[0] & walk[1] | walk[0] & walk[2] | walk[1] & walk[2];
    sector_count = 16'(({1'b0, walk_sum} + {walk_carry, 1'b0}) >> 6);
  end

  // continuation: the distance from the recorded address, modulo the address space, below the limit
  // (one element, or two sectors for a sector walk); minuend - subtrahend - limit is formed in carry-save
  // form, and ahead tells a wrapped difference from a short one
  always_comb begin
    minuend = negative ? base : entry_next;
    subtrahend = negative ? entry_next : base;
    if (!big) begin
      minuend[5:0] = '0;
      subtrahend[5:0] = '0;
    end
    window_sum = minuend ^ ~subtrahend ^ limit;
    window_carry = minuend & ~subtrahend | minuend & limit | ~subtrahend & limit;
  end

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      start_count <= gather || big ? length : sector_count;
      key_match <= entry_valid && !gather && entry_stream == stream && entry_stride == stride;
      window_top <= 2'(({2'b00, window_sum} + {1'b0, window_carry, 1'b1}) >> ADDR_W);
      ahead <= minuend >= subtrahend;
      learned_confidence <= entry_confidence;
      if (entry_distance > cfg_dist_max)
        learned_distance <= cfg_dist_max;
      else if (entry_distance < cfg_dist_min)
        learned_distance <= cfg_dist_min;
      else
        learned_distance <= entry_distance;
    end
  end

  // phase 3: start values
  always_comb begin
    continues = !window_top[1] && (ahead || !window_top[0]);
    history_hit = key_match && continues;
  end

  // start register: the stream starts at the next edge, before the next descriptor can end it
  // base, stride and size hold until the start edge, which is the first edge at which ready can reload them
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n)
        start[s] <= 1'b0;
      else
        start[s] <= phase[3] && length != '0 && stream == STREAM_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      start_distance <= history_hit ? learned_distance : cfg_dist_start;
      if (!history_hit)
        start_confidence <= '0;
      else if (learned_confidence == 2'd3)
        start_confidence <= 2'd3;
      else
        start_confidence <= learned_confidence + 2'd1;
    end
  end

  assign start_gather = gather;
  assign start_big = big;
  assign start_base = base;
  assign start_stride = stride;
  assign start_size = size;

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

  ready_check: assert property (@(posedge clk) disable iff (!checking) phase == '0 || !desc_ready);
  phase_check: assert property (@(posedge clk) disable iff (!checking) (phase & (phase - 1'b1)) == '0);
  kill_check: assert property (@(posedge clk) disable iff (!checking) kill == (phase[0] ? STREAMS'(1) << stream : '0));

endmodule
