`timescale 1ns/1ps

module vpf_tb;

  import vpf_pkg::*;
  import vpf_tb_pkg::*;

  // clocks and resets
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // load ports
  logic [1:0] ld_req_valid = '0;
  logic [1:0] ld_req_ready;
  logic [63:0] ld_req_data [2] = '{default: '0};
  logic [1:0] ld_rsp_valid;
  logic [1:0] ld_rsp_ready = 2'b11;
  logic [DATA_W-1:0] ld_rsp_data [2];
  logic [TAG_W-1:0] ld_rsp_tag [2];

  // descriptors
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;

  // channels
  logic [7:0] ch_req_valid;
  logic [7:0] ch_req_ready = '0;
  logic [55:0] ch_req_data [8];
  logic [7:0] ch_fill_valid = '0;
  logic [7:0] ch_fill_ready;
  logic [DATA_W-1:0] ch_fill_data [8] = '{default: '0};
  logic [7:0] ch_fill_tag [8] = '{default: '0};
  logic [QLEVEL_W-1:0] ch_qlevel [8] = '{default: '0};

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

  // scan
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
  string test_name = "workload";
  int unsigned seed = 1;
  longint cyc = 0;
  longint max_cycles = 60000;
  int errors = 0;
  int unsigned epoch = 0;

  // reset tracking
  bit rst_q = 1'b0;
  longint fall_edge = 4;
  longint rise_edge = -100;
  bit seen_rise = 1'b0;
  bit [10:0] rise_seen = '0;
  longint first_ready [3];
  longint first_accept [3];

  // port drivers and scoreboard
  typedef struct {
    logic [63:0] data;
    longint at;
    int tag;
  } preq_t;
  bit pq_tagged [2] = '{0, 0};
  preq_t pq [2][$];
  bit tag_used [2][256];
  int tag_next [2] = '{0, 0};
  bit sb_busy [2][256];
  logic [41:0] sb_sector [2][256];
  longint sb_time [2][256];
  bit sb_pred [2][256];
  bit sb_index [2][256];
  int sb_stream [2][256];
  int busy_count [2] = '{0, 0};
  longint last_low [2] = '{-1, -1};
  longint last_full [2] = '{-1, -1};
  longint last_miss_rsp [2] = '{-100, -100};
  longint miss_gap_best = 1000;
  bit sb_miss [2][256];
  bit sb_held [2][256];
  bit acc_now [2];
  int acc_tag [2];
  int acc_bank [2];
  int held_port_q = -1;
  int held_bank_q = 0;
  longint accept_count [2] = '{0, 0};
  longint response_count [2] = '{0, 0};
  bit rdy_random [2] = '{0, 0};
  int rdy_pct [2] = '{100, 100};
  bit rdy_value [2] = '{1, 1};
  typedef struct {
    longint at;
    bit value;
  } rdy_t;
  rdy_t rdy_sched [2][$];
  bit rsp_held_q [2] = '{0, 0};
  logic [DATA_W-1:0] rsp_data_q [2];
  logic [7:0] rsp_tag_q [2];
  longint req_low_cycles [2] = '{0, 0};
  longint req_low_run [2] = '{0, 0};
  longint req_low_worst [2] = '{0, 0};
  int stall_port = -1;
  int stall_delay = 0;
  int stall_length = 0;
  logic [1:0] req_ready_q = '0;
  int case_miss_bound = 0;
  longint case_miss_worst = 0;
  int case_answer_bound = 0;
  longint case_answer_worst = 0;
  longint case_open_from = -1;
  longint case_open_to = -2;
  longint case_stop_from = -1;
  longint case_stop_to = -2;
  bit case_stop_seen = 0;
  longint trace_from = -1;
  longint trace_to = -2;
  longint wait_worst = 0;
  string wait_worst_text = "";
  int both_low_run = 0;
  int both_low_hist [6] = '{default: 0};

  // descriptors
  logic [127:0] dq [$];
  longint last_desc_edge = -100;
  desc_t descs [$];

  // channel models
  bit ch_busy [8][256];
  logic [41:0] ch_sec [8][256];
  bit ch_pf [8][256];
  longint ch_due [8][256];
  int ch_order [8][$];
  int ch_out_n [8];
  int ch_pf_n [8];
  int ch_pf_worst [8];
  int ch_lat [8];
  int ch_jit [8];
  bit ch_rand [8];
  int ch_rdy_mode [8];
  int ch_rdy_pct [8];
  int ch_ql_mode [8];
  int ch_ql_val [8];
  longint ch_ql_hold [8];
  bit ch_script [8];
  int ch_fill_pct [8];
  bit fp_valid [8];
  bit fp_stale [8];
  typedef struct {
    int tag;
    longint at;
    longint sector;
  } sfill_t;
  sfill_t ch_sfill [8][$];
  bit crv_q [8];
  bit crr_q [8];
  logic [55:0] crd_q [8];
  longint ql_high_since [8];
  longint last_limit_write = -1000;
  bit ql_check = 1'b1;

  // sector and slot state since the last clk-domain reset
  bit out_sector [longint];
  int dmd_out [longint];
  longint fill_time [longint];
  int req_count [longint];
  int pf_count [longint];
  longint req_time [longint];
  longint repl_time [longint];
  longint accept_time [longint];
  bit rereq_sector [longint];
  bit gcov [longint];
  bit sl_valid [8][128];
  logic [41:0] sl_sec [8][128];
  longint sl_time [8][128];
  int sl_prev [8][128];
  int bank_last_slot [8];
  int slot_out [8][128];
  longint slot_last_other [8][128];
  typedef struct {
    longint sector;
    longint at;
  } expect_t;
  expect_t exp_dmd [8][$];

  // model counters since the last clk-domain reset
  longint m_accepted = 0;
  longint m_dmd_sent = 0;
  longint m_pf_sent = 0;
  longint m_stale = 0;
  longint m_desc = 0;
  longint m_pred_hits = 0;
  longint m_def_miss = 0;
  longint m_rereq = 0;
  longint rereq_total = 0;
  longint rereq_unfull = 0;
  bit m_rsp_low = 1'b0;

  // limits as written
  logic [31:0] r_ctrl = 32'h3;
  logic [31:0] r_dist_start = 32'd16;
  logic [31:0] r_dist_min = 32'd2;
  logic [31:0] r_dist_max = 32'd128;
  logic [31:0] r_qlevel = 32'd12;

  // figures
  int hit_lat_worst = -1;
  int hit_lat_bank [8] = '{default: -1};
  longint hit_lat_n = 0;
  int loop_worst = -1;
  int loop_n = 0;
  longint loop_arm = -1;
  longint loop_watch = -1;
  int loop_bank = 0;
  longint loop_e = -1;
  int loop_value = -1;
  int loop_other = 0;
  bit loop_in_figure = 1'b1;
  bit loop_exact = 1'b0;
  longint steady_start = -1;
  longint steady_end = -1;
  longint steady_hits = 0;
  int miss_wait_bound = 0;
  longint miss_wait_worst = 0;

  // apb
  longint pcyc = 0;
  bit presetn_q = 1'b0;
  longint pfall = 0;
  bit apb_lock = 1'b0;
  longint apb_done = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR %0d at cycle %0d: %s", errors, cyc, msg);
  endfunction

  function automatic string hex48(logic [47:0] a);
    return $sformatf("0x%012h", a);
  endfunction

  // clocks
  initial begin
    real high;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(period_ns - high) clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // sector helpers
  function automatic bit covered(logic [41:0] sector);
    if (gcov.exists(longint'(sector)))
      return 1;
    foreach (descs[i])
      if (desc_covers(descs[i], sector))
        return 1;
    return 0;
  endfunction

  function automatic bit holds(logic [41:0] sector);
    int b;
    int s;
    b = int'(sector[2:0]);
    s = slot_of(sector);
    return sl_valid[b][s] && sl_sec[b][s] == sector;
  endfunction

  function automatic void model_reset();
    epoch++;
    for (int p = 0; p < 2; p++) begin
      pq[p].delete();
      pq_tagged[p] = 0;
      rdy_sched[p].delete();
      for (int t = 0; t < 256; t++) begin
        tag_used[p][t] = 0;
        sb_busy[p][t] = 0;
      end
      busy_count[p] = 0;
    end
    dq.delete();
    descs.delete();
    for (int b = 0; b < 8; b++) begin
      for (int t = 0; t < 256; t++)
        ch_busy[b][t] = 0;
      ch_order[b].delete();
      ch_sfill[b].delete();
      exp_dmd[b].delete();
      ch_out_n[b] = 0;
      ch_pf_n[b] = 0;
      fp_valid[b] = 0;
      fp_stale[b] = 0;
      ql_high_since[b] = -1;
      for (int s = 0; s < 128; s++) begin
        sl_valid[b][s] = 0;
        slot_out[b][s] = 0;
        slot_last_other[b][s] = -1000;
      end
      bank_last_slot[b] = -1;
    end
    out_sector.delete();
    dmd_out.delete();
    fill_time.delete();
    req_count.delete();
    pf_count.delete();
    req_time.delete();
    repl_time.delete();
    accept_time.delete();
    rereq_sector.delete();
    gcov.delete();
    m_accepted = 0;
    m_dmd_sent = 0;
    m_pf_sent = 0;
    m_stale = 0;
    m_desc = 0;
    m_pred_hits = 0;
    m_def_miss = 0;
    m_rereq = 0;
    m_rsp_low = 0;
    r_ctrl = 32'h3;
    r_dist_start = 32'd16;
    r_dist_min = 32'd2;
    r_dist_max = 32'd128;
    r_qlevel = 32'd12;
    last_limit_write = cyc;
    loop_arm = -1;
    loop_watch = -1;
    loop_e = -1;
  endfunction

  // no load of bank b's slot sl for a sector other than the slot's last fill has waited for its response from
  // cycle t on (the load being accepted excluded); only such loads can hold that fill
  function automatic bit slot_quiet(int b, int sl, longint t);
    int own;
    if (sl < 0)
      return 1;
    own = dmd_out.exists(longint'(sl_sec[b][sl])) ? dmd_out[longint'(sl_sec[b][sl])] : 0;
    return slot_out[b][sl] == own && slot_last_other[b][sl] < t;
  endfunction

  // the fill in bank b's slot sl has settled: 32 cycles after its transfer, or 128 when a load of its slot or of
  // the slot of the bank's fill before it, for another sector, has waited for its response since the transfer
  // (Interface, Load ports)
  function automatic bit settled(int b, int sl);
    longint t;
    t = sl_time[b][sl];
    return cyc >= t + 128 || (cyc >= t + 32 && slot_quiet(b, sl, t) && slot_quiet(b, sl_prev[b][sl], t));
  endfunction

  // load request accepted
  function automatic void accept(int p);
    logic [63:0] d;
    logic [41:0] s;
    int tag;
    int b;
    int sl;
    bit pred;
    bit defmiss;
    d = ld_req_data[p];
    s = d[47:6];
    tag = int'(d[55:48]);
    b = int'(s[2:0]);
    sl = slot_of(s);
    if (sb_busy[p][tag])
      fail($sformatf("port %0d tag %0d accepted twice (bench)", p, tag));
    pred = sl_valid[b][sl] && sl_sec[b][sl] == s && settled(b, sl) && !fill_into_slot(b, sl);
    slot_out[b][sl]++;
    defmiss = !fill_time.exists(longint'(s));
    sb_miss[p][tag] = defmiss && !out_sector.exists(longint'(s)) && !(dmd_out.exists(longint'(s)) && dmd_out[longint'(s)] > 0);
    if (pred)
      m_pred_hits++;
    if (defmiss) begin
      m_def_miss++;
      if (!out_sector.exists(longint'(s)) && !(dmd_out.exists(longint'(s)) && dmd_out[longint'(s)] > 0) && !covered(s))
        exp_dmd[b].push_back('{longint'(s), cyc});
    end
    if (dmd_out.exists(longint'(s)))
      dmd_out[longint'(s)] = dmd_out[longint'(s)] + 1;
    else
      dmd_out[longint'(s)] = 1;
    sb_busy[p][tag] = 1;
    sb_sector[p][tag] = s;
    sb_time[p][tag] = cyc;
    sb_pred[p][tag] = pred;
    sb_held[p][tag] = 0;
    acc_now[p] = 1;
    acc_tag[p] = tag;
    acc_bank[p] = b;
    sb_index[p][tag] = d[60];
    sb_stream[p][tag] = int'(d[59:56]);
    busy_count[p]++;
    accept_count[p]++;
    m_accepted++;
    accept_time[longint'(s)] = cyc;
    if (loop_arm == longint'(s)) begin
      loop_e = cyc;
      loop_arm = -1;
    end
  endfunction

  // gather targets of an index sector, for the prefetch flag check
  function automatic void snoop_index(int stream, logic [DATA_W-1:0] data);
    foreach (descs[i]) begin
      if (descs[i].gather && descs[i].stream == stream && descs[i].length > 0) begin
        for (int j = 0; j < 16; j++) begin
          logic [47:0] a;
          a = descs[i].base + 48'(data[32*j +: 32]) * (48'd1 << descs[i].size);
          gcov[longint'(a[47:6])] = 1;
        end
      end
    end
  endfunction

  function automatic void respond(int p, bit grace);
    int tag;
    logic [41:0] s;
    longint lat;
    tag = int'(ld_rsp_tag[p]);
    if (!sb_busy[p][tag]) begin
      if (!grace)
        fail($sformatf("port %0d response for tag %0d with no outstanding request", p, tag));
      return;
    end
    s = sb_sector[p][tag];
    if (ld_rsp_data[p] != mem_data(s, epoch))
      fail($sformatf("port %0d tag %0d address %s: wrong data", p, tag, hex48({s, 6'd0})));
    lat = cyc - sb_time[p][tag];
    if (last_low[p] < sb_time[p][tag] && lat > wait_worst) begin
      wait_worst = lat;
      wait_worst_text = $sformatf("port %0d tag %0d address %s accepted at %0d", p, tag, hex48({s, 6'd0}), sb_time[p][tag]);
    end
    if (sb_pred[p][tag] && last_low[p] < sb_time[p][tag]) begin
      if (lat > 7)
        $display("INFO slow hit: port %0d tag %0d address %s bank %0d slot %0d accepted at %0d latency %0d, sector filled at %0d",
                 p, tag, hex48({s, 6'd0}), s[2:0], slot_of(s), sb_time[p][tag], lat, fill_time[longint'(s)]);
      hit_lat_n++;
      if (!grace && last_low[p] < sb_time[p][tag] - 24 && lat != (sb_held[p][tag] ? 7 : 6))
        fail($sformatf("port %0d tag %0d address %s: hit answered after %0d cycles, expected %0d (%s)", p, tag, hex48({s, 6'd0}),
                       lat, sb_held[p][tag] ? 7 : 6, sb_held[p][tag] ? "held for a bank collision" : "not held"));
      if (lat > hit_lat_worst)
        hit_lat_worst = int'(lat);
      if (lat > hit_lat_bank[s[2:0]])
        hit_lat_bank[s[2:0]] = int'(lat);
    end
    if (sb_miss[p][tag]) begin
      if (cyc - last_miss_rsp[p] < miss_gap_best)
        miss_gap_best = cyc - last_miss_rsp[p];
      last_miss_rsp[p] = cyc;
    end
    if (steady_start >= 0 && cyc >= steady_start && cyc < steady_end && (lat <= 7 || sb_pred[p][tag]))
      steady_hits++;
    if (!sb_pred[p][tag] && fill_time.exists(longint'(s)) && fill_time[longint'(s)] > sb_time[p][tag]
        && last_low[p] < fill_time[longint'(s)]) begin
      longint w;
      w = cyc - fill_time[longint'(s)];
      if (w > miss_wait_worst)
        miss_wait_worst = w;
      if (miss_wait_bound > 0 && w > miss_wait_bound)
        fail($sformatf("port %0d tag %0d miss response %0d cycles after its fill", p, tag, w));
    end
    if (fill_time.exists(longint'(s)) && fill_time[longint'(s)] > sb_time[p][tag] && cyc < fill_time[longint'(s)] + 6
        && !rereq_sector.exists(longint'(s)))
      fail($sformatf("port %0d tag %0d address %s: miss response %0d cycles after its fill", p, tag, hex48({s, 6'd0}),
                     cyc - fill_time[longint'(s)]));
    if (case_miss_bound > 0 && fill_time.exists(longint'(s)) && fill_time[longint'(s)] > sb_time[p][tag]) begin
      if (cyc - fill_time[longint'(s)] > case_miss_worst)
        case_miss_worst = cyc - fill_time[longint'(s)];
      if (cyc - fill_time[longint'(s)] > case_miss_bound)
        fail($sformatf("port %0d tag %0d address %s: miss response %0d cycles after its fill at %0d, case bound %0d", p, tag,
                       hex48({s, 6'd0}), cyc - fill_time[longint'(s)], fill_time[longint'(s)], case_miss_bound));
    end
    if (case_answer_bound > 0) begin
      if (lat > case_answer_worst)
        case_answer_worst = lat;
      if (lat > case_answer_bound)
        fail($sformatf("port %0d tag %0d address %s: answered %0d cycles after its transfer at %0d, case bound %0d", p, tag,
                       hex48({s, 6'd0}), lat, sb_time[p][tag], case_answer_bound));
    end
    if (sb_index[p][tag])
      snoop_index(sb_stream[p][tag], ld_rsp_data[p]);
    dmd_out[longint'(s)] = dmd_out[longint'(s)] - 1;
    slot_out[int'(s[2:0])][slot_of(s)]--;
    if (!sl_valid[int'(s[2:0])][slot_of(s)] || sl_sec[int'(s[2:0])][slot_of(s)] != s)
      slot_last_other[int'(s[2:0])][slot_of(s)] = cyc;
    sb_busy[p][tag] = 0;
    tag_used[p][tag] = 0;
    busy_count[p]--;
    response_count[p]++;
  endfunction

  // a channel request seen for the first time
  function automatic void presented(int b, logic [55:0] d);
    longint s;
    bit pf;
    s = longint'(d[41:0]);
    pf = d[42];
    if (loop_watch >= 0 && pf && s == loop_watch) begin
      if (loop_e < 0) begin
        fail($sformatf("prefetch %s came before the hit that releases it", hex48({d[41:0], 6'd0})));
      end else begin
        loop_value = int'(cyc - loop_e - 5);
        loop_n++;
        if (loop_other == 0 && loop_in_figure) begin
          if (loop_value > loop_worst)
            loop_worst = loop_value;
          // the uncontended loop is stated exactly, not only its bound
          if (loop_exact && loop_value != 6)
            fail($sformatf("prefetch loop %0d on idle channel %0d, the design gives 6", loop_value, b));
        end else begin
          $display("INFO prefetch loop %0d with %0d other requests on channel %0d (not in the figure)", loop_value, loop_other, b);
        end
      end
      loop_watch = -1;
    end else if (loop_watch >= 0 && loop_e >= 0 && b == loop_bank) begin
      loop_other++;
    end
    if (pf) begin
      for (int i = exp_dmd[b].size() - 1; i >= 0; i--) begin
        if (cyc >= exp_dmd[b][i].at + 8) begin
          fail($sformatf("channel %0d: prefetch %s presented ahead of the demand for %s accepted at %0d",
                         b, hex48({d[41:0], 6'd0}), hex48({exp_dmd[b][i].sector[41:0], 6'd0}), exp_dmd[b][i].at));
          exp_dmd[b].delete(i);
        end
      end
      if (ql_check && ql_high_since[b] >= 0 && cyc >= ql_high_since[b] + 8 && cyc >= last_limit_write + 60)
        fail($sformatf("channel %0d: new prefetch while qlevel %0d above limit %0d since %0d", b, ch_qlevel[b], r_qlevel, ql_high_since[b]));
    end else begin
      for (int i = exp_dmd[b].size() - 1; i >= 0; i--)
        if (exp_dmd[b][i].sector == s)
          exp_dmd[b].delete(i);
    end
  endfunction

  function automatic void ch_request(int b, logic [55:0] d);
    logic [41:0] s;
    bit pf;
    int rtag;
    s = d[41:0];
    pf = d[42];
    rtag = int'(d[55:48]);
    if (d[47:43] != 0)
      fail($sformatf("channel %0d request bits 47:43 not 0", b));
    if (int'(s[2:0]) != b)
      fail($sformatf("channel %0d request for %s of another bank", b, hex48({s, 6'd0})));
    if (rtag >= 40)
      fail($sformatf("channel %0d rtag %0d not below 40", b, rtag));
    if (ch_busy[b][rtag])
      fail($sformatf("channel %0d rtag %0d reused while outstanding", b, rtag));
    if (out_sector.exists(longint'(s)))
      fail($sformatf("channel %0d second request for %s while outstanding", b, hex48({s, 6'd0})));
    if (holds(s))
      fail($sformatf("channel %0d request for %s which the bank holds (filled at %0d)", b, hex48({s, 6'd0}), fill_time[longint'(s)]));
    // a sector filled while loads wait for it may be requested again only as a demand, after a fill into its
    // slot replaced it, and only when a waiting load's port had a full response register since the fill
    if (fill_time.exists(longint'(s))) begin
      int wp;
      int wt;
      bit full;
      longint f;
      f = fill_time[longint'(s)];
      wp = -1;
      wt = 0;
      full = 0;
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 256; t++)
          if (sb_busy[p][t] && sb_sector[p][t] == s && sb_time[p][t] < f) begin
            if (wp < 0) begin
              wp = p;
              wt = t;
            end
            if (last_full[p] >= f)
              full = 1;
          end
      // loads that arrived around the fill may also have been waiting, so they loosen the counter check only
      if (wp < 0 && repl_time.exists(longint'(s)) && repl_time[longint'(s)] >= f) begin
        bit late_wait;
        late_wait = 0;
        for (int p = 0; p < 2; p++)
          for (int t = 0; t < 256; t++)
            if (sb_busy[p][t] && sb_sector[p][t] == s && sb_time[p][t] < repl_time[longint'(s)])
              late_wait = 1;
        if (late_wait) begin
          m_rereq++;
          rereq_sector[longint'(s)] = 1;
        end
      end
      if (wp >= 0) begin
        m_rereq++;
        rereq_total++;
        rereq_sector[longint'(s)] = 1;
        if (pf)
          fail($sformatf("channel %0d prefetch for %s although port %0d tag %0d, accepted at %0d, waits since its fill at %0d",
                         b, hex48({s, 6'd0}), wp, wt, sb_time[wp][wt], f));
        else begin
          if (!full)
            rereq_unfull++;
          $display("INFO channel %0d requests %s again at %0d (fill at %0d, replaced at %0d) for port %0d tag %0d accepted at %0d, %s",
                   b, hex48({s, 6'd0}), cyc, f, repl_time.exists(longint'(s)) ? repl_time[longint'(s)] : -1, wp, wt, sb_time[wp][wt],
                   full ? "response register full since the fill" : "no response register full since the fill");
        end
      end
    end
    if (!pf && !(dmd_out.exists(longint'(s)) && dmd_out[longint'(s)] > 0))
      fail($sformatf("channel %0d demand request for %s with no demand outstanding", b, hex48({s, 6'd0})));
    if (pf && !covered(s))
      fail($sformatf("channel %0d prefetch for %s which no stream covers", b, hex48({s, 6'd0})));
    ch_busy[b][rtag] = 1;
    ch_sec[b][rtag] = s;
    ch_pf[b][rtag] = pf;
    ch_due[b][rtag] = cyc + ch_lat[b] + (ch_jit[b] > 0 ? $urandom_range(0, ch_jit[b]) : 0);
    ch_order[b].push_back(rtag);
    ch_out_n[b]++;
    out_sector[longint'(s)] = 1;
    req_time[longint'(s)] = cyc;
    if (req_count.exists(longint'(s)))
      req_count[longint'(s)] = req_count[longint'(s)] + 1;
    else
      req_count[longint'(s)] = 1;
    if (pf) begin
      if (pf_count.exists(longint'(s)))
        pf_count[longint'(s)] = pf_count[longint'(s)] + 1;
      else
        pf_count[longint'(s)] = 1;
      ch_pf_n[b]++;
      if (ch_pf_n[b] > ch_pf_worst[b])
        ch_pf_worst[b] = ch_pf_n[b];
      if (ch_pf_n[b] > 28)
        fail($sformatf("channel %0d has %0d prefetches in flight", b, ch_pf_n[b]));
      m_pf_sent++;
    end else begin
      m_dmd_sent++;
    end
  endfunction

  // a fill transferred at this edge into bank b's slot sl, which counts as a later fill for a request at this edge
  function automatic bit fill_into_slot(int b, int sl);
    return ch_fill_valid[b] && ch_fill_ready[b] && rst_n && !fp_stale[b] && slot_of(ch_sec[b][int'(ch_fill_tag[b])]) == sl;
  endfunction

  function automatic void ch_fill(int b);
    int tag;
    logic [41:0] s;
    int sl;
    tag = int'(ch_fill_tag[b]);
    if (fp_stale[b]) begin
      m_stale++;
    end else begin
      s = ch_sec[b][tag];
      ch_busy[b][tag] = 0;
      foreach (ch_order[b][i]) begin
        if (ch_order[b][i] == tag) begin
          ch_order[b].delete(i);
          break;
        end
      end
      ch_out_n[b]--;
      if (ch_pf[b][tag])
        ch_pf_n[b]--;
      out_sector.delete(longint'(s));
      sl = slot_of(s);
      if (sl_valid[b][sl] && sl_sec[b][sl] != s)
        repl_time[longint'(sl_sec[b][sl])] = cyc;
      sl_valid[b][sl] = 1;
      sl_sec[b][sl] = s;
      sl_time[b][sl] = cyc;
      sl_prev[b][sl] = bank_last_slot[b];
      bank_last_slot[b] = sl;
      fill_time[longint'(s)] = cyc;
    end
    fp_valid[b] = 0;
    fp_stale[b] = 0;
  endfunction

  // pick the next fill to present
  function automatic void ch_next_fill(int b);
    int pick;
    int due [$];
    if (ch_sfill[b].size() > 0 && ch_sfill[b][0].at <= cyc + 1) begin
      sfill_t f;
      f = ch_sfill[b].pop_front();
      if (f.sector >= 0) begin
        f.tag = -1;
        foreach (ch_order[b][i])
          if (longint'(ch_sec[b][ch_order[b][i]]) == f.sector)
            f.tag = ch_order[b][i];
        if (f.tag < 0) begin
          fail($sformatf("case: no request outstanding for %s on channel %0d", hex48({f.sector[41:0], 6'd0}), b));
          return;
        end
      end
      fp_valid[b] = 1;
      ch_fill_tag[b] <= 8'(f.tag);
      if (f.tag < 256 && ch_busy[b][f.tag]) begin
        fp_stale[b] = 0;
        ch_fill_data[b] <= mem_data(ch_sec[b][f.tag], epoch);
      end else begin
        fp_stale[b] = 1;
        ch_fill_data[b] <= ~mem_data(42'(f.tag), epoch + 7);
      end
      return;
    end
    if (ch_script[b] || ch_order[b].size() == 0)
      return;
    if (ch_fill_pct[b] < 100 && $urandom_range(0, 99) >= ch_fill_pct[b])
      return;
    foreach (ch_order[b][i])
      if (ch_due[b][ch_order[b][i]] <= cyc + 1)
        due.push_back(ch_order[b][i]);
    if (due.size() == 0)
      return;
    pick = ch_rand[b] ? due[$urandom_range(0, due.size() - 1)] : due[0];
    fp_valid[b] = 1;
    fp_stale[b] = 0;
    ch_fill_tag[b] <= 8'(pick);
    ch_fill_data[b] <= mem_data(ch_sec[b][pick], epoch);
  endfunction

  // cycle monitor and drivers
  always @(posedge clk) begin
    bit zero;
    bit grace;
    bit ready_now;
    cyc = cyc + 1;

    if (!rst_n && rst_q) begin
      fall_edge = cyc;
      model_reset();
    end
    if (rst_n && !rst_q) begin
      rise_edge = cyc;
      seen_rise = 1;
      rise_seen = '0;
      for (int i = 0; i < 3; i++) begin
        first_ready[i] = -1;
        first_accept[i] = -1;
      end
    end
    rst_q = rst_n;
    zero = (!rst_n && cyc >= fall_edge + 6) || (rst_n && cyc < rise_edge + 6);
    grace = !rst_n || cyc < rise_edge + 6 || !seen_rise;

    // port trace for +trace_from=N +trace_to=M
    if (cyc >= trace_from && cyc <= trace_to) begin
      string line;
      line = $sformatf("TRACE %0d req_ready %b desc_ready %b", cyc, ld_req_ready, desc_ready);
      for (int p = 0; p < 2; p++) begin
        if (ld_req_valid[p] && ld_req_ready[p])
          line = {line, $sformatf(" | ld%0d req tag %0d %s", p, ld_req_data[p][55:48], hex48({ld_req_data[p][47:6], 6'd0}))};
        if (ld_rsp_valid[p])
          line = {line, $sformatf(" | ld%0d rsp%s tag %0d", p, ld_rsp_ready[p] ? "" : " held", ld_rsp_tag[p])};
      end
      for (int b = 0; b < 8; b++) begin
        if (ch_req_valid[b] && ch_req_ready[b])
          line = {line, $sformatf(" | ch%0d req %s %s rtag %0d", b, ch_req_data[b][42] ? "pf" : "dmd", hex48({ch_req_data[b][41:0], 6'd0}),
                                  ch_req_data[b][55:48])};
        if (ch_fill_valid[b])
          line = {line, $sformatf(" | ch%0d fill%s rtag %0d", b, ch_fill_ready[b] ? "" : " waits", ch_fill_tag[b])};
        if (ch_qlevel[b] > r_qlevel[3:0])
          line = {line, $sformatf(" | ch%0d qlevel %0d", b, ch_qlevel[b])};
      end
      $display("%s", line);
    end

    // outputs held in reset
    if (zero && seen_rise || (!seen_rise && cyc >= 10)) begin
      if (ld_req_ready != 0)
        fail("ldN_req_ready is 1 during reset");
      if (ld_rsp_valid != 0)
        fail("ldN_rsp_valid is 1 during reset");
      if (desc_ready)
        fail("desc_ready is 1 during reset");
      if (ch_req_valid != 0)
        fail("chN_req_valid is 1 during reset");
      if (ch_fill_ready != 0)
        fail("chN_fill_ready is 1 during reset");
    end
    if (rst_n && seen_rise && cyc > rise_edge && cyc <= rise_edge + 11) begin
      rise_seen = rise_seen | {ch_fill_ready, desc_ready, ld_req_ready};
      if (cyc == rise_edge + 11 && rise_seen != '1)
        fail($sformatf("ready outputs not all risen 10 cycles after reset (seen %b)", rise_seen));
    end

    // first ready cycle after a reset
    if (rst_n && seen_rise) begin
      for (int i = 0; i < 3; i++) begin
        bit r;
        bit v;
        r = i < 2 ? ld_req_ready[i] : desc_ready;
        v = i < 2 ? ld_req_valid[i] : desc_valid;
        if (r && first_ready[i] < 0)
          first_ready[i] = cyc;
        if (r && v && first_accept[i] < 0)
          first_accept[i] = cyc;
      end
    end

    // a request held for a bank collision keeps its port's req_ready at 0 for one cycle
    if (!rst_n)
      held_port_q = -1;
    if (held_port_q >= 0 && !grace && ld_req_ready[held_port_q])
      fail($sformatf("port %0d req_ready is 1 in the cycle its request is held for bank %0d", held_port_q, held_bank_q));
    acc_now[0] = 0;
    acc_now[1] = 0;

    // load ports
    for (int p = 0; p < 2; p++) begin
      if (ld_req_valid[p] && ld_req_ready[p] && rst_n)
        accept(p);
      if (ld_rsp_valid[p] && ld_rsp_ready[p])
        respond(p, grace);
      if (!ld_rsp_ready[p]) begin
        last_low[p] = cyc;
        m_rsp_low = 1;
      end
      if (ld_rsp_valid[p] && !ld_rsp_ready[p])
        last_full[p] = cyc;
      if (!grace && rsp_held_q[p] && (!ld_rsp_valid[p] || ld_rsp_data[p] != rsp_data_q[p] || ld_rsp_tag[p] != rsp_tag_q[p]))
        fail($sformatf("port %0d response changed while held", p));
      rsp_held_q[p] = ld_rsp_valid[p] && !ld_rsp_ready[p];
      rsp_data_q[p] = ld_rsp_data[p];
      rsp_tag_q[p] = ld_rsp_tag[p];
      if (!grace && !ld_req_ready[p]) begin
        req_low_cycles[p]++;
        req_low_run[p]++;
        if (req_low_run[p] > req_low_worst[p])
          req_low_worst[p] = req_low_run[p];
      end else begin
        req_low_run[p] = 0;
      end
    end

    // both ports on one bank: port 1 is held, unless a request held last cycle meets the other port's
    begin
      int hp;
      hp = -1;
      if (held_port_q >= 0) begin
        if (acc_now[1 - held_port_q] && acc_bank[1 - held_port_q] == held_bank_q)
          hp = 1 - held_port_q;
      end else if (acc_now[0] && acc_now[1] && acc_bank[0] == acc_bank[1]) begin
        hp = 1;
      end
      if (hp >= 0) begin
        sb_held[hp][acc_tag[hp]] = 1;
        held_bank_q = acc_bank[hp];
      end
      held_port_q = hp;
    end

    if (stall_port >= 0 && !grace && ld_req_ready == 2'b00 && req_ready_q != 2'b00) begin
      rdy_sched[stall_port].push_back('{cyc + stall_delay, 1'b0});
      rdy_sched[stall_port].push_back('{cyc + stall_delay + stall_length, 1'b1});
    end
    req_ready_q = ld_req_ready;

    // case windows on both ports' req_ready
    if (!grace && cyc >= case_open_from && cyc <= case_open_to && ld_req_ready != 2'b11)
      fail($sformatf("req_ready %b at cycle %0d, where no cause in the interface stops a port", ld_req_ready, cyc));
    if (!grace && cyc >= case_stop_from && cyc <= case_stop_to && ld_req_ready == 2'b00)
      case_stop_seen = 1;
    if (cyc == case_stop_to && !case_stop_seen)
      fail($sformatf("both req_ready never 0 together in cycles %0d to %0d", case_stop_from, case_stop_to));

    if (!grace && ld_req_ready == 2'b00) begin
      both_low_run++;
    end else if (both_low_run > 0) begin
      both_low_hist[both_low_run < 5 ? both_low_run : 5]++;
      both_low_run = 0;
    end

    // descriptors
    if (desc_valid && desc_ready && rst_n) begin
      descs.push_back(desc_of(desc_data));
      m_desc++;
      last_desc_edge = cyc;
    end
    if (!grace && !desc_ready && cyc > rise_edge + 11 && cyc >= last_desc_edge + 6)
      fail("desc_ready is 0 more than 4 cycles after the last descriptor");

    // channels
    for (int b = 0; b < 8; b++) begin
      bit held;
      held = crv_q[b] && !crr_q[b];
      if (!grace && held && (!ch_req_valid[b] || ch_req_data[b] != crd_q[b]))
        fail($sformatf("channel %0d request changed while held", b));
      if (!grace && ch_req_valid[b] && !held)
        presented(b, ch_req_data[b]);
      if (!grace && ch_req_valid[b] && ch_req_ready[b])
        ch_request(b, ch_req_data[b]);
      crv_q[b] = ch_req_valid[b];
      crr_q[b] = ch_req_ready[b];
      crd_q[b] = ch_req_data[b];
      if (ch_fill_valid[b] && ch_fill_ready[b] && rst_n)
        ch_fill(b);
      if (!rst_n)
        fp_valid[b] = 0;
      if (ch_qlevel[b] > r_qlevel[3:0]) begin
        if (ql_high_since[b] < 0)
          ql_high_since[b] = cyc;
      end else begin
        ql_high_since[b] = -1;
      end
    end

    // drive load requests
    for (int p = 0; p < 2; p++) begin
      if (ld_req_valid[p] && ld_req_ready[p] && rst_n && pq[p].size() > 0) begin
        void'(pq[p].pop_front());
        pq_tagged[p] = 0;
      end
      if (pq[p].size() > 0 && pq[p][0].at <= cyc + 1 && !pq_tagged[p]) begin
        int t;
        t = pq[p][0].tag;
        if (t < 0) begin
          for (int i = 0; i < 256; i++)
            if (!tag_used[p][(tag_next[p] + i) % 256]) begin
              t = (tag_next[p] + i) % 256;
              break;
            end
        end else if (tag_used[p][t]) begin
          t = -1;
        end
        if (t >= 0) begin
          tag_used[p][t] = 1;
          tag_next[p] = (t + 1) % 256;
          pq[p][0].data[55:48] = 8'(t);
          pq_tagged[p] = 1;
        end
      end
      if (pq[p].size() > 0 && pq_tagged[p]) begin
        ld_req_valid[p] <= 1'b1;
        ld_req_data[p] <= pq[p][0].data;
      end else begin
        ld_req_valid[p] <= 1'b0;
      end
      while (rdy_sched[p].size() > 0 && rdy_sched[p][0].at <= cyc + 1) begin
        rdy_value[p] = rdy_sched[p][0].value;
        void'(rdy_sched[p].pop_front());
      end
      if (rdy_random[p])
        ready_now = $urandom_range(0, 99) < rdy_pct[p];
      else
        ready_now = rdy_value[p];
      ld_rsp_ready[p] <= ready_now;
    end

    // drive descriptors
    if (desc_valid && desc_ready && rst_n && dq.size() > 0)
      void'(dq.pop_front());
    if (dq.size() > 0) begin
      desc_valid <= 1'b1;
      desc_data <= dq[0];
    end else begin
      desc_valid <= 1'b0;
    end

    // drive channels
    for (int b = 0; b < 8; b++) begin
      int ql;
      if (rst_n && !fp_valid[b])
        ch_next_fill(b);
      ch_fill_valid[b] <= fp_valid[b];
      if (!rst_n || fp_stale[b] || ch_rdy_mode[b] == 2)
        ch_req_ready[b] <= 1'b0;
      else if (ch_rdy_mode[b] == 1)
        ch_req_ready[b] <= $urandom_range(0, 99) < ch_rdy_pct[b];
      else
        ch_req_ready[b] <= 1'b1;
      case (ch_ql_mode[b])
        1: ql = ch_out_n[b] * 15 / 40;
        2: begin
          if (cyc >= ch_ql_hold[b]) begin
            ch_ql_val[b] = $urandom_range(0, 15);
            ch_ql_hold[b] = cyc + $urandom_range(1, 60);
          end
          ql = ch_ql_val[b];
        end
        default: ql = ch_ql_val[b];
      endcase
      ch_qlevel[b] <= 4'(ql);
    end

    if (cyc >= max_cycles) begin
      fail("watchdog: run exceeded its cycle limit");
      $display("BENCH FAIL watchdog");
      $finish(0);
    end
    if (errors > 2000) begin
      $display("BENCH FAIL too many errors");
      $finish(0);
    end
  end

  // pclk side checks
  always @(posedge pclk) begin
    pcyc++;
    if (!presetn && presetn_q)
      pfall = pcyc;
    presetn_q = presetn;
    if (!presetn && pcyc >= pfall + 4 && apb_pready)
      fail("apb_pready is 1 while presetn is low");
  end

  // apb master
  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                          output logic [31:0] rdata, output bit err, output bit done);
    int n;
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1;
    done = 0;
    err = 0;
    rdata = '0;

    // signals change on the falling edge, the unit samples them on the rising edge
    @(negedge pclk);
    while (!presetn)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'($urandom_range(0, 7));
    @(negedge pclk);
    if (presetn) begin
      apb_penable = 1'b1;
      n = 0;
      forever begin
        #1.0;
        if (!presetn)
          break;
        if (apb_pready) begin
          rdata = apb_prdata;
          err = apb_pslverr;
          done = 1;
          @(negedge pclk);
          break;
        end
        @(negedge pclk);
        n++;
        if (n > 300) begin
          fail($sformatf("apb access to 0x%03h never completes", addr));
          break;
        end
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_done = cyc;
    apb_lock = 0;
  endtask

  // 0 invalid, 1 pclk read-only, 2 clk read-write, 3 clk counter
  function automatic int reg_kind(logic [11:0] a);
    case ({a[11:2], 2'b00})
      REG_ID, REG_STATUS: return 1;
      REG_CTRL, REG_DIST_START, REG_DIST_MIN, REG_DIST_MAX, REG_QLEVEL_LIMIT: return 2;
      REG_HITS, REG_MISSES, REG_DEMAND_SENT, REG_PF_SENT, REG_USED, REG_LATE, REG_UNUSED, REG_DROPPED,
      REG_GATHER_DROPPED, REG_STALE_FILLS, REG_DESCRIPTORS, REG_REPLAYS: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] d, logic [3:0] strb, logic [31:0] mask);
    logic [31:0] v;
    for (int i = 0; i < 4; i++)
      v[8*i +: 8] = strb[i] ? d[8*i +: 8] : old[8*i +: 8];
    return v & mask;
  endfunction

  function automatic logic [31:0] dist_value(logic [31:0] v);
    return v == 0 ? 32'd1 : v;
  endfunction

  function automatic void model_write(logic [11:0] a, logic [31:0] d, logic [3:0] strb);
    case ({a[11:2], 2'b00})
      REG_CTRL: r_ctrl = merge(r_ctrl, d, strb, 32'h3);
      REG_DIST_START: r_dist_start = dist_value(merge(r_dist_start, d, strb, 32'hFF));
      REG_DIST_MIN: r_dist_min = dist_value(merge(r_dist_min, d, strb, 32'hFF));
      REG_DIST_MAX: r_dist_max = dist_value(merge(r_dist_max, d, strb, 32'hFF));
      REG_QLEVEL_LIMIT: begin
        r_qlevel = merge(r_qlevel, d, strb, 32'hF);
        last_limit_write = cyc;
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] a, output bit known);
    known = 1;
    case ({a[11:2], 2'b00})
      REG_ID: return ID_VALUE;
      REG_STATUS: return 32'h0;
      REG_CTRL: return r_ctrl;
      REG_DIST_START: return r_dist_start;
      REG_DIST_MIN: return r_dist_min;
      REG_DIST_MAX: return r_dist_max;
      REG_QLEVEL_LIMIT: return r_qlevel;
      default: begin
        known = 0;
        return 0;
      end
    endcase
  endfunction

  // requests to the apb master, served one at a time: mode 0 checks against the map, 1 expects pslverr, 2 only reports
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int mode;
  } apb_req_t;
  apb_req_t apb_q [$];
  longint apb_issued = 0;
  longint apb_completed = 0;
  logic [31:0] apb_res_data [longint];
  bit apb_res_err [longint];
  bit apb_res_done [longint];

  initial begin
    apb_req_t q;
    logic [31:0] r;
    logic [31:0] m;
    bit err;
    bit done;
    bit known;
    int kind;
    forever begin
      while (apb_q.size() == 0)
        @(negedge pclk);
      q = apb_q.pop_front();
      apb_xfer(q.write, q.addr, q.data, q.strb, r, err, done);
      kind = reg_kind(q.addr);
      if (q.mode == 0) begin
        if (!done)
          fail($sformatf("apb %s 0x%03h abandoned", q.write ? "write" : "read", q.addr));
        else if (q.write && err != (kind != 2))
          fail($sformatf("apb write 0x%03h pslverr %0d", q.addr, err));
        else if (!q.write && err != (kind == 0))
          fail($sformatf("apb read 0x%03h pslverr %0d", q.addr, err));
        else if (q.write && !err)
          model_write(q.addr, q.data, q.strb);
        else if (!q.write && !err) begin
          m = model_read(q.addr, known);
          if (known && r != m)
            fail($sformatf("apb read 0x%03h returned 0x%08h, expected 0x%08h", q.addr, r, m));
        end
      end else if (q.mode == 1) begin
        if (!done || !err)
          fail($sformatf("apb %s 0x%03h: expected pslverr", q.write ? "write" : "read", q.addr));
      end
      apb_completed++;
      apb_res_data[apb_completed] = r;
      apb_res_err[apb_completed] = err;
      apb_res_done[apb_completed] = done;
    end
  end

  task automatic apb(input bit write, input logic [11:0] a, input logic [31:0] d, input logic [3:0] strb, input int mode,
                     output logic [31:0] r, output bit err, output bit done);
    longint id;
    apb_q.push_back('{write, a, d, strb, mode});
    apb_issued++;
    id = apb_issued;
    while (apb_completed < id)
      @(negedge pclk);
    r = apb_res_data[id];
    err = apb_res_err[id];
    done = apb_res_done[id];
  endtask

  task automatic wr(input logic [11:0] a, input logic [31:0] d, input logic [3:0] strb = 4'hF);
    logic [31:0] r;
    bit err;
    bit done;
    apb(1, a, d, strb, 0, r, err, done);
  endtask

  task automatic rd(input logic [11:0] a, output logic [31:0] d);
    bit err;
    bit done;
    apb(0, a, 32'h0, 4'h0, 0, d, err, done);
  endtask

  task automatic rd_expect_error(input logic [11:0] a);
    logic [31:0] d;
    bit err;
    bit done;
    apb(0, a, 32'h0, 4'h0, 1, d, err, done);
  endtask

  task automatic wr_expect_error(input logic [11:0] a, input logic [31:0] d);
    logic [31:0] r;
    bit err;
    bit done;
    apb(1, a, d, 4'hF, 1, r, err, done);
  endtask

  // test thread helpers, all timed on the falling edge
  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic load(input int p, input logic [47:0] addr, input bit index = 0, input int stream = 0, input longint at = 0,
                      input int tag = -1);
    logic [63:0] d;
    d = '0;
    d[47:0] = addr;
    d[59:56] = 4'(stream);
    d[60] = index;
    pq[p].push_back('{d, at, tag});
  endtask

  // keeps the port queue short so requests follow the port's pace
  task automatic load_paced(input int p, input logic [47:0] addr, input bit index = 0, input int stream = 0);
    while (pq[p].size() >= 2)
      tick();
    load(p, addr, index, stream);
  endtask

  task automatic send_desc(input logic [47:0] base, input int stride, input int size, input int length,
                           input bit gather = 0, input int stream = 0);
    desc_t d;
    d.base = base;
    d.stride = stride;
    d.size = size;
    d.length = length;
    d.gather = gather;
    d.stream = stream;
    dq.push_back(desc_word(d));
    while (dq.size() > 0)
      tick();
  endtask

  function automatic void set_channels(int lat, int jit = 0, bit rnd = 0, int rdy_mode = 0, int rdy_pct = 100,
                                       int ql_mode = 0, int ql_val = 0);
    for (int b = 0; b < 8; b++) begin
      ch_lat[b] = lat;
      ch_jit[b] = jit;
      ch_rand[b] = rnd;
      ch_rdy_mode[b] = rdy_mode;
      ch_rdy_pct[b] = rdy_pct;
      ch_ql_mode[b] = ql_mode;
      ch_ql_val[b] = ql_val;
      ch_script[b] = 0;
      ch_fill_pct[b] = 100;
    end
  endfunction

  function automatic bit quiet();
    if (pq[0].size() != 0 || pq[1].size() != 0 || busy_count[0] != 0 || busy_count[1] != 0 || dq.size() != 0)
      return 0;
    if (ch_req_valid != 0 || ch_fill_valid != 0)
      return 0;
    for (int b = 0; b < 8; b++)
      if (ch_out_n[b] != 0 || ch_sfill[b].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(input int timeout = 6000);
    longint t0;
    int n;
    t0 = cyc;
    n = 0;
    while (n < 40) begin
      tick();
      if (quiet())
        n++;
      else
        n = 0;
      if (cyc - t0 > timeout) begin
        fail($sformatf("not idle after %0d cycles: port requests %0d/%0d outstanding, queued %0d/%0d", timeout,
                       busy_count[0], busy_count[1], pq[0].size(), pq[1].size()));
        for (int p = 0; p < 2; p++)
          for (int t = 0; t < 256; t++)
            if (sb_busy[p][t])
              $display("  port %0d tag %0d address %s accepted at %0d unanswered", p, t, hex48({sb_sector[p][t], 6'd0}), sb_time[p][t]);
        for (int b = 0; b < 8; b++)
          if (ch_out_n[b] != 0)
            $display("  channel %0d has %0d requests outstanding", b, ch_out_n[b]);
        break;
      end
    end
    for (int b = 0; b < 8; b++) begin
      foreach (exp_dmd[b][i])
        fail($sformatf("channel %0d: no demand request for %s accepted at %0d", b, hex48({exp_dmd[b][i].sector[41:0], 6'd0}), exp_dmd[b][i].at));
      exp_dmd[b].delete();
    end
  endtask

  task automatic wait_answered(input int timeout = 4000);
    longint t0;
    t0 = cyc;
    while (pq[0].size() != 0 || pq[1].size() != 0 || busy_count[0] != 0 || busy_count[1] != 0) begin
      tick();
      if (cyc - t0 > timeout) begin
        fail($sformatf("requests unanswered after %0d cycles: %0d/%0d", timeout, busy_count[0], busy_count[1]));
        break;
      end
    end
  endtask

  task automatic wait_filled(input logic [41:0] s, input int timeout = 2000);
    longint t0;
    t0 = cyc;
    while (!fill_time.exists(longint'(s))) begin
      tick();
      if (cyc - t0 > timeout) begin
        fail($sformatf("sector %s never filled", hex48({s, 6'd0})));
        break;
      end
    end
  endtask

  task automatic wait_requested(input logic [41:0] s, input int timeout = 2000);
    longint t0;
    t0 = cyc;
    while (!req_time.exists(longint'(s))) begin
      tick();
      if (cyc - t0 > timeout) begin
        fail($sformatf("sector %s never requested on its channel", hex48({s, 6'd0})));
        break;
      end
    end
  endtask

  task automatic clk_reset(input int hold = 48);
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    tick(hold);
    rst_n = 1'b1;
    tick(14);
  endtask

  function automatic int count_of(longint s);
    return pf_count.exists(s) ? pf_count[s] : 0;
  endfunction

  function automatic int reqs_of(longint s);
    return req_count.exists(s) ? req_count[s] : 0;
  endfunction

  // reads every counter at rest and holds the exact ones to the model
  task automatic check_counters(input string label);
    logic [31:0] v [12];
    logic [31:0] hits, misses, dsent, psent, used, late, unused, dropped, gdrop, stale, ndesc, replays;
    for (int i = 0; i < 12; i++)
      rd(REG_HITS + 12'(4 * i), v[i]);
    hits = v[0];
    misses = v[1];
    dsent = v[2];
    psent = v[3];
    used = v[4];
    late = v[5];
    unused = v[6];
    dropped = v[7];
    gdrop = v[8];
    stale = v[9];
    ndesc = v[10];
    replays = v[11];
    $display("INFO %s counters: hits %0d misses %0d demand_sent %0d pf_sent %0d used %0d late %0d unused %0d dropped %0d gather_dropped %0d stale %0d descriptors %0d replays %0d",
             label, hits, misses, dsent, psent, used, late, unused, dropped, gdrop, stale, ndesc, replays);
    if (dsent != 32'(m_dmd_sent))
      fail($sformatf("%s: DEMAND_SENT %0d, model %0d", label, dsent, m_dmd_sent));
    if (psent != 32'(m_pf_sent))
      fail($sformatf("%s: PF_SENT %0d, model %0d", label, psent, m_pf_sent));
    if (stale != 32'(m_stale))
      fail($sformatf("%s: STALE_FILLS %0d, model %0d", label, stale, m_stale));
    if (ndesc != 32'(m_desc))
      fail($sformatf("%s: DESCRIPTORS %0d, model %0d", label, ndesc, m_desc));
    if (hits + misses != 32'(m_accepted) + replays)
      fail($sformatf("%s: HITS + MISSES = %0d, accepted %0d + REPLAYS %0d", label, hits + misses, m_accepted, replays));
    if (hits < 32'(m_pred_hits))
      fail($sformatf("%s: HITS %0d below the %0d requests that must hit", label, hits, m_pred_hits));
    if (misses < 32'(m_def_miss))
      fail($sformatf("%s: MISSES %0d below the %0d requests that must miss", label, misses, m_def_miss));
    if (!m_rsp_low && replays != 0)
      fail($sformatf("%s: REPLAYS %0d although rsp_ready stayed 1", label, replays));
    if (dsent > misses + 32'(m_rereq))
      fail($sformatf("%s: DEMAND_SENT %0d above MISSES %0d and %0d sectors requested again", label, dsent, misses, m_rereq));
    if (used + late + unused > psent)
      fail($sformatf("%s: used + late + unused %0d above PF_SENT %0d", label, used + late + unused, psent));
  endtask

  task automatic set_limits(input int start, input int dmin, input int dmax);
    wr(REG_DIST_START, 32'(start));
    wr(REG_DIST_MIN, 32'(dmin));
    wr(REG_DIST_MAX, 32'(dmax));
  endtask

  // one hit in each bank and the prefetch loop of a stream at distance 1
  task automatic probe();
    logic [47:0] base;
    logic [41:0] s;
    longint t0;
    set_channels(8);
    set_limits(1, 1, 1);
    loop_exact = 1;
    base = 48'h0000_0080_0000;
    send_desc(base, 64, 3, 9, 0, 0);
    for (int k = 0; k < 8; k++) begin
      s = base[47:6] + 42'(k);
      wait_filled(s);
      while (!quiet() || cyc < fill_time[longint'(s)] + 18)
        tick();
      if (count_of(longint'(s) + 1) != 0)
        fail("probe: the stream ran beyond distance 1");
      loop_watch = longint'(s) + 1;
      loop_bank = (k + 1) % 8;
      loop_other = 0;
      loop_e = -1;
      loop_arm = longint'(s);
      load(k % 2, {s, 6'd0});
      t0 = cyc;
      while (loop_watch >= 0) begin
        tick();
        if (cyc - t0 > 400) begin
          fail($sformatf("probe: no prefetch of %s after the hit on %s", hex48({s + 42'd1, 6'd0}), hex48({s, 6'd0})));
          loop_watch = -1;
        end
      end
      if (!fill_time.exists(longint'(s)) || cyc - t0 > 400)
        break;
    end
    loop_exact = 0;
    wait_idle();
    check_counters("probe");
    clk_reset();
  endtask

  task automatic finish();
    for (int b = 0; b < 8; b++)
      if (hit_lat_bank[b] >= 0)
        $display("INFO hit_latency_bank %0d %0d", b, hit_lat_bank[b]);
    $display("INFO hits in the latency figure %0d", hit_lat_n);
    $display("INFO worst miss wait after fill %0d, prefetch loops measured %0d", miss_wait_worst, loop_n);
    $display("INFO longest wait for a response with rsp_ready 1: %0d cycles, %s", wait_worst, wait_worst_text);
    $display("INFO sectors requested again for waiting loads %0d, %0d of them with no response register full since the fill", rereq_total, rereq_unfull);
    $display("INFO closest miss responses on one port %s cycles apart; both req_ready low for 1, 2, 3, 4, 5+ cycles: %0d %0d %0d %0d %0d times",
             miss_gap_best < 1000 ? $sformatf("%0d", miss_gap_best) : "no two", both_low_hist[1], both_low_hist[2], both_low_hist[3], both_low_hist[4], both_low_hist[5]);
    $display("INFO port accepts %0d/%0d responses %0d/%0d cycles %0d", accept_count[0], accept_count[1],
             response_count[0], response_count[1], cyc);
    if (hit_lat_worst < 0)
      fail("no hit latency measured");
    if (loop_worst < 0)
      fail("no prefetch loop measured");
    $display("FIGURE hit_latency %0d", hit_lat_worst);
    $display("FIGURE prefetch_loop %0d", loop_worst);
    if (steady_start >= 0)
      $display("FIGURE hits_per_cycle %0.2f", real'(steady_hits) / real'(steady_end - steady_start));
    if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish(0);
  endtask

  // address of sector k of a region: tag part, slot offset, bank; sector k of a region lies in slot k ^ slot_offset
  function automatic logic [47:0] region(int tag, int slot_offset, int bank, int k);
    logic [6:0] upper;
    upper = {slot_offset[5:0], slot_offset[6]};
    return (48'(tag) << 24) | (48'(upper) << 16) | (48'(k) << 9) | (48'(bank) << 6);
  endfunction

  function automatic logic [47:0] index_addr(int pattern, int q);
    return 48'h0000_3000_0000 | (48'(pattern) << 20) | (48'(q) << 6);
  endfunction

  function automatic int count_range(logic [47:0] base, int step, int n);
    int c;
    c = 0;
    for (int i = 0; i < n; i++)
      c += count_of(longint'((base + 48'(i * step)) >> 6));
    return c;
  endfunction

  task automatic hit_after_fill(input int p, input logic [47:0] a);
    logic [41:0] s;
    s = a[47:6];
    wait_filled(s);
    while (cyc < fill_time[longint'(s)] + 18)
      tick();
    load(p, a);
  endtask

  // sustained unit-stride streams on both ports; also the power workload
  task automatic t_workload();
    logic [47:0] a;
    logic [47:0] b;
    int sectors;
    int window;
    sectors = 2400;
    window = 1800;
    if ($value$plusargs("sectors=%d", sectors))
      window = sectors - 600;
    set_channels(100);
    set_limits(144, 2, 160);
    a = 48'h0000_0010_0000;
    b = a + 48'h1_0000;
    if ($value$plusargs("apart=%h", b))
      b = a + b;
    send_desc(a, 8, 3, sectors * 8, 0, 0);
    send_desc(b, 8, 3, sectors * 8, 0, 1);
    tick(260);
    fork
      for (int i = 0; i < sectors; i++)
        load_paced(0, a + 48'(i * 64));
      begin
        tick(4);
        for (int i = 0; i < sectors; i++)
          load_paced(1, b + 48'(i * 64));
      end
      begin
        tick(300);
        steady_end = cyc + window;
        steady_start = cyc;
        tick(window);
      end
    join
    wait_idle();
    $display("INFO workload: %0d hit responses in %0d steady cycles, prefetches in flight at most %0d %0d %0d %0d %0d %0d %0d %0d",
             steady_hits, steady_end - steady_start, ch_pf_worst[0], ch_pf_worst[1], ch_pf_worst[2], ch_pf_worst[3],
             ch_pf_worst[4], ch_pf_worst[5], ch_pf_worst[6], ch_pf_worst[7]);
    check_counters("workload");
  endtask

  // O1 and second review case 5: misses return from a bank that the other port hits every cycle; O2: both ports on one bank with fills pending
  task automatic t_collide();
    logic [47:0] r3 [32];
    logic [47:0] rx [28];
    logic [47:0] r0 [32];
    int n;
    set_channels(20);
    for (int k = 0; k < 32; k++)
      r3[k] = region(1, 0, 3, k);
    n = 0;
    for (int b = 0; b < 8; b++)
      if (b != 3)
        for (int k = 0; k < 4; k++) begin
          rx[n] = region(2, 16, b, k);
          n++;
        end
    for (int k = 0; k < 32; k++)
      load_paced(1, r3[k]);
    for (int k = 0; k < 28; k++)
      load_paced(0, rx[k]);
    wait_answered();
    tick(24);
    check_counters("collide prefill");
    miss_wait_worst = 0;
    miss_wait_bound = 64;
    fork
      for (int i = 0; i < 400; i++)
        load_paced(1, r3[i % 32]);
      for (int i = 0; i < 400; i++)
        if (i % 40 == 20)
          load_paced(0, region(3, 48, 3, i / 40));
        else
          load_paced(0, rx[i % 28]);
    join
    wait_answered();
    miss_wait_bound = 0;
    $display("INFO collide O1: worst miss wait after fill %0d", miss_wait_worst);
    miss_wait_worst = 0;
    check_counters("collide O1");

    for (int k = 0; k < 32; k++)
      r0[k] = region(4, 64, 0, k);
    for (int k = 0; k < 32; k++)
      load_paced(k % 2, r0[k]);
    wait_answered();
    tick(24);
    check_counters("collide O2 prefill");
    send_desc(region(5, 96, 0, 0), 512, 3, 32, 0, 2);
    fork
      for (int i = 0; i < 300; i++)
        if (i % 12 == 5)
          load_paced(0, region(6, 32, 0, i / 12));
        else
          load_paced(0, r0[i % 32]);
      for (int i = 0; i < 300; i++)
        if (i % 12 == 11)
          load_paced(1, region(7, 32, 0, i / 12));
        else
          load_paced(1, r0[(i + 16) % 32]);
    join
    wait_idle();
    $display("INFO collide O2: worst miss wait after fill %0d", miss_wait_worst);
    check_counters("collide");
  endtask

  // O3: a demand or a prefetch lookup at every cycle around the fill of its sector; second review case 2: 40 loads on one in-flight sector
  task automatic t_miss();
    logic [47:0] a;
    logic [41:0] s;
    longint r;
    int i;
    set_channels(8);
    ch_lat[5] = 40;
    i = 0;
    for (int k = -6; k <= 6; k++) begin
      a = region(8, 0, 5, i);
      s = a[47:6];
      i++;
      load(0, a);
      wait_requested(s);
      r = req_time[longint'(s)];
      load(1, a, 0, 0, r + 40 + k);
      if (k == 0)
        load(0, a, 0, 0, r + 41);
      wait_answered();
      tick(4);
      if (reqs_of(longint'(s)) != 1)
        fail($sformatf("O3 offset %0d: %0d channel requests for one sector", k, reqs_of(longint'(s))));
    end
    wait_idle();

    i = 0;
    for (int k = -16; k <= 2; k++) begin
      a = region(9, 0, 5, i);
      s = a[47:6];
      i++;
      load(0, a);
      wait_requested(s);
      r = req_time[longint'(s)];
      while (cyc + 1 < r + 40 + k)
        tick();
      send_desc(a, 64, 3, 1, 0, 1);
      wait_idle();
      if (reqs_of(longint'(s)) != 1)
        fail($sformatf("O3 prefetch offset %0d: %0d channel requests for one sector", k, reqs_of(longint'(s))));
    end

    ch_lat[2] = 100;
    a = region(10, 0, 2, 0);
    for (int t = 0; t < 40; t++)
      load(0, a);
    wait_answered(1500);
    a = region(10, 0, 2, 1);
    for (int t = 0; t < 24; t++) begin
      load(0, a);
      load(1, a);
    end
    wait_answered(1500);
    if (reqs_of(longint'(region(10, 0, 2, 0) >> 6)) != 1 || reqs_of(longint'(region(10, 0, 2, 1) >> 6)) != 1)
      fail("merged loads sent more than one channel request");
    wait_idle();
    check_counters("miss");
  endtask

  // L1: miss storm on one bank behind a slow channel; second review case 4: prefetches at their in-flight limit beside demand hits
  task automatic t_storm();
    logic [47:0] h [64];
    longint low0;
    set_channels(8);
    ch_lat[0] = 100;
    low0 = req_low_cycles[0] + req_low_cycles[1];
    for (int i = 0; i < 24; i++) begin
      load(0, region(11, 0, 0, 2 * i));
      load(1, region(11, 0, 0, 2 * i + 1));
    end
    wait_answered(3000);
    for (int i = 0; i < 64; i++)
      load(0, region(12, 0, 0, i));
    wait_answered(3000);
    $display("INFO storm L1: req_ready low for %0d port cycles, channel 0 in flight at most %0d",
             req_low_cycles[0] + req_low_cycles[1] - low0, ch_pf_worst[0]);
    if (req_low_cycles[0] + req_low_cycles[1] == low0)
      fail("miss storm of 48 and 64 misses on one bank never lowered req_ready");
    wait_idle();

    // banks 1 and 7 hold most of their in-flight entries as miss responses for port 0, many of them refused
    for (int k = 0; k < 2; k++) begin
      int b;
      b = k == 0 ? 1 : 7;
      ch_lat[b] = 30;
      ch_jit[b] = 40;
      ch_rand[b] = 1;
      rdy_random[0] = 1;
      rdy_pct[0] = 35;
      for (int i = 0; i < 44; i++)
        load(0, region(85 + k, 0, b, i));
      wait_answered(3000);
      rdy_random[0] = 0;
      rdy_value[0] = 1;
    end
    set_channels(8);
    ch_lat[0] = 100;
    wait_idle();

    set_channels(100);
    for (int k = 0; k < 64; k++)
      h[k] = region(13, 64, k % 8, k / 8);
    for (int k = 0; k < 64; k++)
      load_paced(k % 2, h[k]);
    wait_answered();
    tick(20);
    set_limits(255, 2, 255);
    send_desc(region(14, 0, 0, 0), 64, 3, 2000, 0, 0);
    send_desc(region(15, 0, 4, 0), 64, 3, 2000, 0, 1);
    tick(160);
    for (int p = 0; p < 2; p++) begin
      req_low_cycles[p] = 0;
      req_low_worst[p] = 0;
    end
    fork
      for (int i = 0; i < 300; i++)
        load_paced(0, h[i % 64]);
      for (int i = 0; i < 300; i++)
        load_paced(1, h[(i + 4) % 64]);
    join
    wait_answered();
    $display("INFO storm case 4: req_ready low %0d/%0d cycles, longest %0d/%0d, prefetches in flight at most %0d %0d %0d %0d %0d %0d %0d %0d",
             req_low_cycles[0], req_low_cycles[1], req_low_worst[0], req_low_worst[1], ch_pf_worst[0], ch_pf_worst[1],
             ch_pf_worst[2], ch_pf_worst[3], ch_pf_worst[4], ch_pf_worst[5], ch_pf_worst[6], ch_pf_worst[7]);
    if (req_low_worst[0] > 3 || req_low_worst[1] > 3 || req_low_cycles[0] + req_low_cycles[1] > 60)
      fail("demand stalled beside prefetches at their in-flight limit");
    send_desc(48'h0, 0, 0, 0, 0, 0);
    send_desc(48'h0, 0, 0, 0, 0, 1);
    wait_idle();

    // misses in every bank at once from both ports, merged loads, random fill order and response back-pressure
    set_channels(100, 80, 1);
    rdy_random[0] = 1;
    rdy_random[1] = 1;
    rdy_pct[0] = 55;
    rdy_pct[1] = 55;
    fork
      for (int i = 0; i < 256; i++)
        load_paced(0, region(84, 0, i % 8, i / 8));
      for (int i = 0; i < 256; i++)
        load_paced(1, region(84, 0, (i + 3) % 8, ((i + 40) % 256) / 8));
    join
    wait_answered(8000);
    rdy_random[0] = 0;
    rdy_random[1] = 0;
    rdy_value[0] = 1;
    rdy_value[1] = 1;
    wait_idle();
    check_counters("storm");
  endtask

  // O4 and L2: demands outrun the stream's prefetches; the stream must still cover its length
  task automatic t_outrun();
    logic [47:0] base;
    logic [31:0] used, late, unused, dropped;
    int n;
    n = 160;
    set_channels(60);
    set_limits(4, 2, 8);
    base = region(15, 0, 0, 0);
    send_desc(base, 64, 3, n, 0, 3);
    fork
      for (int j = 0; j < n - 24; j += 2)
        load_paced(0, base + 48'(j * 64));
      for (int j = 1; j < n - 24; j += 2)
        load_paced(1, base + 48'(j * 64));
    join
    wait_answered();
    for (int j = n - 24; j < n; j++) begin
      hit_after_fill(j % 2, base + 48'(j * 64));
      wait_answered();
    end
    wait_idle();
    for (int j = 0; j < n; j++)
      if (reqs_of(longint'((base + 48'(j * 64)) >> 6)) != 1)
        fail($sformatf("outrun: sector %0d of the stream requested %0d times", j, reqs_of(longint'((base + 48'(j * 64)) >> 6))));
    rd(REG_USED, used);
    rd(REG_LATE, late);
    rd(REG_UNUSED, unused);
    rd(REG_DROPPED, dropped);
    $display("INFO outrun: used %0d late %0d unused %0d dropped %0d for %0d prefetches", used, late, unused, dropped, n);
    if (used + late + unused + dropped != 32'(n))
      fail($sformatf("outrun: %0d reports for %0d prefetches", used + late + unused + dropped, n));
    if (late + dropped == 0)
      fail("outrun: no late or dropped report although demand outran the stream");
    check_counters("outrun");
    clk_reset();
    t_walks();
    t_loop_pairs();
  endtask

  // two prefetch loops in one update, each into an idle bank, take 6 cycles each. stream 6 is ahead of the
  // other stream in the round robin, because the other's first prefetch was the last one picked alone
  task automatic t_loop_pairs();
    logic [47:0] hit [2];
    logic [41:0] x;
    longint e;
    int loop;
    set_channels(8);
    set_limits(1, 1, 1);
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 6)
        continue;
      hit[0] = region(120 + s, 0, 0, 0);
      hit[1] = region(120 + s, 0, 4, 0);
      send_desc(hit[0], 64, 3, 2, 0, 6);
      send_desc(hit[1], 64, 3, 2, 0, s);
      wait_filled(hit[1][47:6]);
      while (!quiet() || cyc < fill_time[longint'(hit[1][47:6])] + 18)
        tick();
      e = cyc + 2;
      load(0, hit[0], 0, 0, e);
      load(1, hit[1], 0, 0, e);
      wait_requested(hit[0][47:6] + 42'd1, 40);
      wait_requested(hit[1][47:6] + 42'd1, 40);
      for (int i = 0; i < 2; i++) begin
        x = hit[i][47:6];
        loop = req_time.exists(longint'(x) + 1) ? int'(req_time[longint'(x) + 1] - accept_time[longint'(x)] - 5) : -1;
        loop_n++;
        if (loop > loop_worst)
          loop_worst = loop;
        if (accept_time[longint'(x)] != e || loop != 6)
          fail($sformatf("loop pair of streams 6 and %0d: stream %0d hit at %0d (planned %0d), prefetch loop %0d on an idle bank, the design gives 6",
                         s, i == 0 ? 6 : s, accept_time[longint'(x)], e, loop));
      end
    end
    wait_idle();
  endtask


  // sector walk of a strided descriptor, in issue order
  longint walk [8][$];

  function automatic void make_walk(int w, desc_t d);
    longint base;
    longint first;
    longint last;
    walk[w].delete();
    base = longint'(d.base);
    if (d.stride >= 64 || d.stride <= -64) begin
      for (int i = 0; i < d.length; i++)
        walk[w].push_back((base + longint'(i) * longint'(d.stride)) >>> 6);
    end else begin
      first = base >>> 6;
      last = (base + longint'(d.length - 1) * longint'(d.stride)) >>> 6;
      if (first <= last) begin
        for (longint k = first; k <= last; k++)
          walk[w].push_back(k);
      end else begin
        for (longint k = first; k >= last; k--)
          walk[w].push_back(k);
      end
    end
  endfunction

  function automatic int walk_issued(int w);
    int n;
    n = 0;
    foreach (walk[w][i])
      if (count_of(walk[w][i]) != 0)
        n++;
    return n;
  endfunction

  // eight strided streams at once: each prefetches exactly its walk, each sector once, at most distance ahead
  task automatic t_walks();
    desc_t w [8];
    int distance;
    int total;
    int bad;
    bit slot_used [8][128];
    logic [31:0] v [12];
    int uneven [6];
    distance = 20;
    set_channels(100);
    set_limits(distance, 1, 255);
    w[0] = '{region(60, 0, 0, 0), 64, 3, 32, 0, 0};
    w[1] = '{region(61, 0, 0, 4), 8, 3, 256, 0, 1};
    w[2] = '{region(62, 0, 0, 8), 576, 3, 24, 0, 2};
    w[3] = '{region(63, 0, 7, 38), -64, 3, 32, 0, 3};
    w[4] = '{region(64, 0, 3, 40), 512, 3, 24, 0, 4};
    w[5] = '{region(65, 0, 0, 64), 4, 2, 384, 0, 5};
    w[6] = '{region(66, 0, 6, 90), -512, 3, 24, 0, 6};
    w[7] = '{region(67, 0, 0, 91), 192, 3, 24, 0, 7};
    total = 0;
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 128; k++)
        slot_used[b][k] = 0;
    for (int i = 0; i < 8; i++) begin
      make_walk(i, w[i]);
      foreach (walk[i][j]) begin
        int b;
        int k;
        b = int'(walk[i][j] & 7);
        k = slot_of(42'(walk[i][j]));
        if (slot_used[b][k])
          fail($sformatf("walks: sector %s shares its slot with another walk (bench)", hex48({42'(walk[i][j]), 6'd0})));
        slot_used[b][k] = 1;
        total++;
      end
    end

    // every channel above its limit while the streams start, so every prefetch queue fills up
    for (int b = 0; b < 8; b++)
      ch_ql_val[b] = 15;
    tick(20);
    for (int i = 0; i < 8; i++)
      dq.push_back(desc_word(w[i]));
    tick(160);
    if (m_pf_sent != 0)
      fail($sformatf("walks: %0d prefetches sent while every qlevel was above its limit", m_pf_sent));
    for (int b = 0; b < 8; b++)
      ch_ql_val[b] = 0;
    wait_idle(3000);
    for (int i = 0; i < 8; i++) begin
      bad = -1;
      foreach (walk[i][j])
        if (count_of(walk[i][j]) != (j < distance ? 1 : 0) && bad < 0)
          bad = j;
      if (bad >= 0)
        fail($sformatf("walks: stream %0d stride %0d at distance %0d: sector %0d of its walk prefetched %0d times, %0d of the walk prefetched",
                       i, w[i].stride, distance, bad, count_of(walk[i][bad]), walk_issued(i)));
    end
    if (m_pf_sent != 8 * distance)
      fail($sformatf("walks: %0d prefetches before any demand, expected %0d", m_pf_sent, 8 * distance));

    // hits in walk order, one stream after the other; each used report releases exactly one prefetch
    set_channels(20);
    for (int r = 0; r < 32; r++)
      for (int i = 0; i < 8; i++)
        if (r < walk[i].size()) begin
          if (walk_issued(i) > distance + r)
            fail($sformatf("walks: stream %0d has %0d prefetches issued after %0d used reports at distance %0d", i, walk_issued(i), r, distance));
          wait_filled(42'(walk[i][r]), 600);
          if (!fill_time.exists(walk[i][r]))
            break;
          while (cyc < fill_time[walk[i][r]] + 18)
            tick();
          load((r + i) % 2, {42'(walk[i][r]), 6'd0});
        end
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      bad = -1;
      foreach (walk[i][j])
        if ((count_of(walk[i][j]) != 1 || reqs_of(walk[i][j]) != 1) && bad < 0)
          bad = j;
      if (bad >= 0)
        fail($sformatf("walks: stream %0d sector %0d of its walk requested %0d times, %0d as a prefetch", i, bad,
                       reqs_of(walk[i][bad]), count_of(walk[i][bad])));
    end
    if (m_pf_sent != total)
      fail($sformatf("walks: %0d prefetches for walks of %0d sectors", m_pf_sent, total));
    for (int i = 0; i < 12; i++)
      rd(REG_HITS + 12'(4 * i), v[i]);
    if (v[4] != 32'(total) || v[5] != 0 || v[6] != 0 || v[7] != 0)
      fail($sformatf("walks: used %0d late %0d unused %0d dropped %0d, expected %0d used only", v[4], v[5], v[6], v[7], total));
    if (v[1] != 0 || v[2] != 0)
      fail($sformatf("walks: %0d misses and %0d demand requests for sectors that were all prefetched", v[1], v[2]));
    check_counters("walks");

    // used reports of two streams in one update whose next prefetches go to one bank (bank 5): none is lost
    set_channels(20);
    distance = 13;
    set_limits(distance, 1, 255);
    w[0] = '{region(68, 0, 0, 0), 64, 3, 80, 0, 6};
    w[1] = '{region(69, 0, 5, 16), 512, 3, 40, 0, 2};
    make_walk(0, w[0]);
    make_walk(1, w[1]);
    dq.push_back(desc_word(w[0]));
    dq.push_back(desc_word(w[1]));
    wait_idle();
    for (int h = 0; h < 64; h++) begin
      logic [41:0] x;
      x = 42'(walk[0][h]);
      wait_filled(x, 600);
      if (!fill_time.exists(longint'(x)))
        break;
      while (cyc < fill_time[longint'(x)] + 18)
        tick();
      if (h % 8 == 0) begin
        // the hit on sector h (bank 0) releases sector h + 13 of stream 6, in bank 5 like every sector of stream 2;
        // stream 2 first issues once alone, so that either stream can come first in the round robin
        longint e;
        logic [41:0] y;
        y = 42'(walk[1][h / 4]);
        hit_after_fill(0, {y, 6'd0});
        wait_answered();
        tick(30);
        y = 42'(walk[1][h / 4 + 1]);
        wait_filled(y, 600);
        while (!quiet() || cyc < fill_time[longint'(y)] + 18)
          tick();
        e = cyc + 2;
        load(0, {y, 6'd0}, 0, 0, e);
        load(1, {x, 6'd0}, 0, 0, e);
        tick(30);
      end else begin
        load(h % 2, {x, 6'd0});
      end
    end
    wait_idle();
    for (int i = 0; i < 2; i++) begin
      int n;
      n = distance + (i == 0 ? 64 : 16);
      bad = -1;
      foreach (walk[i][j])
        if (count_of(walk[i][j]) != (j < n ? 1 : 0) && bad < 0)
          bad = j;
      if (bad >= 0)
        fail($sformatf("walks: stream %0d of a same-bank pair: sector %0d of its walk prefetched %0d times, %0d of the walk prefetched, expected %0d",
                       w[i].stream, bad, count_of(walk[i][bad]), walk_issued(i), n));
    end
    send_desc(48'h0, 0, 0, 0, 0, 6);
    send_desc(48'h0, 0, 0, 0, 0, 2);
    wait_idle();
    check_counters("walks pair");

    // prefetch queues backed up behind demand hits on their bank (banks 1 and 6), and entries waiting for channel 5
    set_channels(30);
    distance = 16;
    set_limits(distance, 1, 255);
    for (int k = 0; k < 8; k++) begin
      load(0, region(70, 0, 1, 100 + k));
      load(1, region(70, 0, 6, 100 + k));
    end
    wait_answered();
    tick(30);
    w[0] = '{region(71, 0, 1, 0), 512, 3, 40, 0, 0};
    w[1] = '{region(72, 0, 1, 40), 512, 3, 40, 0, 1};
    w[2] = '{region(73, 0, 6, 39), -512, 3, 40, 0, 2};
    w[3] = '{region(74, 0, 6, 79), -512, 3, 40, 0, 3};
    w[4] = '{region(75, 0, 5, 0), 512, 3, 40, 0, 4};
    w[5] = '{region(76, 0, 5, 40), 512, 3, 40, 0, 5};
    for (int i = 0; i < 6; i++)
      make_walk(i, w[i]);
    ch_rdy_mode[5] = 2;
    fork
      for (int i = 0; i < 240; i++)
        load_paced(0, region(70, 0, 1, 100 + i % 8));
      for (int i = 0; i < 240; i++)
        load_paced(1, region(70, 0, 6, 100 + i % 8));
      begin
        tick(20);
        for (int i = 0; i < 6; i++)
          dq.push_back(desc_word(w[i]));
      end
    join
    ch_rdy_mode[5] = 1;
    ch_rdy_pct[5] = 50;
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      bad = -1;
      foreach (walk[i][j])
        if (count_of(walk[i][j]) != (j < distance ? 1 : 0) && bad < 0)
          bad = j;
      if (bad >= 0)
        fail($sformatf("walks: stream %0d queued behind demand: sector %0d of its walk prefetched %0d times, %0d prefetched at distance %0d",
                       i, bad, count_of(walk[i][bad]), walk_issued(i), distance));
    end
    for (int r = 0; r < 16; r++)
      for (int i = 0; i < 6; i++)
        hit_after_fill((r + i) % 2, {42'(walk[i][r]), 6'd0});
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      bad = -1;
      foreach (walk[i][j])
        if (count_of(walk[i][j]) != (j < distance + 16 ? 1 : 0) && bad < 0)
          bad = j;
      if (bad >= 0)
        fail($sformatf("walks: stream %0d queued behind demand, after 16 used reports: sector %0d of its walk prefetched %0d times, %0d prefetched",
                       i, bad, count_of(walk[i][bad]), walk_issued(i)));
    end
    ch_rdy_mode[5] = 0;
    for (int i = 0; i < 6; i++)
      send_desc(48'h0, 0, 0, 0, 0, i);
    wait_idle();
    check_counters("walks queues");

    // three streams queued in each of banks 6 and 1 behind demand hits, then used unevenly:
    // a report credited to the wrong stream shows as a missing or an extra prefetch
    clk_reset();
    set_channels(30);
    distance = 16;
    set_limits(distance, 1, 255);
    for (int k = 0; k < 8; k++) begin
      load(0, region(81, 0, 1, 120 + k));
      load(1, region(80, 0, 6, 120 + k));
    end
    wait_answered();
    tick(30);
    w[0] = '{region(80, 0, 6, 0), 512, 3, 40, 0, 7};
    w[1] = '{region(80, 0, 6, 40), 512, 3, 40, 0, 2};
    w[2] = '{region(80, 0, 6, 80), 512, 3, 40, 0, 5};
    w[3] = '{region(81, 0, 1, 0), 512, 3, 40, 0, 0};
    w[4] = '{region(81, 0, 1, 40), 512, 3, 40, 0, 3};
    w[5] = '{region(81, 0, 1, 80), 512, 3, 40, 0, 6};
    uneven = '{16, 8, 0, 0, 8, 16};
    for (int i = 0; i < 6; i++)
      make_walk(i, w[i]);
    fork
      for (int i = 0; i < 240; i++)
        load_paced(0, region(81, 0, 1, 120 + i % 8));
      for (int i = 0; i < 240; i++)
        load_paced(1, region(80, 0, 6, 120 + i % 8));
      begin
        tick(20);
        for (int i = 0; i < 6; i++)
          dq.push_back(desc_word(w[i]));
      end
    join
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      bad = -1;
      foreach (walk[i][j])
        if (count_of(walk[i][j]) != (j < distance ? 1 : 0) && bad < 0)
          bad = j;
      if (bad >= 0)
        fail($sformatf("walks: stream %0d, one of three queued in a bank: sector %0d of its walk prefetched %0d times, %0d prefetched at distance %0d",
                       w[i].stream, bad, count_of(walk[i][bad]), walk_issued(i), distance));
    end
    for (int r = 0; r < 16; r++)
      for (int i = 0; i < 6; i++)
        if (r < uneven[i])
          hit_after_fill((r + i) % 2, {42'(walk[i][r]), 6'd0});
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      int n;
      n = distance + uneven[i];
      bad = -1;
      foreach (walk[i][j])
        if (count_of(walk[i][j]) != (j < n ? 1 : 0) && bad < 0)
          bad = j;
      if (bad >= 0)
        fail($sformatf("walks: stream %0d, one of three queued in a bank, after %0d used reports: sector %0d of its walk prefetched %0d times, %0d prefetched",
                       w[i].stream, n - distance, bad, count_of(walk[i][bad]), walk_issued(i)));
    end
    rd(REG_USED, v[0]);
    rd(REG_LATE, v[1]);
    if (v[0] != 32'd48 || v[1] != 0)
      fail($sformatf("walks: used %0d late %0d after 48 hits on queued prefetches", v[0], v[1]));
    for (int i = 0; i < 6; i++)
      send_desc(48'h0, 0, 0, 0, 0, w[i].stream);
    wait_idle();
    check_counters("walks three queued");
  endtask

  // second review case 1: ready falls while a granted miss response is on its way; L4: random back-pressure
  task automatic t_backpressure();
    logic [47:0] hx [28];
    logic [47:0] m;
    logic [41:0] s;
    longint r;
    int n;
    set_channels(8);
    ch_lat[6] = 40;
    n = 0;
    for (int b = 0; b < 8; b++)
      if (b != 6)
        for (int k = 0; k < 4; k++) begin
          hx[n] = region(16, 0, b, k);
          n++;
        end
    for (int k = 0; k < 28; k++)
      load_paced(0, hx[k]);
    wait_answered();
    tick(20);
    for (int k = 0; k < 12; k++) begin
      m = region(17, 0, 6, k);
      s = m[47:6];
      load(0, m);
      wait_requested(s);
      r = req_time[longint'(s)];
      rdy_sched[0].push_back('{r + 40 + k, 1'b0});
      rdy_sched[0].push_back('{r + 40 + k + 10, 1'b1});
      while (cyc < r + 40 + k + 24)
        load_paced(0, hx[cyc % 28]);
      wait_answered();
      tick(10);
    end
    wait_idle();

    set_channels(10, 50, 1, 1, 90);
    set_limits(24, 2, 64);
    rdy_random[0] = 1;
    rdy_random[1] = 1;
    rdy_pct[0] = 60;
    rdy_pct[1] = 60;
    send_desc(region(18, 0, 0, 0), 8, 3, 400 * 8, 0, 0);
    send_desc(region(19, 0, 0, 0), 128, 3, 300, 0, 1);
    fork
      for (int i = 0, j = 0; i < 600; i++)
        if ($urandom_range(0, 9) < 7) begin
          load_paced(0, region(18, 0, 0, 0) + 48'(j * 64));
          j++;
        end else begin
          load_paced(0, region(20, 0, $urandom_range(0, 7), $urandom_range(0, 7)));
        end
      for (int i = 0, j = 0; i < 600; i++)
        if ($urandom_range(0, 9) < 7) begin
          load_paced(1, region(19, 0, 0, 0) + 48'(j * 128));
          j++;
        end else begin
          load_paced(1, region(20, 0, $urandom_range(0, 7), $urandom_range(0, 7)));
        end
      begin
        tick(300);
        for (int i = 0; i < 8; i++) begin
          rdy_random[0] = 0;
          rdy_value[0] = 0;
          rdy_value[1] = 0;
          rdy_random[1] = 0;
          tick(30 + i * 4);
          rdy_random[0] = 1;
          rdy_random[1] = 1;
          tick(25);
        end
      end
    join
    wait_answered(6000);
    rdy_random[0] = 0;
    rdy_random[1] = 0;
    rdy_value[0] = 1;
    rdy_value[1] = 1;
    wait_idle();
    check_counters("backpressure");
    begin
      logic [31:0] replays;
      rd(REG_REPLAYS, replays);
      if (replays == 0)
        fail("no request replayed under rsp_ready back-pressure");
    end
  endtask

  // background traffic for the reset run
  bit gen_run = 0;
  task automatic gen_traffic(input int p);
    int j;
    j = 0;
    while (gen_run) begin
      case ($urandom_range(0, 3))
        0, 1: load_paced(p, region(21 + p, 0, 0, 0) + 48'((j++ % 512) * 64));
        2: load_paced(p, region(23, 0, $urandom_range(0, 7), $urandom_range(0, 15)));
        default: tick($urandom_range(1, 3));
      endcase
    end
  endtask

  longint reset_apb_fall = -1;
  longint reset_apb_done = -1;

  // L5: rst_n alone in mid-traffic, stale fills, first-cycle accesses; presetn alone in mid-traffic
  task automatic t_reset();
    logic [31:0] d;
    bit err;
    bit done;
    longint t0;
    longint p0;
    set_channels(30, 40, 1);
    set_limits(24, 2, 64);
    send_desc(region(21, 0, 0, 0), 8, 3, 512 * 8, 0, 0);
    send_desc(region(22, 0, 0, 0), 8, 3, 512 * 8, 0, 1);
    gen_run = 1;
    fork
      gen_traffic(0);
      gen_traffic(1);
    join_none
    tick(300);

    // a clk-domain access still crossing when rst_n falls completes all the same
    reset_apb_done = -1;
    fork
      begin
        logic [31:0] d2;
        bit err2;
        bit done2;
        apb(0, REG_MISSES, 0, 0, 2, d2, err2, done2);
        if (!done2)
          fail("clk-domain read crossing when rst_n fell never completed");
        reset_apb_done = pcyc;
      end
    join_none
    while (!(apb_psel && apb_penable))
      tick();
    tick(3);
    @(negedge clk);
    #0.3 rst_n = 1'b0;
    reset_apb_fall = pcyc;
    $display("INFO rst_n asserted at cycle %0d with %0d/%0d loads outstanding", cyc, busy_count[0], busy_count[1]);
    tick(40);
    dq.push_back(desc_word('{region(21, 0, 0, 0), 8, 3, 512 * 8, 0, 0}));
    apb(0, REG_STATUS, 0, 0, 2, d, err, done);
    if (!done || err || d != 32'h1)
      fail($sformatf("STATUS during clk reset read 0x%08h pslverr %0d", d, err));
    apb(0, REG_DIST_START, 0, 0, 2, d, err, done);
    if (!done || !err)
      fail("clk-domain read during clk reset completed without pslverr");
    apb(1, REG_CTRL, 0, 4'hF, 2, d, err, done);
    if (!done || !err)
      fail("clk-domain write during clk reset completed without pslverr");
    apb(0, REG_HITS, 0, 0, 2, d, err, done);
    if (!done || !err)
      fail("counter read during clk reset completed without pslverr");
    if (reset_apb_done < 0 || reset_apb_done - reset_apb_fall > 40)
      fail($sformatf("clk-domain read crossing when rst_n fell done %0d pclk cycles after the fall", reset_apb_done - reset_apb_fall));
    for (int i = 0; i < 12; i++) begin
      apb(0, REG_HITS + 12'(4 * i), 0, 0, 2, d, err, done);
      if (!done || !err)
        fail($sformatf("counter 0x%03h read during clk reset completed without pslverr", REG_HITS + 12'(4 * i)));
    end
    for (int i = 0; i < 5; i++) begin
      logic [11:0] a;
      a = i == 0 ? REG_CTRL : REG_DIST_START + 12'(4 * (i - 1));
      apb(1, a, 32'h55, 4'hF, 2, d, err, done);
      if (!done || !err)
        fail($sformatf("write of 0x%03h during clk reset completed without pslverr", a));
      apb(0, a, 0, 0, 2, d, err, done);
      if (!done || !err)
        fail($sformatf("read of 0x%03h during clk reset completed without pslverr", a));
    end
    apb(0, REG_STATUS, 0, 0, 2, d, err, done);
    if (!done || err || d != 32'h1)
      fail($sformatf("STATUS late in the clk reset read 0x%08h pslverr %0d", d, err));
    tick(4);
    while (pq[0].size() == 0 || pq[1].size() == 0)
      tick();
    rst_n = 1'b1;
    t0 = cyc;
    ch_sfill[2].push_back('{5, cyc + 6, -1});
    ch_sfill[4].push_back('{200, cyc + 6, -1});
    tick(30);
    for (int i = 0; i < 3; i++) begin
      $display("INFO %s first ready at %0d, first transfer at %0d after the reset released at %0d",
               i < 2 ? $sformatf("load port %0d", i) : "descriptor port", first_ready[i], first_accept[i], rise_edge);
      if (first_ready[i] < 0 || first_accept[i] != first_ready[i])
        fail("a request waiting through the reset was not taken in the first ready cycle");
    end
    for (int i = 0; i < 20; i++) begin
      apb(0, REG_STATUS, 0, 0, 2, d, err, done);
      if (d == 0)
        break;
    end
    if (d != 0)
      fail("STATUS bit 0 stays 1 after the clk reset");
    rd(REG_DIST_START, d);
    rd(REG_CTRL, d);
    rd(REG_DIST_MIN, d);
    rd(REG_DIST_MAX, d);
    rd(REG_QLEVEL_LIMIT, d);
    tick(300);

    wr(REG_DIST_START, 32'h21);
    for (int e = 0; e < 3; e++) begin
      fork
        apb(0, REG_HITS, 0, 0, 2, d, err, done);
        begin
          @(posedge pclk);
          @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b0;
        end
      join
      repeat (6)
        @(negedge pclk);
      presetn = 1'b1;
      p0 = pcyc;
      case (e)
        0: rd(REG_DIST_START, d);
        1: begin
          rd(REG_ID, d);
          if (pcyc - p0 > 10)
            fail($sformatf("ID read after presetn took %0d pclk cycles", pcyc - p0));
        end
        default: begin
          wr(REG_DIST_MAX, 32'h55);
          rd(REG_DIST_MAX, d);
        end
      endcase
      $display("INFO first apb access after presetn %0d done %0d pclk cycles after release", e, pcyc - p0);
      rd(REG_STATUS, d);
      tick(100);
    end
    gen_run = 0;
    tick(10);
    wait_idle();
    check_counters("reset");
    if (m_stale != 2)
      fail($sformatf("%0d stale fills injected, expected 2", m_stale));

    // rst_n falls just after a pclk edge and the write is set up two edges later, before STATUS can show the
    // reset, so it crosses into a domain that is already in reset and no acknowledge comes back
    @(posedge pclk);
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    fork
      apb(1, REG_DIST_START, 32'h2B, 4'hF, 2, d, err, done);
      tick(48);
    join
    if (!done || !err)
      fail($sformatf("DIST_START write set up as rst_n fell completed with pslverr %0d", err));
    rst_n = 1'b1;
    tick(14);
    for (int i = 0; i < 20; i++) begin
      apb(0, REG_STATUS, 0, 0, 2, d, err, done);
      if (d == 0)
        break;
    end
    rd(REG_DIST_START, d);
  endtask

  // register map, limits and counters
  task automatic t_apb();
    logic [31:0] d;
    logic [47:0] base;
    logic [47:0] a;
    int c;
    rd(REG_ID, d);
    rd(REG_STATUS, d);
    rd(REG_CTRL, d);
    rd(REG_DIST_START, d);
    rd(REG_DIST_MIN, d);
    rd(REG_DIST_MAX, d);
    rd(REG_QLEVEL_LIMIT, d);
    check_counters("apb reset values");
    rd(12'h002, d);
    rd(12'h013, d);
    rd(12'h01F, d);
    wr(REG_DIST_START, 32'h1234_5678, 4'b0001);
    rd(REG_DIST_START, d);
    wr(REG_DIST_START, 32'hFFFF_FF00, 4'b1110);
    rd(REG_DIST_START, d);
    wr(REG_DIST_START, 32'h0000_0033, 4'b0000);
    rd(REG_DIST_START, d);
    wr(REG_DIST_START, 32'h0);
    rd(REG_DIST_START, d);
    wr(REG_DIST_MIN, 32'hFFFF_FFFF);
    rd(REG_DIST_MIN, d);
    wr(REG_DIST_MAX, 32'h0000_0100);
    rd(REG_DIST_MAX, d);
    wr(REG_QLEVEL_LIMIT, 32'hFFFF_FFFF);
    rd(REG_QLEVEL_LIMIT, d);
    wr(REG_QLEVEL_LIMIT, 32'h0000_0007, 4'b0001);
    rd(REG_QLEVEL_LIMIT, d);
    wr(REG_CTRL, 32'hFFFF_FFFC);
    rd(REG_CTRL, d);
    wr(REG_CTRL, 32'hFFFF_FFFF);
    rd(REG_CTRL, d);
    rd_expect_error(12'h008);
    rd_expect_error(12'h00C);
    rd_expect_error(12'h024);
    rd_expect_error(12'h03C);
    rd_expect_error(12'h070);
    rd_expect_error(12'h400);
    rd_expect_error(12'hFFC);
    wr_expect_error(12'h008, 32'h1);
    wr_expect_error(12'h030, 32'h1);
    wr_expect_error(12'hFFC, 32'h1);
    wr_expect_error(REG_ID, 32'h1);
    wr_expect_error(REG_STATUS, 32'h1);
    wr_expect_error(REG_HITS, 32'h55);
    wr_expect_error(REG_STALE_FILLS, 32'h55);
    wr_expect_error(REG_REPLAYS, 32'h55);
    rd(REG_ID, d);
    check_counters("apb after bad writes");
    wr(REG_QLEVEL_LIMIT, 32'd12);
    wr(REG_DIST_MAX, 32'd128);
    wr(REG_DIST_MIN, 32'd2);

    // DIST_START gives the number of prefetches before any report
    set_channels(8);
    set_limits(5, 1, 255);
    base = region(24, 0, 0, 0);
    send_desc(base, 64, 3, 40, 0, 0);
    tick(120);
    c = count_range(base, 64, 40);
    if (c != 5)
      fail($sformatf("DIST_START 5: %0d prefetches before any report", c));
    hit_after_fill(0, base);
    wait_answered();
    tick(40);
    c = count_range(base, 64, 40);
    if (c != 6)
      fail($sformatf("DIST_START 5: %0d prefetches after one used report, expected 6", c));

    // CTRL bit 0 stops strided prefetch, and the stream resumes
    wr(REG_CTRL, 32'h2);
    tick(10);
    base = region(25, 0, 0, 0);
    send_desc(base, 64, 3, 20, 0, 1);
    tick(150);
    c = count_range(base, 64, 20);
    if (c != 0)
      fail($sformatf("CTRL prefetch off: %0d prefetches", c));
    wr(REG_CTRL, 32'h3);
    tick(150);
    c = count_range(base, 64, 20);
    if (c != 5)
      fail($sformatf("CTRL prefetch on again: %0d prefetches, expected 5", c));

    // QLEVEL_LIMIT holds prefetches on every channel above it, demand still goes, and they resume
    wr(REG_QLEVEL_LIMIT, 32'd4);
    for (int b = 0; b < 8; b++)
      ch_ql_val[b] = b == 5 ? 4 : 9;
    wr(REG_DIST_START, 32'd16);
    tick(20);
    base = region(26, 0, 0, 0);
    send_desc(base, 64, 3, 64, 0, 2);
    tick(40);
    for (int b = 0; b < 8; b++)
      load(b % 2, region(27, 0, b, 0));
    tick(100);
    for (int b = 0; b < 8; b++) begin
      c = 0;
      for (int k = 0; k < 8; k++)
        c += count_of(longint'((base + 48'(k * 512 + b * 64)) >> 6));
      if (b != 5 && c != 0)
        fail($sformatf("qlevel above limit: %0d prefetches on channel %0d", c, b));
      if (b == 5 && c == 0)
        fail("qlevel at the limit: no prefetch on channel 5");
      if (reqs_of(longint'(region(27, 0, b, 0) >> 6)) != 1)
        fail($sformatf("qlevel above limit stopped a demand request on channel %0d", b));
    end
    for (int b = 0; b < 8; b++)
      ch_ql_val[b] = 4;
    tick(100);
    for (int b = 0; b < 8; b++) begin
      c = 0;
      for (int k = 0; k < 8; k++)
        c += count_of(longint'((base + 48'(k * 512 + b * 64)) >> 6));
      if (c == 0)
        fail($sformatf("qlevel back at the limit: no prefetch on channel %0d", b));
    end
    for (int b = 0; b < 8; b++)
      ch_ql_val[b] = 0;
    wr(REG_QLEVEL_LIMIT, 32'd12);
    wait_idle();

    // demand requests go ahead of queued prefetches
    ch_rdy_mode[4] = 2;
    send_desc(region(28, 0, 4, 0), 512, 3, 30, 0, 4);
    tick(60);
    load(1, region(29, 0, 4, 0));
    tick(20);
    ch_rdy_mode[4] = 0;
    tick(100);
    wait_idle();
    c = count_range(region(28, 0, 4, 0), 512, 30);
    if (c != 16)
      fail($sformatf("stream queued behind a demand on channel 4: %0d of its sectors prefetched, expected DIST_START 16", c));

    // the same on every channel, each with a demand behind its queued prefetches
    for (int b = 0; b < 8; b++)
      ch_rdy_mode[b] = 2;
    send_desc(region(28, 0, 0, 8), 64, 3, 200, 0, 4);
    tick(60);
    for (int b = 0; b < 8; b++)
      load(b % 2, region(29, 0, b, 8));
    tick(20);
    for (int b = 0; b < 8; b++)
      ch_rdy_mode[b] = 0;
    tick(60);
    for (int b = 0; b < 8; b++) begin
      ch_rdy_mode[b] = 1;
      ch_rdy_pct[b] = 50;
    end
    send_desc(48'h0, 0, 0, 0, 0, 4);
    tick(40);
    for (int b = 0; b < 8; b++)
      ch_rdy_mode[b] = 0;
    wait_idle();

    // descriptors for stream 8 or more are ignored, length 0 ends a stream
    base = region(30, 0, 0, 0);
    send_desc(base, 64, 3, 20, 0, STREAMS);
    send_desc(base + 48'h4_0000, 64, 3, 20, 0, 15);
    tick(100);
    c = count_range(base, 64, 20);
    if (c != 0)
      fail($sformatf("descriptor for stream %0d gave %0d prefetches", STREAMS, c));
    c = count_range(base + 48'h4_0000, 64, 20);
    if (c != 0)
      fail($sformatf("descriptor for stream 15 gave %0d prefetches", c));
    base = region(31, 0, 0, 0);
    send_desc(base, 64, 3, 100, 0, 5);
    tick(80);
    send_desc(48'h0, 0, 0, 0, 0, 5);
    tick(10);
    c = count_range(base, 64, 100);
    for (int k = 0; k < c; k++)
      hit_after_fill(k % 2, base + 48'(k * 64));
    wait_answered();
    tick(60);
    if (count_range(base, 64, 100) != c)
      fail($sformatf("stream ended by a length-0 descriptor went on from %0d to %0d prefetches", c, count_range(base, 64, 100)));
    wait_idle();
    check_counters("apb");
  endtask

  // gathers: expansion, length, enable, merging, the same-bank flood (O5) beside a strided stream
  task automatic t_gather();
    logic [47:0] g;
    logic [31:0] gd0, gd1;
    int c;
    int n;
    set_channels(12);
    g = 48'h0000_2000_0000;
    send_desc(g, 0, 3, 32, 1, 5);
    for (int q = 0; q < 3; q++) begin
      rd(REG_GATHER_DROPPED, gd0);
      load(0, index_addr(0, q), 1, 5);
      wait_answered();
      tick(60);
      rd(REG_GATHER_DROPPED, gd1);
      c = count_range(g + 48'(q * 16 * 64), 64, 16);
      if (q < 2 && c + (gd1 - gd0) != 16 && !(c == 0 && gd1 - gd0 == 1))
        fail($sformatf("gather index sector %0d: %0d prefetches and %0d dropped for 16 indices", q, c, gd1 - gd0));
      if (q == 2 && c != 0)
        fail($sformatf("gather after its length: %0d prefetches", c));
    end

    wr(REG_CTRL, 32'h1);
    g = 48'h0000_2100_0000;
    send_desc(g, 0, 3, 16, 1, 6);
    load(1, index_addr(0, 3), 1, 6);
    wait_answered();
    tick(60);
    if (count_range(g + 48'(3 * 16 * 64), 64, 16) != 0)
      fail("gather prefetches while CTRL bit 1 is 0");
    wr(REG_CTRL, 32'h3);

    g = 48'h0000_2200_0000;
    send_desc(g, 0, 3, 20, 1, 7);
    rd(REG_GATHER_DROPPED, gd0);
    load(0, index_addr(0, 4), 1, 7);
    wait_answered();
    tick(40);
    load(0, index_addr(0, 5), 1, 7);
    wait_answered();
    tick(60);
    rd(REG_GATHER_DROPPED, gd1);
    c = count_range(g + 48'(4 * 16 * 64), 64, 16) + count_range(g + 48'(5 * 16 * 64), 64, 4);
    if (c + (gd1 - gd0) != 20 && c + (gd1 - gd0) != 17 && c + (gd1 - gd0) != 5)
      fail($sformatf("gather of length 20: %0d prefetches and %0d dropped", c, gd1 - gd0));
    if (count_range(g + 48'(5 * 16 * 64 + 4 * 64), 64, 12) != 0)
      fail("gather took indices beyond its length");

    g = 48'h0000_2300_0000;
    send_desc(g, 0, 3, 16, 1, 0);
    load(1, index_addr(2, 0), 1, 0);
    wait_answered();
    tick(60);
    if (count_range(g, 64, 2) == 0)
      fail("merged gather indices gave no prefetch");

    // same-bank flood of 16 prefetches beside a strided stream at distance 1
    set_limits(1, 1, 1);
    for (int it = 0; it < 6; it++) begin
      logic [47:0] sb;
      logic [47:0] ia;
      longint e;
      sb = region(32 + it, 0, 1, 0);
      ia = index_addr(1, it);
      g = 48'h0000_2400_0000 + 48'(it) * 48'h0100_0000 + 48'(2 * 64);
      load(1, ia);
      wait_answered();
      send_desc(sb, 64, 3, 4, 0, 1);
      send_desc(g, 0, 3, 16, 1, 2);
      wait_filled(sb[47:6]);
      while (!quiet() || cyc < fill_time[longint'(sb[47:6])] + 18)
        tick();
      rd(REG_GATHER_DROPPED, gd0);
      loop_watch = longint'(sb[47:6]) + 1;
      loop_bank = 2;
      loop_other = 0;
      loop_e = -1;
      loop_arm = longint'(sb[47:6]);
      e = cyc;
      load(0, sb, 0, 0, e + 2);
      load(1, ia, 1, 2, e + 2 + it - 3);
      wait_answered();
      tick(60);
      if (loop_watch >= 0)
        fail("O5: strided prefetch to the flooded bank never came");
      loop_watch = -1;
      rd(REG_GATHER_DROPPED, gd1);
      c = count_range(g + 48'(it * 16 * 512), 512, 16);
      if (c + (gd1 - gd0) != 16 && !(c == 0 && gd1 - gd0 == 1))
        fail($sformatf("same-bank gather: %0d prefetches and %0d dropped for 16 indices", c, gd1 - gd0));
      $display("INFO O5 iteration %0d: loop %0d, %0d gather prefetches sent, %0d dropped", it, loop_value, c, gd1 - gd0);
    end
    wait_idle();

    // index sectors faster than the expander: each is expanded or dropped and counted once, and is taken either way
    set_limits(255, 1, 255);
    for (int q = 0; q < 8; q++)
      load(q % 2, index_addr(0, 8 + q));
    wait_answered();
    tick(30);
    g = 48'h0000_2A00_0000;
    send_desc(g, 0, 3, 128, 1, 4);
    rd(REG_GATHER_DROPPED, gd0);
    begin
      longint e;
      bit ok;
      e = cyc;
      for (int q = 0; q < 8; q++)
        load(q % 2, index_addr(0, 8 + q), 1, 4, e + 2 + q / 2);
      wait_answered();
      tick(80);
      rd(REG_GATHER_DROPPED, gd1);
      c = count_range(g + 48'(128 * 64), 64, 128);
      ok = 0;
      for (int k = 0; k <= int'(gd1 - gd0); k++)
        if (c + 16 * k + (int'(gd1 - gd0) - k) == 128)
          ok = 1;
      $display("INFO gather of 8 index sectors in 4 cycles: %0d prefetches, %0d dropped", c, gd1 - gd0);
      if (!ok)
        fail($sformatf("gather of 8 index sectors in 4 cycles: %0d prefetches and %0d dropped do not make 128 indices", c, gd1 - gd0));
      load(0, index_addr(0, 16), 1, 4);
      wait_answered();
      tick(60);
      if (count_range(g + 48'(256 * 64), 64, 16) != 0)
        fail("gather went on after taking its length from 8 index sectors, some of them dropped");
    end
    wait_idle();

    // each bank held by its qlevel keeps two gather prefetches in its full gather queue and drops the rest
    set_limits(64, 1, 255);
    for (int b = 0; b < 8; b++) begin
      logic [31:0] dr0;
      logic [31:0] dr1;
      ch_ql_val[b] = 15;
      tick(10);
      send_desc(region(90 + b, 0, b, 0), 512, 3, 24, 0, 3);
      g = 48'h0000_2C00_0000 + 48'(b) * 48'h0010_0000 + 48'(b * 64);
      send_desc(g, 0, 3, 16, 1, 2);
      tick(40);
      rd(REG_GATHER_DROPPED, gd0);
      rd(REG_DROPPED, dr0);
      load(0, index_addr(1, 2), 1, 2);
      wait_answered();
      tick(40);
      ch_ql_val[b] = 0;
      tick(60);
      rd(REG_GATHER_DROPPED, gd1);
      rd(REG_DROPPED, dr1);
      c = count_range(g + 48'(32 * 512), 512, 16);
      $display("INFO gather behind held bank %0d: %0d prefetches, %0d dropped", b, c, gd1 - gd0);
      if (c + int'(gd1 - gd0) != 16 || c < 2)
        fail($sformatf("gather behind held bank %0d: %0d prefetches and %0d dropped for 16 indices", b, c, gd1 - gd0));
      if (dr1 != dr0)
        fail($sformatf("gather behind held bank %0d: %0d dropped reports for fresh sectors", b, dr1 - dr0));
      send_desc(48'h0, 0, 0, 0, 0, 3);
      wait_idle();
    end
    t_gather_accounting();
    check_counters("gather");
  endtask

  // dropped, unused and used reports meet in one bank, and each reaches its own stream once
  task automatic t_report_burst(input int bank);
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    logic [47:0] d;
    logic [31:0] v0 [4];
    logic [31:0] v1 [4];
    int n;
    clk_reset();
    set_channels(20);
    for (int it = 0; it < 2; it++) begin
      a = region(100 + 4 * it, 0, bank, 0);
      b = region(101 + 4 * it, 0, bank, 48);
      c = region(102 + 4 * it, 0, bank, 48);
      d = region(103 + 4 * it, 0, bank, 64);
      for (int j = 0; j < 48; j++)
        load(j % 2, a + 48'(j * 512));
      wait_answered();
      tick(20);
      set_limits(64, 8, 64);
      send_desc(d, 512, 3, 64, 0, 6);
      set_limits(8, 8, 8);
      send_desc(b, 512, 3, 16, 0, 5);
      wait_idle();
      tick(20);
      if (count_range(b, 512, 16) != 8 || count_range(d, 512, 64) != 64)
        fail($sformatf("report burst %0d in bank %0d: %0d and %0d prefetches at distances 8 and 64", it, bank, count_range(b, 512, 16),
                       count_range(d, 512, 64)));
      for (int i = 0; i < 4; i++)
        rd(REG_USED + 12'(4 * i), v0[i]);

      // fills of c replace the unused sectors of b while three streams on a are dropped and d is hit every cycle
      fork
        for (int j = 0; j < 8; j++)
          load(0, c + 48'(j * 512));
        begin
          tick(8 + 6 * it);
          dq.push_back(desc_word('{a, 512, 3, 16, 0, 7}));
          dq.push_back(desc_word('{a + 48'(16 * 512), 512, 3, 16, 0, 4}));
          dq.push_back(desc_word('{a + 48'(32 * 512), 512, 3, 16, 0, 3}));
        end
        begin
          tick(10 + 8 * it);
          for (int j = 0; j < 64; j++)
            load(1, d + 48'(j * 512));
        end
      join
      wait_idle();
      tick(40);
      for (int i = 0; i < 4; i++)
        rd(REG_USED + 12'(4 * i), v1[i]);
      n = count_range(b, 512, 16);
      $display("INFO report burst %0d in bank %0d: used %0d late %0d unused %0d dropped %0d, stream 5 prefetched %0d", it, bank,
               v1[0] - v0[0], v1[1] - v0[1], v1[2] - v0[2], v1[3] - v0[3], n);
      if (v1[0] - v0[0] != 64 || v1[1] != v0[1] || v1[2] - v0[2] != 8 || v1[3] - v0[3] != 48)
        fail($sformatf("report burst %0d in bank %0d: used %0d late %0d unused %0d dropped %0d, expected 64 used, 8 unused and 48 dropped", it, bank,
                       v1[0] - v0[0], v1[1] - v0[1], v1[2] - v0[2], v1[3] - v0[3]));
      if (n != 16)
        fail($sformatf("report burst %0d in bank %0d: stream 5 at distance 8 prefetched %0d sectors after 8 unused reports, expected 16", it, bank, n));
      if (count_range(a, 512, 48) != 0)
        fail($sformatf("report burst %0d in bank %0d: %0d prefetch requests for buffered sectors", it, bank, count_range(a, 512, 48)));
      send_desc(48'h0, 0, 0, 0, 0, 5);

      // the unused half of stream 5 is replaced here, so that its reports fall outside the next burst
      for (int j = 8; j < 16; j++)
        load(j % 2, c + 48'(j * 512));
      wait_idle();
    end
  endtask

  // every group's sector ends as a channel request, a dropped report or a gather drop, with queues held at random
  task automatic t_gather_accounting();
    logic [47:0] g;
    logic [31:0] d0;
    logic [31:0] d1;
    logic [31:0] gd0;
    logic [31:0] gd1;
    int prior [longint];
    int expected;
    int repeats;
    int sent;
    int patterns [9];
    patterns = '{3, 1, 0, 3, 3, 1, 3, 0, 3};
    clk_reset();
    set_channels(20);
    set_limits(48, 1, 255);
    for (int b = 0; b < 8; b++) begin
      ch_ql_mode[b] = b == 3 || b == 6 ? 0 : 2;
      ch_ql_val[b] = 15;
      ch_ql_hold[b] = 0;
    end
    g = 48'h0000_2E00_0000;
    for (int q = 0; q < 9; q++)
      load(q % 2, index_addr(patterns[q], 40 + q));
    wait_answered();
    tick(30);
    rd(REG_DROPPED, d0);
    rd(REG_GATHER_DROPPED, gd0);
    expected = 0;
    repeats = 0;
    send_desc(region(110, 0, 0, 0), 64, 3, 600, 0, 0);
    send_desc(region(111, 0, 3, 0), 512, 3, 100, 0, 1);
    send_desc(region(112, 0, 6, 0), 512, 3, 100, 0, 3);
    send_desc(g, 0, 3, 16 * 9, 1, 2);
    for (int q = 0; q < 9; q++) begin
      logic [41:0] x;
      x = index_addr(patterns[q], 40 + q) >> 6;
      for (int k = 0; k < 4; k++) begin
        longint group [$];
        for (int j = 4 * k; j < 4 * k + 4; j++) begin
          logic [47:0] t;
          bit seen;
          t = g + 48'(index_word(x, j)) * 48'd8;
          seen = 0;
          foreach (group[i])
            if (group[i] == longint'(t[47:6]))
              seen = 1;
          if (!seen) begin
            group.push_back(longint'(t[47:6]));
            if (prior.exists(longint'(t[47:6])) || count_of(longint'(t[47:6])) != 0 || holds(t[47:6]))
              repeats++;
            if (!prior.exists(longint'(t[47:6])))
              prior[longint'(t[47:6])] = count_of(longint'(t[47:6]));
          end
        end
        expected += group.size();
      end
      load(q % 2, index_addr(patterns[q], 40 + q), 1, 2);
      wait_answered();
      tick(40);
      if (q == 4) begin
        ch_ql_val[3] = 0;
        ch_ql_val[6] = 0;
      end
    end
    for (int b = 0; b < 8; b++) begin
      ch_ql_mode[b] = 0;
      ch_ql_val[b] = 0;
    end
    send_desc(48'h0, 0, 0, 0, 0, 0);
    send_desc(48'h0, 0, 0, 0, 0, 1);
    send_desc(48'h0, 0, 0, 0, 0, 3);
    wait_idle();
    tick(20);
    rd(REG_DROPPED, d1);
    rd(REG_GATHER_DROPPED, gd1);
    sent = 0;
    foreach (prior[s])
      sent += count_of(s) - prior[s];
    $display("INFO gather accounting: %0d group sectors (%0d repeated), %0d requested, %0d dropped by the banks, %0d dropped at a full gather queue",
             expected, repeats, sent, d1 - d0, gd1 - gd0);
    if (sent + int'(d1 - d0) + int'(gd1 - gd0) != expected)
      fail($sformatf("gather accounting: %0d requests, %0d dropped reports and %0d gather drops for %0d group sectors",
                     sent, d1 - d0, gd1 - gd0, expected));

    // a bank drops only a sector that it holds or has requested, which only a repeated group sector can be
    if (int'(d1 - d0) > repeats)
      fail($sformatf("gather accounting: %0d dropped reports, but only %0d group sectors were requested or held before", d1 - d0, repeats));
  endtask

  // second review case 3: a new descriptor on an active stream number runs at most its distance ahead
  task automatic t_reuse();
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] g;
    int c;
    int gathered;
    set_channels(30);
    set_limits(8, 8, 8);
    a = region(40, 0, 0, 0);
    b = region(41, 0, 0, 0);
    send_desc(a, 64, 3, 24, 0, 3);
    wait_filled(a[47:6] + 42'd7);
    tick(30);
    if (count_range(a, 64, 24) != 8)
      fail($sformatf("reuse: first stream issued %0d prefetches at distance 8", count_range(a, 64, 24)));
    for (int j = 0; j < 4; j++)
      hit_after_fill(j % 2, a + 48'(j * 64));
    wait_answered();
    tick(60);
    if (count_range(a, 64, 24) != 12)
      fail($sformatf("reuse: first stream issued %0d prefetches after 4 used reports", count_range(a, 64, 24)));
    send_desc(b, 64, 3, 100, 0, 3);
    for (int j = 4; j < 10; j++)
      load(j % 2, a + 48'(j * 64));
    wait_answered();
    load(0, a + 48'(10 * 64) + 48'h80_0000);
    load(1, a + 48'(11 * 64) + 48'h80_0000);
    wait_answered();
    tick(150);
    c = count_range(b, 64, 100);
    if (c != 8)
      fail($sformatf("reuse: new stream has %0d prefetches outstanding at distance 8", c));
    if (count_range(a, 64, 24) != 12)
      fail("reuse: ended stream went on prefetching");
    for (int j = 0; j < 4; j++)
      hit_after_fill(j % 2, b + 48'(j * 64));
    wait_answered();
    tick(80);
    c = count_range(b, 64, 100);
    if (c != 12)
      fail($sformatf("reuse: new stream has %0d prefetches after 4 used reports, expected 12", c));

    // the same after 254 more descriptors on that number
    set_limits(8, 8, 8);
    a = region(38, 0, 0, 0);
    b = region(39, 64, 0, 0);
    send_desc(a, 64, 3, 24, 0, 6);
    wait_filled(a[47:6] + 42'd7);
    tick(30);
    if (count_range(a, 64, 24) != 8)
      fail($sformatf("reuse: stream 6 issued %0d prefetches at distance 8", count_range(a, 64, 24)));
    // the 32nd descriptor on the number is a gather into bank 3, held by its qlevel so that its gather queue
    // fills, and the used reports of its prefetches come 224 descriptors later
    g = 48'h0000_2F00_00C0;
    for (int i = 0; i < 254; i++) begin
      if (i == 30) begin
        set_limits(64, 1, 255);
        ch_ql_val[3] = 15;
        tick(10);
        send_desc(region(92, 0, 3, 0), 512, 3, 24, 0, 2);
        send_desc(g, 0, 3, 16, 1, 6);
        tick(40);
        load(0, index_addr(1, 2), 1, 6);
        wait_answered();
        tick(40);
        ch_ql_val[3] = 0;
        tick(60);
        send_desc(48'h0, 0, 0, 0, 0, 2);
        set_limits(8, 8, 8);
      end else begin
        send_desc(48'h0, 0, 0, 0, 0, 6);
      end
    end
    gathered = count_range(g + 48'(32 * 512), 512, 16);
    if (gathered < 2)
      fail($sformatf("reuse: gather held in bank 3 sent %0d prefetches, expected at least the two of its gather queue", gathered));
    send_desc(b, 64, 3, 100, 0, 6);
    wait_filled(b[47:6] + 42'd7);
    tick(30);
    for (int j = 0; j < 8; j++)
      load(j % 2, a + 48'(j * 64));
    for (int j = 0; j < 16; j++)
      if (count_of(longint'((g + 48'((32 + j) * 512)) >> 6)) != 0)
        hit_after_fill(j % 2, g + 48'((32 + j) * 512));
    wait_answered();
    tick(80);
    c = count_range(b, 64, 100);
    if (c != 8)
      fail($sformatf("reuse: 8 used reports of a stream ended 255 descriptors ago and %0d of a gather ended 224 ago gave their successor %0d prefetches at distance 8",
                     gathered, c));
    for (int j = 0; j < 4; j++)
      hit_after_fill(j % 2, b + 48'(j * 64));
    wait_answered();
    tick(80);
    c = count_range(b, 64, 100);
    if (c != 12)
      fail($sformatf("reuse: stream 6 has %0d prefetches after 4 used reports, expected 12", c));
    send_desc(48'h0, 0, 0, 0, 0, 6);
    wait_idle();

    // late reports lengthen the distance up to DIST_MAX
    set_channels(60);
    set_limits(4, 2, 6);
    a = region(45, 16, 0, 0);
    send_desc(a, 64, 3, 40, 0, 7);
    for (int j = 0; j < 3; j++)
      wait_requested(a[47:6] + 42'(j));
    for (int j = 0; j < 3; j++)
      load(j % 2, a + 48'(j * 64));
    wait_answered();
    tick(150);
    c = count_range(a, 64, 40);
    if (c != 9)
      fail($sformatf("three late reports at distance 4, limit 6: %0d prefetches, expected 9", c));
    send_desc(48'h0, 0, 0, 0, 0, 7);

    // unused reports shorten it down to DIST_MIN
    set_channels(20);
    set_limits(6, 4, 8);
    a = region(46, 32, 0, 0);
    send_desc(a, 64, 3, 40, 0, 1);
    wait_filled(a[47:6] + 42'd5);
    tick(30);
    c = count_range(a, 64, 40);
    if (c != 6)
      fail($sformatf("distance 6: %0d prefetches", c));
    for (int j = 0; j < 3; j++) begin
      load(j % 2, a + 48'(j * 64) + 48'h80_0000);
      wait_answered();
      tick(30);
    end
    tick(100);
    c = count_range(a, 64, 40);
    if (c != 7)
      fail($sformatf("three unused reports one by one at distance 6, limit 4: %0d prefetches, expected 7", c));
    send_desc(48'h0, 0, 0, 0, 0, 1);

    // the same with the three replacing fills in one cycle
    set_limits(6, 4, 8);
    a = region(47, 48, 0, 0);
    send_desc(a, 64, 3, 40, 0, 2);
    wait_filled(a[47:6] + 42'd5);
    tick(30);
    for (int j = 0; j < 3; j++)
      load(j % 2, a + 48'(j * 64) + 48'h80_0000, 0, 0, cyc + 4);
    wait_answered();
    tick(100);
    c = count_range(a, 64, 40);
    if (c != 7)
      fail($sformatf("three unused reports together at distance 6, limit 4: %0d prefetches, expected 7", c));
    send_desc(48'h0, 0, 0, 0, 0, 2);

    // a stream continuing an ended one with the same number and stride starts at the learnt distance
    set_channels(60);
    set_limits(4, 2, 8);
    a = region(48, 64, 0, 0);
    send_desc(a, 64, 3, 12, 0, 5);
    for (int j = 0; j < 3; j++)
      wait_requested(a[47:6] + 42'(j));
    for (int j = 0; j < 3; j++)
      load(j % 2, a + 48'(j * 64));
    wait_answered();
    for (int j = 3; j < 12; j++)
      hit_after_fill(j % 2, a + 48'(j * 64));
    wait_answered();
    tick(40);
    send_desc(a + 48'(12 * 64), 64, 3, 40, 0, 5);
    tick(200);
    c = count_range(a + 48'(12 * 64), 64, 40);
    $display("INFO continuing stream started with %0d prefetches after 3 late reports at distance 4", c);
    if (c != 7)
      fail($sformatf("continuing stream: %0d prefetches, expected the learnt distance 7 (DIST_START 4 and three late reports)", c));
    send_desc(48'h0, 0, 0, 0, 0, 5);

    // the same with an odd stride, straight after the ended stream and through the table behind another descriptor
    for (int v = 0; v < 2; v++) begin
      set_channels(60);
      set_limits(4, 2, 8);
      a = region(49 + v, 64, 0, 0);
      send_desc(a, 65, 3, 12, 0, 5 + v);
      for (int j = 0; j < 3; j++)
        wait_requested(a[47:6] + 42'(j));
      for (int j = 0; j < 3; j++)
        load(j % 2, a + 48'(j * 65));
      wait_answered();
      for (int j = 3; j < 12; j++)
        hit_after_fill(j % 2, a + 48'(j * 65));
      wait_answered();
      tick(40);
      if (v == 1) begin
        send_desc(region(51, 64, 0, 0), 128, 3, 4, 0, 6);
        tick(100);
      end
      send_desc(a + 48'(12 * 65), 65, 3, 40, 0, 5 + v);
      tick(200);
      c = 0;
      for (int j = 12; j < 52; j++)
        c += count_of(longint'((a + 48'(j * 65)) >> 6));
      if (c != 7)
        fail($sformatf("continuing stream of stride 65%s: %0d prefetches, expected the learnt distance 7", v == 1 ? " read from the table" : "", c));
      send_desc(48'h0, 0, 0, 0, 0, 5 + v);
      wait_idle();
    end

    t_report_burst(6);

    // negative and small strides
    set_limits(16, 2, 128);
    send_desc(region(42, 0, 0, 40) + 48'd56, -8, 3, 200, 0, 4);
    send_desc(region(43, 0, 0, 0) + 48'd4, 24, 2, 100, 0, 5);
    send_desc(region(44, 0, 0, 60), -512, 0, 30, 0, 6);
    tick(200);
    wait_idle();
    check_counters("reuse");
    t_generation();
    t_report_burst(0);
    check_counters("reuse bank 0 bursts");
  endtask

  // the 255th descriptor on a number since the reset: its reports still count, also for prefetches that
  // waited in bank 0's prefetch queue behind demand hits
  task automatic t_generation();
    desc_t w;
    int distance;
    int bad;
    clk_reset();
    set_channels(30);
    distance = 8;
    set_limits(distance, 1, 255);
    for (int k = 0; k < 8; k++)
      load(k % 2, region(82, 0, 0, 120 + k));
    wait_answered();
    tick(30);
    for (int i = 0; i < 254; i++)
      dq.push_back(desc_word('{48'h0, 0, 0, 0, 0, 4}));
    while (dq.size() > 0)
      tick();
    w = '{region(83, 0, 0, 0), 512, 3, 40, 0, 4};
    make_walk(0, w);
    fork
      for (int i = 0; i < 120; i++)
        load_paced(0, region(82, 0, 0, 120 + i % 8));
      begin
        tick(20);
        dq.push_back(desc_word(w));
      end
    join
    wait_idle();
    for (int n = 0; n < 2; n++) begin
      bad = -1;
      foreach (walk[0][j])
        if (count_of(walk[0][j]) != (j < distance + 16 * n ? 1 : 0) && bad < 0)
          bad = j;
      if (bad >= 0)
        fail($sformatf("reuse: stream of the 255th descriptor on its number, after %0d used reports: sector %0d of its walk prefetched %0d times, %0d prefetched at distance %0d",
                       16 * n, bad, count_of(walk[0][bad]), walk_issued(0), distance));
      if (n == 0) begin
        for (int r = 0; r < 16; r++)
          hit_after_fill(r % 2, {42'(walk[0][r]), 6'd0});
        wait_idle();
      end
    end
    send_desc(48'h0, 0, 0, 0, 0, 4);
    wait_idle();
    check_counters("reuse generation");
  endtask

  task automatic random_loads(input int p, input int n);
    for (int i = 0; i < n; i++) begin
      case ($urandom_range(0, 9))
        0, 1, 2, 3: load_paced(p, region(50 + $urandom_range(0, 11), 0, 0, 0) + 48'($urandom_range(0, 400) * 64));
        4, 5: load_paced(p, region(70, 0, $urandom_range(0, 7), $urandom_range(0, 3)));
        6: load_paced(p, region(71 + $urandom_range(0, 3), $urandom_range(0, 127), $urandom_range(0, 7), $urandom_range(0, 127)));
        7: load_paced(p, index_addr($urandom_range(0, 3), $urandom_range(0, 31)), 1, $urandom_range(0, STREAMS - 1));
        8: tick($urandom_range(1, 20));
        default: load_paced(p, region(70, 0, 3, 0));
      endcase
    end
  endtask

  // random mix of everything
  task automatic t_random();
    int n;
    n = 900;
    if ($value$plusargs("loads=%d", n))
      ;
    for (int b = 0; b < 8; b++) begin
      ch_lat[b] = $urandom_range(1, 100);
      ch_jit[b] = $urandom_range(0, 30);
      ch_rand[b] = $urandom_range(0, 1);
      ch_rdy_mode[b] = 1;
      ch_rdy_pct[b] = $urandom_range(70, 100);
      ch_ql_mode[b] = 2;
      ch_script[b] = 0;
      ch_fill_pct[b] = $urandom_range(60, 100);
    end
    wr(REG_QLEVEL_LIMIT, 32'($urandom_range(6, 15)));
    set_limits($urandom_range(1, 48), $urandom_range(1, 8), $urandom_range(8, 128));
    rdy_random[0] = 1;
    rdy_random[1] = 1;
    rdy_pct[0] = $urandom_range(60, 100);
    rdy_pct[1] = $urandom_range(60, 100);
    fork
      for (int i = 0; i < 12; i++) begin
        int kind;
        kind = $urandom_range(0, 9);
        if (kind < 2)
          send_desc(48'h0000_2800_0000 + 48'(i) * 48'h10_0000, 0, $urandom_range(0, 3), $urandom_range(1, 40), 1, $urandom_range(0, STREAMS - 1));
        else
          send_desc(region(50 + i, 0, $urandom_range(0, 7), 0), $urandom_range(0, 1) ? 8 : 64, 3, $urandom_range(20, 400), 0,
                    $urandom_range(0, STREAMS + 1));
        tick($urandom_range(50, 200));
      end
      random_loads(0, n);
      random_loads(1, n);
      begin
        logic [31:0] d;
        for (int i = 0; i < 10; i++) begin
          tick($urandom_range(80, 300));
          rd(REG_HITS + 12'(4 * $urandom_range(0, 11)), d);
          if ($urandom_range(0, 2) == 0)
            wr(REG_DIST_MAX, 32'($urandom_range(4, 200)));
        end
      end
    join
    wait_answered(8000);
    rdy_random[0] = 0;
    rdy_random[1] = 0;
    for (int b = 0; b < 8; b++) begin
      ch_rdy_mode[b] = 0;
      ch_fill_pct[b] = 100;
    end
    wait_idle(8000);
    check_counters("random");
  endtask

  // directed cases from tests/cases, format in tb/README.rst
  typedef struct {
    int cycle;
    string op;
    longint arg [6];
  } case_cmd_t;

  function automatic longint hex_value(string t);
    longint v;
    v = 0;
    for (int i = 0; i < t.len(); i++) begin
      byte ch;
      ch = t.getc(i);
      if (ch >= "0" && ch <= "9")
        v = v * 16 + longint'(ch - "0");
      else if (ch >= "a" && ch <= "f")
        v = v * 16 + longint'(ch - "a" + 10);
      else if (ch >= "A" && ch <= "F")
        v = v * 16 + longint'(ch - "A" + 10);
    end
    return v;
  endfunction

  function automatic string trimmed(string line);
    string word;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte ch;
      ch = line.getc(i);
      if (ch != " " && ch != "\t" && ch != "\n" && ch != "\r")
        word = {word, string'(ch)};
    end
    return word;
  endfunction

  task automatic play_case(input string name);
    int fd;
    string line;
    case_cmd_t cmds [$];
    longint start;
    logic [31:0] d;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("case %s cannot be opened", name));
      return;
    end
    while ($fgets(line, fd)) begin
      case_cmd_t c;
      string tokens [$];
      string word;
      word = "";
      for (int i = 0; i < line.len(); i++) begin
        byte ch;
        ch = line.getc(i);
        if (ch == " " || ch == "\t" || ch == "\n" || ch == "\r") begin
          if (word.len() > 0)
            tokens.push_back(word);
          word = "";
        end else begin
          word = {word, string'(ch)};
        end
      end
      if (word.len() > 0)
        tokens.push_back(word);
      if (tokens.size() < 2 || tokens[0].getc(0) == "#")
        continue;
      c.cycle = tokens[0].atoi();
      c.op = tokens[1];
      for (int i = 0; i < 6; i++)
        c.arg[i] = i + 2 >= tokens.size() ? 0 : tokens[i + 2] == "-" ? -1 : hex_value(tokens[i + 2]);
      if (cmds.size() > 0 && c.cycle < cmds[$].cycle)
        fail($sformatf("case %s: cycles out of order at %0d", name, c.cycle));
      cmds.push_back(c);
    end
    $fclose(fd);
    $display("INFO case %s: %0d commands", name, cmds.size());
    clk_reset();
    set_channels(20);
    start = cyc + 2;
    foreach (cmds[i]) begin
      while (cyc + 2 < start + cmds[i].cycle)
        tick();
      case (cmds[i].op)
        "req": load(int'(cmds[i].arg[0]), 48'(cmds[i].arg[1]), cmds[i].arg[3][0], int'(cmds[i].arg[4]), start + cmds[i].cycle,
                    int'(cmds[i].arg[2]));
        "fill": ch_sfill[int'(cmds[i].arg[0])].push_back('{int'(cmds[i].arg[1]), start + cmds[i].cycle, -1});
        "fillsec": ch_sfill[int'(cmds[i].arg[0])].push_back('{0, start + cmds[i].cycle, longint'(cmds[i].arg[1] >> 6)});
        "ready": rdy_sched[int'(cmds[i].arg[0])].push_back('{start + cmds[i].cycle, cmds[i].arg[1][0]});
        "script": ch_script[int'(cmds[i].arg[0])] = 1;
        "auto": begin
          ch_script[int'(cmds[i].arg[0])] = 0;
          ch_lat[int'(cmds[i].arg[0])] = int'(cmds[i].arg[1]);
        end
        "chready": ch_rdy_mode[int'(cmds[i].arg[0])] = cmds[i].arg[1] != 0 ? 0 : 2;
        "qlevel": ch_ql_val[int'(cmds[i].arg[0])] = int'(cmds[i].arg[1]);
        "desc": begin
          desc_t dd;
          dd.base = 48'(cmds[i].arg[0]);
          dd.stride = int'(cmds[i].arg[1]);
          dd.size = int'(cmds[i].arg[2]);
          dd.length = int'(cmds[i].arg[3]);
          dd.gather = cmds[i].arg[4][0];
          dd.stream = int'(cmds[i].arg[5]);
          dq.push_back(desc_word(dd));
        end
        "write": wr(12'(cmds[i].arg[0]), 32'(cmds[i].arg[1]));
        "stall": begin
          stall_port = int'(cmds[i].arg[0]);
          stall_delay = int'(cmds[i].arg[1]);
          stall_length = int'(cmds[i].arg[2]);
        end
        "missbound": case_miss_bound = int'(cmds[i].arg[0]);
        "answerbound": case_answer_bound = int'(cmds[i].arg[0]);
        "open": begin
          case_open_from = start + cmds[i].cycle;
          case_open_to = start + cmds[i].cycle + cmds[i].arg[0] - 1;
        end
        "stop": begin
          case_stop_from = start + cmds[i].cycle;
          case_stop_to = start + cmds[i].cycle + cmds[i].arg[0] - 1;
          case_stop_seen = 0;
        end
        "expect": begin
          rd(12'(cmds[i].arg[0]), d);
          if (d != 32'(cmds[i].arg[1]))
            fail($sformatf("case %s: register 0x%03h reads %0d at cycle %0d of the case, expected %0d", name,
                           cmds[i].arg[0], d, cyc - start, cmds[i].arg[1]));
        end
        "reports": begin
          logic [31:0] v [5];
          rd(REG_PF_SENT, v[0]);
          rd(REG_USED, v[1]);
          rd(REG_LATE, v[2]);
          rd(REG_UNUSED, v[3]);
          rd(REG_DROPPED, v[4]);
          if (cmds[i].arg[0] == 0 && v[1] + v[2] + v[3] + v[4] != v[0])
            fail($sformatf("case %s: used %0d late %0d unused %0d dropped %0d for %0d prefetches", name, v[1], v[2], v[3], v[4], v[0]));

          // with drops: every sent prefetch used, late or unused, and every prefetch of the descriptors reported once
          if (cmds[i].arg[0] != 0 && (v[1] + v[2] + v[3] != v[0] || v[1] + v[2] + v[3] + v[4] != 32'(cmds[i].arg[0])))
            fail($sformatf("case %s: used %0d late %0d unused %0d dropped %0d for %0d prefetches sent and %0d made", name,
                           v[1], v[2], v[3], v[4], v[0], cmds[i].arg[0]));
        end
        "end": break;
        default: fail($sformatf("case %s: unknown command %s", name, cmds[i].op));
      endcase
    end
    tick(20);
    stall_port = -1;
    for (int b = 0; b < 8; b++) begin
      ch_script[b] = 0;
      ch_rdy_mode[b] = 0;
      ch_sfill[b].delete();
    end
    rdy_sched[0].push_back('{cyc + 2, 1'b1});
    rdy_sched[1].push_back('{cyc + 2, 1'b1});
    wait_idle();
    if (case_miss_bound > 0)
      $display("INFO case %s: worst miss response %0d cycles after its fill, bound %0d", name, case_miss_worst, case_miss_bound);
    case_miss_bound = 0;
    case_miss_worst = 0;
    if (case_answer_bound > 0)
      $display("INFO case %s: slowest response %0d cycles after its transfer, bound %0d", name, case_answer_worst, case_answer_bound);
    case_answer_bound = 0;
    case_answer_worst = 0;
    case_open_to = -2;
    case_stop_to = -2;
    check_counters(name);
  endtask

  task automatic t_cases();
    int fd;
    string line;
    string name;
    int n;
    if ($value$plusargs("case=%s", name)) begin
      play_case({"tests/cases/", name});
      return;
    end
    fd = $fopen("tests/cases/list.txt", "r");
    if (fd == 0) begin
      fail("tests/cases/list.txt cannot be opened");
      return;
    end
    n = 0;
    while ($fgets(line, fd)) begin
      name = trimmed(line);
      if (name.len() == 0 || name.getc(0) == "#")
        continue;
      play_case({"tests/cases/", name});
      n++;
    end
    $fclose(fd);
    if (n == 0)
      fail("no case played");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": t_workload();
      "collide": t_collide();
      "miss": t_miss();
      "storm": t_storm();
      "outrun": t_outrun();
      "backpressure": t_backpressure();
      "reset": t_reset();
      "apb": t_apb();
      "gather": t_gather();
      "reuse": t_reuse();
      "random": t_random();
      "cases": t_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    for (int b = 0; b < 8; b++) begin
      ch_out_n[b] = 0;
      ch_pf_n[b] = 0;
      ch_pf_worst[b] = 0;
      fp_valid[b] = 0;
      fp_stale[b] = 0;
      crv_q[b] = 0;
      crr_q[b] = 0;
      crd_q[b] = '0;
      ql_high_since[b] = -1;
      ch_ql_hold[b] = 0;
      for (int t = 0; t < 256; t++)
        ch_busy[b][t] = 0;
      for (int s = 0; s < 128; s++) begin
        sl_valid[b][s] = 0;
        slot_out[b][s] = 0;
        slot_last_other[b][s] = -1000;
      end
      bank_last_slot[b] = -1;
    end
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 256; t++) begin
        tag_used[p][t] = 0;
        sb_busy[p][t] = 0;
      end
    set_channels(8);
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("trace_from=%d", trace_from))
      ;
    if ($value$plusargs("trace_to=%d", trace_to))
      ;
    void'($urandom(seed));
    $display("INFO test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    fork
      begin
        #95.0 presetn = 1'b1;
      end
      begin
        tick(48);
        rst_n = 1'b1;
        tick(14);
      end
    join
    while (!presetn)
      tick();
    probe();
    run_test();
    finish();
  end

endmodule
