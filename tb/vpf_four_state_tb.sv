`timescale 1ns/1ps

module vpf_four_state_tb;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // load ports
  logic [1:0] ld_req_valid = '0;
  logic [1:0] ld_req_ready;
  logic [63:0] ld_req_data [2];
  logic [1:0] ld_rsp_valid;
  logic [1:0] ld_rsp_ready = 2'b11;
  logic [511:0] ld_rsp_data [2];
  logic [7:0] ld_rsp_tag [2];

  // descriptors
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;

  // channels
  logic [7:0] ch_req_valid;
  logic [7:0] ch_req_ready = '1;
  logic [55:0] ch_req_data [8];
  logic [7:0] ch_fill_valid = '0;
  logic [7:0] ch_fill_ready;
  logic [511:0] ch_fill_data [8];
  logic [7:0] ch_fill_tag [8];
  logic [3:0] ch_qlevel [8];

  // apb
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan held off
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  vpf_top dut (
    .clk(clk), .rst_n(rst_n),
    .ld0_req_valid(ld_req_valid[0]), .ld0_req_ready(ld_req_ready[0]), .ld0_req_data(ld_req_data[0]),
    .ld0_rsp_valid(ld_rsp_valid[0]), .ld0_rsp_ready(ld_rsp_ready[0]), .ld0_rsp_data(ld_rsp_data[0]), .ld0_rsp_tag(ld_rsp_tag[0]),
    .ld1_req_valid(ld_req_valid[1]), .ld1_req_ready(ld_req_ready[1]), .ld1_req_data(ld_req_data[1]),
    .ld1_rsp_valid(ld_rsp_valid[1]), .ld1_rsp_ready(ld_rsp_ready[1]), .ld1_rsp_data(ld_rsp_data[1]), .ld1_rsp_tag(ld_rsp_tag[1]),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .ch0_req_valid(ch_req_valid[0]), .ch0_req_ready(ch_req_ready[0]), .ch0_req_data(ch_req_data[0]),
    .ch0_fill_valid(ch_fill_valid[0]), .ch0_fill_ready(ch_fill_ready[0]), .ch0_fill_data(ch_fill_data[0]),
    .ch0_fill_tag(ch_fill_tag[0]), .ch0_qlevel(ch_qlevel[0]),
    .ch1_req_valid(ch_req_valid[1]), .ch1_req_ready(ch_req_ready[1]), .ch1_req_data(ch_req_data[1]),
    .ch1_fill_valid(ch_fill_valid[1]), .ch1_fill_ready(ch_fill_ready[1]), .ch1_fill_data(ch_fill_data[1]),
    .ch1_fill_tag(ch_fill_tag[1]), .ch1_qlevel(ch_qlevel[1]),
    .ch2_req_valid(ch_req_valid[2]), .ch2_req_ready(ch_req_ready[2]), .ch2_req_data(ch_req_data[2]),
    .ch2_fill_valid(ch_fill_valid[2]), .ch2_fill_ready(ch_fill_ready[2]), .ch2_fill_data(ch_fill_data[2]),
    .ch2_fill_tag(ch_fill_tag[2]), .ch2_qlevel(ch_qlevel[2]),
    .ch3_req_valid(ch_req_valid[3]), .ch3_req_ready(ch_req_ready[3]), .ch3_req_data(ch_req_data[3]),
    .ch3_fill_valid(ch_fill_valid[3]), .ch3_fill_ready(ch_fill_ready[3]), .ch3_fill_data(ch_fill_data[3]),
    .ch3_fill_tag(ch_fill_tag[3]), .ch3_qlevel(ch_qlevel[3]),
    .ch4_req_valid(ch_req_valid[4]), .ch4_req_ready(ch_req_ready[4]), .ch4_req_data(ch_req_data[4]),
    .ch4_fill_valid(ch_fill_valid[4]), .ch4_fill_ready(ch_fill_ready[4]), .ch4_fill_data(ch_fill_data[4]),
    .ch4_fill_tag(ch_fill_tag[4]), .ch4_qlevel(ch_qlevel[4]),
    .ch5_req_valid(ch_req_valid[5]), .ch5_req_ready(ch_req_ready[5]), .ch5_req_data(ch_req_data[5]),
    .ch5_fill_valid(ch_fill_valid[5]), .ch5_fill_ready(ch_fill_ready[5]), .ch5_fill_data(ch_fill_data[5]),
    .ch5_fill_tag(ch_fill_tag[5]), .ch5_qlevel(ch_qlevel[5]),
    .ch6_req_valid(ch_req_valid[6]), .ch6_req_ready(ch_req_ready[6]), .ch6_req_data(ch_req_data[6]),
    .ch6_fill_valid(ch_fill_valid[6]), .ch6_fill_ready(ch_fill_ready[6]), .ch6_fill_data(ch_fill_data[6]),
    .ch6_fill_tag(ch_fill_tag[6]), .ch6_qlevel(ch_qlevel[6]),
    .ch7_req_valid(ch_req_valid[7]), .ch7_req_ready(ch_req_ready[7]), .ch7_req_data(ch_req_data[7]),
    .ch7_fill_valid(ch_fill_valid[7]), .ch7_fill_ready(ch_fill_ready[7]), .ch7_fill_data(ch_fill_data[7]),
    .ch7_fill_tag(ch_fill_tag[7]), .ch7_qlevel(ch_qlevel[7]),
    .pclk(pclk), .presetn(presetn),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // run state
  int errors = 0;
  int cyc = 0;
  int pcyc = 0;
  int reset_cycles = 48;
  int presetn_cycles = 6;
  int end_cycle = 700;
  int responses = 0;
  int fills = 0;
  int apb_done = 0;

  // inputs forced to x by a case, by their place in this list
  localparam int X_INPUTS = 7;
  string x_input [X_INPUTS] = '{"ld0_req_valid", "ld1_req_valid", "ld0_rsp_ready", "desc_valid", "ch3_fill_valid",
                                "ch3_req_ready", "scan_en"};
  int x_from [X_INPUTS] = '{-1, -1, -1, -1, -1, -1, -1};
  int x_count = 0;

  // the control outputs, in the order of the names below
  localparam int CONTROLS = 23;
  localparam int CLK_CONTROLS = 21;
  string control_name [CONTROLS];
  int control_first [CONTROLS];

  function automatic logic [CONTROLS-1:0] controls();
    return {apb_pslverr, apb_pready, ch_fill_ready, ch_req_valid, desc_ready, ld_rsp_valid[1], ld_req_ready[1],
            ld_rsp_valid[0], ld_req_ready[0]};
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 30)
      $display("ERROR %0d at clk cycle %0d: %s", errors, cyc, msg);
  endfunction

  initial begin
    control_name[0] = "ld0_req_ready";
    control_name[1] = "ld0_rsp_valid";
    control_name[2] = "ld1_req_ready";
    control_name[3] = "ld1_rsp_valid";
    control_name[4] = "desc_ready";
    for (int b = 0; b < 8; b++) begin
      control_name[5 + b] = $sformatf("ch%0d_req_valid", b);
      control_name[13 + b] = $sformatf("ch%0d_fill_ready", b);
    end
    control_name[21] = "apb_pready";
    control_name[22] = "apb_pslverr";
    for (int i = 0; i < CONTROLS; i++)
      control_first[i] = -1;
  end

  // clocks
  initial begin
    #0.3;
    forever begin
      #0.454 clk = 1'b1;
      #0.455 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // case file: "reset N" (clk cycles of rst_n low), "preset N" (pclk cycles of presetn low), "x NAME CYCLE"
  initial begin
    string name;
    int fd;
    int n;
    string word;
    string port;
    int value;
    bit found;
    if ($value$plusargs("case=%s", name)) begin
      fd = $fopen(name, "r");
      if (fd == 0) begin
        fail($sformatf("case %s cannot be opened", name));
      end else begin
        while (!$feof(fd)) begin
          n = $fscanf(fd, "%s", word);
          if (n != 1)
            break;
          if (word == "reset") begin
            n = $fscanf(fd, "%d", reset_cycles);
          end else if (word == "preset") begin
            n = $fscanf(fd, "%d", presetn_cycles);
          end else if (word == "x") begin
            n = $fscanf(fd, "%s", port);
            n = $fscanf(fd, "%d", value);
            found = 0;
            for (int i = 0; i < X_INPUTS; i++)
              if (port == x_input[i]) begin
                x_from[i] = value;
                found = 1;
              end
            if (found)
              x_count++;
            else
              fail($sformatf("case %s: no input %s to force", name, port));
          end else begin
            fail($sformatf("case %s: unknown word %s", name, word));
          end
        end
        $fclose(fd);
        $display("INFO case %s: reset %0d clk cycles, presetn %0d pclk cycles, %0d inputs forced to x", name, reset_cycles,
                 presetn_cycles, x_count);
      end
    end
  end

  // forced x inputs
  always @(negedge clk) begin
    if (x_from[0] >= 0 && cyc >= x_from[0])
      ld_req_valid[0] <= 1'bx;
    if (x_from[1] >= 0 && cyc >= x_from[1])
      ld_req_valid[1] <= 1'bx;
    if (x_from[2] >= 0 && cyc >= x_from[2])
      ld_rsp_ready[0] <= 1'bx;
    if (x_from[3] >= 0 && cyc >= x_from[3])
      desc_valid <= 1'bx;
    if (x_from[4] >= 0 && cyc >= x_from[4])
      ch_fill_valid[3] <= 1'bx;
    if (x_from[5] >= 0 && cyc >= x_from[5])
      ch_req_ready[3] <= 1'bx;
    if (x_from[6] >= 0 && cyc >= x_from[6])
      scan_en <= 1'bx;
  end

  // resets: rst_n from the first clk edge, presetn from the first pclk edge
  initial begin
    #0.1;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    #0.1;
    repeat (presetn_cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // clk-domain outputs: 0 from 6 cycles into the reset until 6 cycles after it ends, and never unknown from then on
  always @(posedge clk) begin
    logic [CONTROLS-1:0] c;
    cyc++;
    c = controls();
    for (int i = 0; i < CLK_CONTROLS; i++) begin
      if (control_first[i] < 0 && (c[i] === 1'b0 || c[i] === 1'b1))
        control_first[i] = cyc;
      if (cyc >= 6 && c[i] !== 1'b0 && c[i] !== 1'b1)
        fail($sformatf("%s is %b", control_name[i], c[i]));
      else if (cyc >= 6 && cyc < reset_cycles + 6 && c[i] !== 1'b0)
        fail($sformatf("%s is %b during reset", control_name[i], c[i]));
    end
    for (int b = 0; b < 8; b++)
      if (ch_req_valid[b] === 1'b1 && $isunknown(ch_req_data[b]))
        fail($sformatf("ch%0d_req_data is %h while ch%0d_req_valid is 1", b, ch_req_data[b], b));
    for (int p = 0; p < 2; p++)
      if (ld_rsp_valid[p] === 1'b1 && ($isunknown(ld_rsp_tag[p]) || $isunknown(ld_rsp_data[p])))
        fail($sformatf("ld%0d response tag or data unknown while ld%0d_rsp_valid is 1", p, p));
  end

  // pclk-domain outputs: apb_pready 0 from 4 pclk cycles into presetn, both never unknown once presetn has risen
  always @(posedge pclk) begin
    logic [CONTROLS-1:0] c;
    pcyc++;
    c = controls();
    for (int i = CLK_CONTROLS; i < CONTROLS; i++) begin
      if (control_first[i] < 0 && (c[i] === 1'b0 || c[i] === 1'b1))
        control_first[i] = pcyc;
      if (pcyc > presetn_cycles && c[i] !== 1'b0 && c[i] !== 1'b1)
        fail($sformatf("%s is %b at pclk cycle %0d", control_name[i], c[i], pcyc));
    end
    if (pcyc >= 4 && pcyc <= presetn_cycles && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b at pclk cycle %0d, during presetn", apb_pready, pcyc));
    if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
      fail($sformatf("apb_prdata is %h at the end of a read", apb_prdata));
  end

  // channels answer each request with its fill 12 cycles later, in order
  int fill_tag_of [8][64];
  int fill_due [8][64];
  logic [41:0] fill_sector [8][64];
  int fill_head [8];
  int fill_tail [8];

  initial
    for (int b = 0; b < 8; b++) begin
      fill_head[b] = 0;
      fill_tail[b] = 0;
    end

  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (ch_fill_valid[b] === 1'b1 && ch_fill_ready[b] === 1'b1) begin
        fill_head[b] = (fill_head[b] + 1) % 64;
        fills++;
      end
      if (ch_req_valid[b] === 1'b1 && ch_req_ready[b] === 1'b1) begin
        fill_tag_of[b][fill_tail[b]] = int'(ch_req_data[b][55:48]);
        fill_due[b][fill_tail[b]] = cyc + 12;
        fill_sector[b][fill_tail[b]] = ch_req_data[b][41:0];
        fill_tail[b] = (fill_tail[b] + 1) % 64;
      end
    end
  end

  always @(negedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (fill_head[b] != fill_tail[b] && fill_due[b][fill_head[b]] <= cyc) begin
        ch_fill_valid[b] <= 1'b1;
        ch_fill_tag[b] <= 8'(fill_tag_of[b][fill_head[b]]);
        ch_fill_data[b] <= {8{22'd0, fill_sector[b][fill_head[b]]}};
      end else begin
        ch_fill_valid[b] <= 1'b0;
      end
    end
    for (int p = 0; p < 2; p++)
      if (ld_rsp_valid[p] === 1'b1 && ld_rsp_ready[p] === 1'b1)
        responses++;
  end

  // apb master, signals change on the falling edge of pclk
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int n = 0; n < 100 && apb_pready !== 1'b1; n++)
      @(negedge pclk);
    if (apb_pready === 1'b1)
      apb_done++;
    else
      fail($sformatf("apb access to 0x%03h never completes", addr));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic load(input int p, input logic [47:0] addr, input int tag);
    @(negedge clk);
    ld_req_valid[p] = 1'b1;
    ld_req_data[p] = {8'd0, 8'(tag), addr};
    do
      @(posedge clk);
    while (ld_req_ready[p] !== 1'b1 && cyc < end_cycle);
    @(negedge clk);
    ld_req_valid[p] = 1'b0;
  endtask

  task automatic descriptor(input logic [47:0] base, input int stride, input int length, input int stream);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = '0;
    desc_data[47:0] = base;
    desc_data[79:48] = 32'(stride);
    desc_data[81:80] = 2'd3;
    desc_data[97:82] = 16'(length);
    desc_data[102:99] = 4'(stream);
    do
      @(posedge clk);
    while (desc_ready !== 1'b1 && cyc < end_cycle);
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  // traffic after the reset: registers, misses on both ports, a short stream, then hits
  initial begin
    ld_req_data[0] = '0;
    ld_req_data[1] = '0;
    for (int b = 0; b < 8; b++) begin
      ch_fill_data[b] = '0;
      ch_fill_tag[b] = '0;
      ch_qlevel[b] = '0;
    end
    wait (rst_n === 1'b1 && presetn === 1'b1);
    repeat (12) @(posedge clk);
    fork
      begin
        apb(0, 12'h000, 0);
        apb(0, 12'h004, 0);
        apb(1, 12'h014, 32'd4);
        apb(0, 12'h014, 0);
        apb(0, 12'h040, 0);
        apb(1, 12'h008, 32'd1);
      end
      begin
        load(0, 48'h0000_0010_0000, 1);
        load(1, 48'h0000_0010_0040, 2);
        load(0, 48'h0000_0010_01C0, 3);
        descriptor(48'h0000_0020_0000, 64, 12, 1);
        repeat (80) @(posedge clk);
        load(0, 48'h0000_0010_0000, 4);
        load(1, 48'h0000_0010_0040, 5);
        load(1, 48'h0000_0020_0080, 6);
      end
    join
    while (cyc < end_cycle)
      @(posedge clk);
    for (int i = 0; i < CONTROLS; i++)
      $display("INFO %-16s known from %s cycle %0d", control_name[i], i < CLK_CONTROLS ? "clk" : "pclk", control_first[i]);
    $display("INFO %0d clk cycles, %0d load responses, %0d fills, %0d apb accesses", cyc, responses, fills, apb_done);
    if (responses != 6)
      fail($sformatf("%0d load responses, expected 6", responses));
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
