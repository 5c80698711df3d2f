module vpf_engine_streams
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // limits
  input  logic                                cfg_pf_enable,
  input  logic [DIST_W-1:0]                   cfg_dist_min,
  input  logic [DIST_W-1:0]                   cfg_dist_max,

  // spine report register
  input  logic [STREAMS-1:0][BANKS-1:0]       report_match,
  input  logic [BANKS-1:0]                    report_unused,
  input  logic [BANKS-1:0]                    report_late,

  // strided prefetches in the select register
  input  logic [STREAMS-1:0]                  issue,

  // descriptor intake
  input  logic [STREAMS-1:0]                  kill,
  input  logic [STREAMS-1:0]                  start,
  input  logic                                start_gather,
  input  logic                                start_big,
  input  logic [ADDR_W-1:0]                   start_base,
  input  logic [31:0]                         start_stride,
  input  logic [1:0]                          start_size,
  input  logic [15:0]                         start_count,
  input  logic [DIST_W-1:0]                   start_distance,
  input  logic [1:0]                          start_confidence,

  // gather expander
  input  logic [STREAMS-1:0][5:0]             gather_take,
  input  logic [STREAMS-1:0][2:0]             gather_issued,

  // stride history writes
  input  logic [STREAMS-1:0]                  history_taken,
  output logic [STREAMS-1:0]                  history_pending,
  output logic [STREAMS-1:0]                  history_ready,

  // stream state
  output logic [STREAMS-1:0]                  active,
  output logic [STREAMS-1:0]                  gather,
  output logic [STREAMS-1:0][ADDR_W-1:0]      addr,
  output logic [STREAMS-1:0][31:0]            stride,
  output logic [STREAMS-1:0][1:0]             size,
  output logic [STREAMS-1:0][15:0]            remaining,
  output logic [STREAMS-1:0][SEQ_W-1:0]       next_seq,
  output logic [STREAMS-1:0][SEQ_W-1:0]       start_seq,
  output logic [STREAMS-1:0][DIST_W-1:0]      distance,
  output logic [STREAMS-1:0][1:0]             confidence,
  output logic [STREAMS-1:0][2:0]             bank_now,
  output logic [STREAMS-1:0][2:0]             bank_next,

  // credit compare: eligible applies when the stream is not in the select register, eligible_again when it is
  output logic [STREAMS-1:0]                  eligible,
  output logic [STREAMS-1:0]                  eligible_again
);

  logic [STREAMS-1:0]                         big;
  logic [STREAMS-1:0][DIST_W:0]               outstanding;
  logic [STREAMS-1:0][DIST_W-1:0]             outstanding_now;
  logic [STREAMS-1:0][4:0]                    delta;
  logic [STREAMS-1:0]                         delta_valid;
  logic [STREAMS-1:0]                         settled;

  logic [STREAMS-1:0][ADDR_W-1:0]             step;
  logic [STREAMS-1:0][ADDR_W-1:0]             addr_step;
  logic [STREAMS-1:0][SEQ_W-1:0]              seq_step;
  logic [STREAMS-1:0][SEQ_W-1:0]              next_seq_next;
  logic [STREAMS-1:0][15:0]                   remaining_next;
  logic [STREAMS-1:0]                         ending;
  logic [STREAMS-1:0][3:0]                    returned;
  logic [STREAMS-1:0][3:0]                    unused_count;
  logic [STREAMS-1:0][3:0]                    late_count;
  logic [STREAMS-1:0][9:0]                    owed;
  logic [STREAMS-1:0][9:0]                    slack;
  logic [STREAMS-1:0][9:0]                    slack_again;
  logic [STREAMS-1:0][9:0]                    credit_after;
  logic [STREAMS-1:0]                         room;
  logic [STREAMS-1:0]                         room_again;
  logic [STREAMS-1:0]                         left_one;
  logic [STREAMS-1:0]                         left_two;
  logic [STREAMS-1:0]                         strided_ok;
  logic [STREAMS-1:0][9:0]                    distance_sum;
  logic [STREAMS-1:0][DIST_W-1:0]             distance_next;

  // balanced adder tree
  function automatic logic [3:0] population(input logic [BANKS-1:0] bits);
    logic [1:0] pair0;
    logic [1:0] pair1;
    logic [1:0] pair2;
    logic [1:0] pair3;
    logic [2:0] half0;
    logic [2:0] half1;
    pair0 = 2'(bits[0]) + 2'(bits[1]);
    pair1 = 2'(bits[2]) + 2'(bits[3]);
    pair2 = 2'(bits[4]) + 2'(bits[5]);
    pair3 = 2'(bits[6]) + 2'(bits[7]);
    half0 = 3'(pair0) + 3'(pair1);
    half1 = 3'(pair2) + 3'(pair3);
    return 4'(half0) + 4'(half1);
  endfunction

  // walk step and next sector bank
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (big[s])
        step[s] = {{(ADDR_W-32){stride[s][31]}}, stride[s]};
      else if (stride[s][31])
        step[s] = -ADDR_W'(64);
      else
        step[s] = ADDR_W'(64);
      addr_step[s] = addr[s] + step[s];
      bank_now[s] = addr[s][8:6];
      bank_next[s] = addr_step[s][8:6];
    end
  end

  // sequence numbers and remaining count
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      seq_step[s] = gather[s] ? SEQ_W'(gather_issued[s]) : SEQ_W'(issue[s]);
      next_seq_next[s] = next_seq[s] + seq_step[s];
      remaining_next[s] = remaining[s] - (gather[s] ? 16'(gather_take[s]) : 16'(issue[s]));
      ending[s] = active[s] && remaining_next[s] == '0;
    end
  end

  // an ended stream is written once its last distance change has landed
  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      history_ready[s] = history_pending[s] && settled[s];
  end

  // credit update and eligibility compare
  // outstanding + issue - returned < distance is evaluated as returned > outstanding + issue - distance,
  // so the subtraction runs beside the population count rather than after it
  // the count is kept signed and a negative value is read as 0 at the start of the next cycle,
  // which keeps the clamp off the path from the reports
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      outstanding_now[s] = outstanding[s][DIST_W] ? '0 : outstanding[s][DIST_W-1:0];
      returned[s] = population(report_match[s]);
      unused_count[s] = population(report_match[s] & report_unused);
      late_count[s] = population(report_match[s] & report_late);
      owed[s] = {2'b00, outstanding_now[s]} + 10'(issue[s]);
      slack[s] = {2'b00, outstanding_now[s]} - {2'b00, distance[s]} + 10'(issue[s]);
      slack_again[s] = {2'b00, outstanding_now[s]} - {2'b00, distance[s]} + (issue[s] ? 10'd2 : 10'd1);
      room[s] = $signed({6'b0, returned[s]}) > $signed(slack[s]);
      room_again[s] = $signed({6'b0, returned[s]}) > $signed(slack_again[s]);
      credit_after[s] = owed[s] - {6'b0, returned[s]};
      left_one[s] = issue[s] ? remaining[s] > 16'd1 : remaining[s] != '0;
      left_two[s] = issue[s] ? remaining[s] > 16'd2 : remaining[s] > 16'd1;
      strided_ok[s] = active[s] && !gather[s] && cfg_pf_enable && !kill[s];
    end
  end

  // distance change, applied one cycle after its reports
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      distance_sum[s] = {2'b00, distance[s]} + {{5{delta[s][4]}}, delta[s]};
      if ($signed(distance_sum[s]) > $signed({2'b00, cfg_dist_max}))
        distance_next[s] = cfg_dist_max;
      else if ($signed(distance_sum[s]) < $signed({2'b00, cfg_dist_min}))
        distance_next[s] = cfg_dist_min;
      else
        distance_next[s] = distance_sum[s][DIST_W-1:0];
    end
  end

  // stream registers
  // address, count and sequence advance one cycle after the select register takes the stream,
  // so the router reads the issued values and the credit compare sees the pick through issue
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        active[s] <= 1'b0;
        gather[s] <= 1'b0;
        history_pending[s] <= 1'b0;
        next_seq[s] <= '0;
        start_seq[s] <= '0;
        outstanding[s] <= '0;
        eligible[s] <= 1'b0;
        eligible_again[s] <= 1'b0;
        delta_valid[s] <= 1'b0;
        settled[s] <= 1'b0;
      end else begin
        settled[s] <= !delta_valid[s] && report_match[s] == '0;
        next_seq[s] <= next_seq_next[s];
        eligible[s] <= strided_ok[s] && left_one[s] && room[s];
        eligible_again[s] <= strided_ok[s] && left_two[s] && room_again[s];
        delta[s] <= 5'(late_count[s]) - 5'(unused_count[s]);
        delta_valid[s] <= late_count[s] != '0 || unused_count[s] != '0;
        outstanding[s] <= credit_after[s][DIST_W:0];
        if (delta_valid[s])
          distance[s] <= distance_next[s];
        if (issue[s])
          addr[s] <= addr_step[s];
        if (issue[s] || gather[s])
          remaining[s] <= remaining_next[s];
        if (history_taken[s])
          history_pending[s] <= 1'b0;

        // ending closes the window, so later reports of this descriptor are ignored
        if (kill[s]) begin
          active[s] <= 1'b0;
          start_seq[s] <= next_seq_next[s];
          history_pending[s] <= history_pending[s] || (active[s] && !gather[s]);
        end else if (ending[s]) begin
          active[s] <= 1'b0;
          start_seq[s] <= next_seq_next[s];
          history_pending[s] <= !gather[s];
        end

        if (start[s]) begin
          active[s] <= 1'b1;
          gather[s] <= start_gather;
          big[s] <= start_big;
          addr[s] <= start_base;
          stride[s] <= start_stride;
          size[s] <= start_size;
          remaining[s] <= start_count;
          outstanding[s] <= '0;
          distance[s] <= start_distance;
          confidence[s] <= start_confidence;
        end
      end
    end
  end

  // invariants
  for (genvar s = 0; s < STREAMS; s++) begin : g_check
    underflow_check: assert property (@(posedge clk) disable iff (!rst_n) !active[s] || gather[s] || !outstanding[s][DIST_W]);
    overflow_check: assert property (@(posedge clk) disable iff (!rst_n) credit_after[s][9:DIST_W] == '0 || credit_after[s][9]);
    window_check: assert property (@(posedge clk) disable iff (!rst_n) active[s] || gather[s] || start_seq[s] == next_seq[s]);
    issue_check: assert property (@(posedge clk) disable iff (!rst_n) !issue[s] || !gather[s] && remaining[s] != '0);
  end

endmodule
