`timescale 1ns/1ps

// SCAN_DUT, SCAN_CHAINS and SCAN_PCLK are set by flow/sim.mk for the level under test
module vpf_scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 4096;

  // shift mode: both clocks at 10 ns, scan_en held at 1
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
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

  always #5.0 clk = ~clk;

  always #5.0 pclk = ~pclk;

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

    // a different pseudo-random stream on every chain, so that each length is found without doubt
    for (int m = 0; m < cycles; m++)
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        sent[m][c] = state[c][0];
      end

    // scan_in changes on the falling edge, and scan_out is read there before the next rising edge
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      got[m] = scan_out;
      scan_in = sent[m];
    end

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
    if (errors == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL %0d errors", errors);
    $finish;
  end

endmodule
