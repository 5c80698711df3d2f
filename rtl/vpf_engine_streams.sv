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
  input  logic [BANKS-1:0]                    report_used,
  input  logic [BANKS-1:0]                    report_unused,
  input  logic [BANKS-1:0]                    report_late,

  // select register
  input  logic [STREAMS-1:0]                  pick_first,
  input  logic [STREAMS-1:0]                  pick_second,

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

  // remaining counts left by the gather lookup, port 1 after port 0
  input  logic [PORTS-1:0]                    take_valid,
  input  logic [PORTS-1:0][STREAM_W-1:0]      take_stream,
  input  logic [PORTS-1:0][15:0]              take_left,

  // the two picked prefetches
  output logic [1:0]                          bus_valid,
  output logic [1:0][BANK_ADDR_W-1:0]         bus_addr,
  output logic [1:0][2:0]                     bus_bank,
  output logic [1:0][STREAM_W-1:0]            bus_stream,
  output logic [1:0][SEQ_W-1:0]               bus_seq,

  // stream state
  output logic [STREAMS-1:0]                  active,
  output logic [STREAMS-1:0]                  gather,
  output logic [STREAMS-1:0]                  reporting,
  output logic [STREAMS-1:0][7:0]             generation,
  output logic [STREAMS-1:0][23:0]            addr_low,
  output logic [STREAMS-1:0][ADDR_W-25:0]     addr_high,
  output logic [STREAMS-1:0]                  addr_carry,
  output logic [STREAMS-1:0][31:0]            stride,
  output logic [STREAMS-1:0][1:0]             size,
  output logic [STREAMS-1:0][15:0]            remaining,
  output logic [STREAMS-1:0][DIST_W-1:0]      distance,
  output logic [STREAMS-1:0][1:0]             confidence,
  output logic [STREAMS-1:0][2:0]             bank_now,
  output logic [STREAMS-1:0][2:0]             bank_next,

  // credit compare: eligible applies when the stream is not in the select register, eligible_again when it is
  output logic [STREAMS-1:0]                  eligible,
  output logic [STREAMS-1:0]                  eligible_again,
  output logic [STREAMS-1:0]                  hit
);

  logic [STREAMS-1:0]                         big;
  logic [STREAMS-1:0][15:0]                   count;
  logic [STREAMS-1:0][DIST_W:0]               outstanding;
  logic [STREAMS-1:0][DIST_W-1:0]             outstanding_now;
  logic [STREAMS-1:0][4:0]                    delta;
  logic [STREAMS-1:0]                         delta_valid;
  logic [STREAMS-1:0]                         shrinking;
  logic [STREAMS-1:0]                         shortening;

  logic [STREAMS-1:0]                         issue;
  logic [1:0][STREAMS-1:0]                    pick;
  logic [1:0][23:0]                           bus_low;
  logic [1:0][ADDR_W-25:0]                    bus_high;
  logic [1:0]                                 bus_carry;
  logic [1:0][15:0]                           bus_count;
  logic [1:0][7:0]                            bus_generation;
  logic [STREAMS-1:0][23:0]                   step_low;
  logic [STREAMS-1:0][ADDR_W-25:0]            step_high;
  logic [STREAMS-1:0][24:0]                   low_sum;
  logic [STREAMS-1:0][ADDR_W-25:0]            high_sum;
  logic [STREAMS-1:0]                         high_wrap;
  logic [STREAMS-1:0][ADDR_W-25:0]            high_step;
  logic [STREAMS-1:0][15:0]                   remaining_next;
  logic [STREAMS-1:0][8:0]                    bank_after;
  logic [8:0]                                 start_step;
  logic [2:0]                                 start_bank;
  logic [PORTS-1:0][STREAMS-1:0]              take_for;
  logic [STREAMS-1:0][3:0]                    returned;
  logic [STREAMS-1:0][3:0]                    unused_count;
  logic [STREAMS-1:0][3:0]                    late_count;
  logic [STREAMS-1:0][9:0]                    owed;
  logic [STREAMS-1:0][9:0]                    slack;
  logic [STREAMS-1:0][2:0]                    room_after;
  logic [STREAMS-1:0][9:0]                    credit_after;
  logic [STREAMS-1:0]                         room;
  logic [STREAMS-1:0]                         room_again;
  logic [STREAMS-1:0]                         left_one;
  logic [STREAMS-1:0]                         left_two;
  logic [STREAMS-1:0]                         strided_ok;
  logic [STREAMS-1:0][9:0]                    distance_sum;
  logic [STREAMS-1:0][DIST_W-1:0]             distance_next;

  // carry-save tree of full and half adders
  function automatic logic [3:0] population(input logic [7:0] bits);
    logic sum0, carry0, sum1, carry1, sum2, carry2;
    logic weight1_carry, sum4, carry4, carry5;
    sum0 = bits[0] ^ bits[1] ^ bits[2];
    carry0 = bits[0] & bits[1] | bits[2] & (bits[0] ^ bits[1]);
    sum1 = bits[3] ^ bits[4] ^ bits[5];
    carry1 = bits[3] & bits[4] | bits[5] & (bits[3] ^ bits[4]);
    sum2 = bits[6] ^ bits[7];
    carry2 = bits[6] & bits[7];
    weight1_carry = sum0 & sum1 | sum2 & (sum0 ^ sum1);
    sum4 = carry0 ^ carry1 ^ carry2;
    carry4 = carry0 & carry1 | carry2 & (carry0 ^ carry1);
    carry5 = sum4 & weight1_carry;
    return {carry4 & carry5, carry4 ^ carry5, sum4 ^ weight1_carry, sum0 ^ sum1 ^ sum2};
  endfunction

  // bank of the sector after the next one, registered so that the select does not wait for the address add
  // walk step, split at bit 24: the low sum's carry is added to the high half in the next cycle,
  // and the router adds a carry still pending
  always_comb begin
    for (int t = 0; t < STREAMS; t++) begin
      if (big[t]) begin
        step_low[t] = stride[t][23:0];
        step_high[t] = {{(ADDR_W-32){stride[t][31]}}, stride[t][31:24]};
      end else begin
        step_low[t] = stride[t][31] ? -24'd64 : 24'd64;
        step_high[t] = {(ADDR_W-24){stride[t][31]}};
      end
      high_step[t] = issue[t] ? step_high[t] : '0;
      remaining_next[t] = remaining[t] - 16'd1;
      bank_now[t] = addr_low[t][8:6];
      bank_after[t] = addr_low[t][8:0] + {step_low[t][7:0], 1'b0};
    end
    start_step = start_big ? start_stride[8:0] : {start_stride[31] ? 3'b111 : 3'b001, 6'b0};
    start_bank = 3'((start_base[8:0] + start_step) >> 6);
  end

  for (genvar t = 0; t < STREAMS; t++) begin : g_step
    vpf_engine_adder #(
      .WIDTH (24)
    ) u_low (
      .a         (addr_low[t]),
      .b         (step_low[t]),
      .carry_in  (1'b0),
      .sum       (low_sum[t][23:0]),
      .carry_out (low_sum[t][24])
    );

    vpf_engine_adder #(
      .WIDTH (ADDR_W-24)
    ) u_high (
      .a         (addr_high[t]),
      .b         (high_step[t]),
      .carry_in  (addr_carry[t]),
      .sum       (high_sum[t]),
      .carry_out (high_wrap[t])
    );
  end

  // the picked streams' prefetches
  assign issue = pick_first | pick_second;
  assign pick[0] = pick_first;
  assign pick[1] = pick_second;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bus_low[k] = '0;
      bus_high[k] = '0;
      bus_carry[k] = '0;
      bus_count[k] = '0;
      bus_generation[k] = '0;
      bus_stream[k] = '0;
      for (int t = 0; t < STREAMS; t++) begin
        if (pick[k][t]) begin
          bus_low[k] = bus_low[k] | addr_low[t];
          bus_high[k] = bus_high[k] | addr_high[t];
          bus_carry[k] = bus_carry[k] | addr_carry[t];
          bus_count[k] = bus_count[k] | count[t];
          bus_generation[k] = bus_generation[k] | generation[t];
          bus_stream[k] = bus_stream[k] | STREAM_W'(t);
        end
      end
      bus_valid[k] = pick[k] != '0;
      bus_bank[k] = bus_low[k][8:6];
      bus_addr[k] = {bus_high[k] + (ADDR_W-24)'(bus_carry[k]), bus_low[k][23:9]};
      bus_seq[k] = {bus_generation[k], bus_count[k]};
    end
    for (int p = 0; p < PORTS; p++)
      for (int t = 0; t < STREAMS; t++)
        take_for[p][t] = take_valid[p] && take_stream[p] == STREAM_W'(t);
  end

  // credit update and eligibility compare
  // outstanding + issue - returned < distance is evaluated as returned > outstanding + issue - distance,
  // so the subtraction runs beside the population count rather than after it; the compare is made
  // for 0, 1 and 2 issued and the select register's pick chooses last
  // the count is kept signed and a negative value is read as 0 at the start of the next cycle,
  // which keeps the clamp off the path from the reports
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      outstanding_now[s] = outstanding[s][DIST_W] ? '0 : outstanding[s][DIST_W-1:0];
      returned[s] = population(report_match[s]);
      unused_count[s] = population(report_match[s] & report_unused);
      late_count[s] = population(report_match[s] & report_late);
      shrinking[s] = (report_match[s] & report_unused) != '0;
      owed[s] = {2'b00, outstanding_now[s]} + 10'(issue[s]);
      slack[s] = {2'b00, outstanding_now[s]} - {2'b00, distance[s]};
      for (int k = 0; k < 3; k++)
        room_after[s][k] = $signed({6'b0, returned[s]}) > $signed(slack[s] + 10'(k));
      room[s] = issue[s] ? room_after[s][1] : room_after[s][0];
      room_again[s] = issue[s] ? room_after[s][2] : room_after[s][1];
      credit_after[s] = owed[s] - {6'b0, returned[s]};
      left_one[s] = issue[s] ? remaining[s] > 16'd1 : remaining[s] != '0;
      left_two[s] = issue[s] ? remaining[s] > 16'd2 : remaining[s] > 16'd1;
      strided_ok[s] = active[s] && !gather[s] && cfg_pf_enable && !kill[s];
    end
  end

  // distance change, applied one cycle after its reports
  // the compare still sees the old distance in the cycle of the reports and the next, so a stream
  // with an unused report is held in both, and it never goes above its shorter distance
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
  // address, count and remaining advance one cycle after the select register takes the stream,
  // so the buses carry the issued values and the credit compare sees the pick through issue
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        active[s] <= 1'b0;
        gather[s] <= 1'b0;
        reporting[s] <= 1'b0;
        generation[s] <= '0;
        addr_carry[s] <= 1'b0;
        outstanding[s] <= '0;
        eligible[s] <= 1'b0;
        eligible_again[s] <= 1'b0;
        hit[s] <= 1'b0;
        delta_valid[s] <= 1'b0;
        shortening[s] <= 1'b0;
      end else begin
        eligible[s] <= strided_ok[s] && left_one[s] && room[s] && !shrinking[s] && !shortening[s];
        eligible_again[s] <= strided_ok[s] && left_two[s] && room_again[s] && !shrinking[s] && !shortening[s];
        shortening[s] <= shrinking[s];
        hit[s] <= (report_match[s] & report_used) != '0;
        delta[s] <= 5'(late_count[s]) - 5'(unused_count[s]);
        delta_valid[s] <= late_count[s] != '0 || unused_count[s] != '0;
        outstanding[s] <= credit_after[s][DIST_W:0];
        if (delta_valid[s])
          distance[s] <= distance_next[s];
        addr_high[s] <= high_sum[s];
        addr_carry[s] <= issue[s] && low_sum[s][24];
        if (issue[s]) begin
          addr_low[s] <= low_sum[s][23:0];
          bank_next[s] <= bank_after[s][8:6];
          count[s] <= count[s] + 16'd1;
          remaining[s] <= remaining_next[s];
          if (remaining[s] == 16'd1)
            active[s] <= 1'b0;
        end
        for (int p = 0; p < PORTS; p++) begin
          if (take_for[p][s]) begin
            remaining[s] <= take_left[p];
            if (take_left[p] == '0)
              active[s] <= 1'b0;
          end
        end

        // a descriptor on the number moves the generation on, so every later report of the old one is ignored
        if (kill[s]) begin
          active[s] <= 1'b0;
          reporting[s] <= 1'b0;
          generation[s] <= generation[s] + 8'd1;
        end

        if (start[s]) begin
          active[s] <= 1'b1;
          gather[s] <= start_gather;
          reporting[s] <= !start_gather;
          big[s] <= start_big;
          addr_low[s] <= start_base[23:0];
          bank_next[s] <= start_bank;
          addr_high[s] <= start_base[ADDR_W-1:24];
          addr_carry[s] <= 1'b0;
          count[s] <= '0;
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

  for (genvar s = 0; s < STREAMS; s++) begin : g_check
    underflow_check: assert property (@(posedge clk) disable iff (!checking) !reporting[s] || !outstanding[s][DIST_W]);
    overflow_check: assert property (@(posedge clk) disable iff (!checking) credit_after[s][9:DIST_W] == '0 || credit_after[s][9]);
    issue_check: assert property (@(posedge clk) disable iff (!checking) !issue[s] || !gather[s] && remaining[s] != '0);
    start_check: assert property (@(posedge clk) disable iff (!checking) !start[s] || !active[s]);
  end

endmodule
