package vpf_pkg;

  // unit sizes
  localparam int BANKS = 8;
  localparam int PORTS = 2;
  localparam int STREAMS = 8;
  localparam int SLOTS = 128;
  localparam int ENTRIES = 40;

  // in-flight reserve: prefetches stop at PF_STOP_FREE free entries, both load ports stop at DEMAND_STOP_FREE
  localparam int PF_STOP_FREE = 12;
  localparam int DEMAND_STOP_FREE = 8;

  // field widths
  localparam int ADDR_W = 48;
  localparam int SECTOR_W = 42;
  localparam int BANK_ADDR_W = 39;
  localparam int TAG_W = 8;
  localparam int STREAM_W = 4;
  localparam int SEQ_W = 24;
  localparam int ENTRY_W = 6;
  localparam int DATA_W = 512;
  localparam int DIST_W = 8;
  localparam int QLEVEL_W = 4;

  // Assertions check only once a reset has written this mark into their gate. A random or uniform start
  // state holds it with a chance of 1 in 2^32, so a simulation from random state does not check before reset.
  localparam logic [31:0] RESET_MARK = 32'h6b8b_4567;

  // scan chains: four per bank, then the spine's clk chains, then one pclk chain
  localparam int BANK_CHAINS = 4;
  localparam int SPINE_CHAINS = 15;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + SPINE_CHAINS + 1;

  // event kinds on evt_kind
  localparam logic [1:0] EVT_USED = 2'd0;
  localparam logic [1:0] EVT_LATE = 2'd1;
  localparam logic [1:0] EVT_UNUSED = 2'd2;
  localparam logic [1:0] EVT_DROPPED = 2'd3;

  // register defaults
  localparam logic [DIST_W-1:0] DIST_START_RESET = 8'd16;
  localparam logic [DIST_W-1:0] DIST_MIN_RESET = 8'd2;
  localparam logic [DIST_W-1:0] DIST_MAX_RESET = 8'd128;
  localparam logic [QLEVEL_W-1:0] QLEVEL_LIMIT_RESET = 4'd12;

endpackage
