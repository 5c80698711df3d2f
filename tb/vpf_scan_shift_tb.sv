`timescale 1ns/1ps

// SCAN_DUT, SCAN_CHAINS and SCAN_PCLK are set by flow/sim.mk for the level under test
module vpf_scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 4096;

  // The flow times scan_en, and every path into a scan input, over 11 cycles of the 909 ps clock with hold at
  // the launching edge, and the top takes scan_in up to 454.5 ps after its edge. Shift mode runs both clocks at
  // 10 ns. The bench checks that its own stimulus keeps to these.
  localparam realtime MULTICYCLE = 11 * 0.909;
  localparam realtime INPUT_DELAY = 0.4545;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime CAPTURE_PERIOD = 0.909;
  // half the 1 ps resolution, so that gaps of whole picoseconds compare exactly
  localparam realtime ROUNDING = 0.0005;

  // stimulus timing (+quiet_ns, +shift_ns, +launch_ns)
  realtime quiet = 20.0;
  realtime shift_period = SHIFT_PERIOD;
  realtime launch = 0.2;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clk),
`ifdef SCAN_PCLK
    .pclk(pclk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern in and response out, one word of all chains a cycle
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] got [MAX_CYCLES];
  int expected [CHAINS];
  int cycles = 2400;
  int flops = -1;
  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR %s", msg);
  endfunction

  // the first three breaches of each rule are printed, and all are counted
  int breaches [string];

  function automatic void breach(string rule, string msg);
    if (!breaches.exists(rule))
      breaches[rule] = 0;
    breaches[rule]++;
    if (breaches[rule] <= 3)
      fail($sformatf("protocol: %s (at %0.3f ns)", msg, $realtime));
    else
      errors++;
  endfunction

  // protocol checks on what the bench drives, with the least margin seen for each rule
  realtime clk_edge = -1.0e6;
  realtime pclk_edge = -1.0e6;
  realtime clock_edge = -1.0e6;
  realtime enable_change = -1.0e6;
  realtime input_change = -1.0e6;
  realtime least_after_edge = 1.0e6;
  realtime least_before_edge = 1.0e6;
  realtime least_shift = 1.0e6;
  realtime least_settle = 1.0e6;
  int enable_changes = 0;
  int shift_edges = 0;

  always @(scan_en) begin
    if ($realtime > 0)
      enable_changes++;
    if ($realtime - clock_edge < least_after_edge)
      least_after_edge = $realtime - clock_edge;
    assert ($realtime - clock_edge > MULTICYCLE - ROUNDING)
    else breach("scan_en after an edge",
                $sformatf("scan_en changed %0.3f ns after the last clock edge, under 11 cycles of 909 ps",
                          $realtime - clock_edge));
    enable_change = $realtime;
  end

  always @(scan_in) begin
    if (scan_en) begin
      assert ($realtime - clock_edge > ROUNDING)
      else breach("scan_in at an edge", "scan_in changed at a clock edge");
      input_change = $realtime;
    end
  end

  // rising edges of either clock
  task automatic check_edge(input string clock, input realtime last);
    if (enable_change > clock_edge && $realtime - enable_change < least_before_edge)
      least_before_edge = $realtime - enable_change;
    assert ($realtime - enable_change > MULTICYCLE - ROUNDING)
    else breach($sformatf("%s edge after scan_en", clock),
                $sformatf("%s edge %0.3f ns after scan_en changed, under 11 cycles of 909 ps", clock,
                          $realtime - enable_change));
    if (scan_en) begin
      shift_edges++;
      if ($realtime - last < least_shift)
        least_shift = $realtime - last;
      if (input_change > clock_edge && $realtime - input_change < least_settle)
        least_settle = $realtime - input_change;
      assert ($realtime - last > SHIFT_PERIOD - ROUNDING)
      else breach($sformatf("%s shift period", clock),
                  $sformatf("%s shift edge %0.3f ns after the one before, under the 10 ns shift period", clock,
                            $realtime - last));
      assert (input_change <= clock_edge || $realtime - input_change > MULTICYCLE - INPUT_DELAY - ROUNDING)
      else breach($sformatf("%s edge after scan_in", clock),
                  $sformatf("%s shift edge %0.3f ns after scan_in changed, under 11 cycles of 909 ps less 454.5 ps",
                            clock, $realtime - input_change));
    end
    clock_edge = $realtime;
  endtask

  always @(posedge clk) begin
    check_edge("clk", clk_edge);
    clk_edge = $realtime;
  end

  always @(posedge pclk) begin
    check_edge("pclk", pclk_edge);
    pclk_edge = $realtime;
  end

  // four cycles at the functional period with scan_en low, pclk once
  task automatic capture();
    for (int k = 0; k < 4; k++) begin
      clk = 1'b1;
      pclk = k == 0;
      #(CAPTURE_PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
      #(CAPTURE_PERIOD / 2);
    end
  endtask

  // chain lengths from the stitch, one "chain length" pair a line
  task automatic read_lengths(input string name);
    int fd;
    int chain;
    int length;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("chain lengths %s cannot be opened", name));
      return;
    end
    while ($fscanf(fd, "%d %d", chain, length) == 2)
      if (chain >= 0 && chain < CHAINS)
        expected[chain] = length;
    $fclose(fd);
  endtask

  initial begin
    string name;
    logic [31:0] state [CHAINS];
    int total;
    int length;
    bit inverted;
    bit found;
    string verdict;
    string polarity;
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = -1;
      state[c] = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h85EB_CA6B);
    end
    if ($value$plusargs("cycles=%d", cycles))
      ;
    if (cycles > MAX_CYCLES)
      cycles = MAX_CYCLES;
    if ($value$plusargs("flops=%d", flops))
      ;
    if ($value$plusargs("lengths=%s", name))
      read_lengths(name);
    if ($value$plusargs("quiet_ns=%f", quiet))
      ;
    if ($value$plusargs("shift_ns=%f", shift_period))
      ;
    if ($value$plusargs("launch_ns=%f", launch))
      ;

    // a different pseudo-random stream on every chain, so that each length is found without doubt
    for (int m = 0; m < cycles; m++)
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        sent[m][c] = state[c][0];
      end

    // capture, shift and capture, with the clocks stopped around each change of scan_en
    #(2 * SHIFT_PERIOD);
    capture();
    #(quiet);
    scan_en = 1'b1;
    #(quiet);

    // scan_in changes just after each rising edge, and scan_out is read half a period after it
    for (int m = 0; m < cycles; m++) begin
      clk = 1'b1;
      pclk = 1'b1;
      #(launch);
      scan_in = sent[m];
      #(shift_period / 2 - launch);
      got[m] = scan_out;
      clk = 1'b0;
      pclk = 1'b0;
      #(shift_period / 2);
    end

    #(quiet);
    scan_en = 1'b0;
    #(quiet);
    capture();

    // a chain of length L returns the bit sent L cycles earlier, inverted once for every SDFH it passed
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      found = 0;
      length = -1;
      inverted = 0;
      for (int d = 0; d < cycles - 200 && !found; d++)
        for (int i = 0; i < 2 && !found; i++) begin
          bit same;
          same = 1;
          for (int m = d + 1; m < cycles && same; m++)
            if (got[m][c] !== (sent[m - d][c] ^ 1'(i)))
              same = 0;
          if (same) begin
            found = 1;
            length = d;
            inverted = 1'(i);
          end
        end
      if (!found) begin
        fail($sformatf("chain %0d: the pattern never came out of scan_out[%0d]", c, c));
      end else begin
        total += length;
        if (expected[c] >= 0 && length != expected[c])
          fail($sformatf("chain %0d: %0d flip-flops measured, the stitch made %0d", c, length, expected[c]));
      end
      if (found && (expected[c] < 0 || length == expected[c]))
        verdict = "pass";
      else
        verdict = "FAIL";
      polarity = inverted ? "inverted" : "not inverted";
      $display("INFO chain %0d: scan_in[%0d] to scan_out[%0d], length %0d, %s, stitched %0d: %s", c, c, c, length,
               polarity, expected[c], verdict);
    end
    $display("INFO %0d flip-flops on %0d chains, %0d scan flip-flops in the netlist", total, CHAINS, flops);
    if (flops >= 0 && total != flops)
      fail($sformatf("the chains hold %0d flip-flops and the netlist %0d", total, flops));
    $display("INFO protocol: scan_en changed %0d times, %0.3f ns or more after a clock edge, bound %0.3f ns",
             enable_changes, least_after_edge, MULTICYCLE);
    $display("INFO protocol: the clocks stayed stopped %0.3f ns or more after each change, bound %0.3f ns",
             least_before_edge, MULTICYCLE);
    $display("INFO protocol: %0d shift edges of clk and pclk, %0.3f ns or more apart, bound %0.3f ns", shift_edges,
             least_shift, SHIFT_PERIOD);
    $display("INFO protocol: scan_in changed %0.3f ns or more before each shift edge, bound %0.3f ns", least_settle,
             MULTICYCLE - INPUT_DELAY);
    foreach (breaches[rule])
      $display("INFO protocol: %0d breaches, %s", breaches[rule], rule);
    if (errors == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL %0d errors", errors);
    $finish;
  end

endmodule
