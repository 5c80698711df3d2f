package vpf_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_DIST_START = 12'h014;
  localparam logic [11:0] REG_DIST_MIN = 12'h018;
  localparam logic [11:0] REG_DIST_MAX = 12'h01C;
  localparam logic [11:0] REG_QLEVEL_LIMIT = 12'h020;
  localparam logic [11:0] REG_HITS = 12'h040;
  localparam logic [11:0] REG_MISSES = 12'h044;
  localparam logic [11:0] REG_DEMAND_SENT = 12'h048;
  localparam logic [11:0] REG_PF_SENT = 12'h04C;
  localparam logic [11:0] REG_USED = 12'h050;
  localparam logic [11:0] REG_LATE = 12'h054;
  localparam logic [11:0] REG_UNUSED = 12'h058;
  localparam logic [11:0] REG_DROPPED = 12'h05C;
  localparam logic [11:0] REG_GATHER_DROPPED = 12'h060;
  localparam logic [11:0] REG_STALE_FILLS = 12'h064;
  localparam logic [11:0] REG_DESCRIPTORS = 12'h068;
  localparam logic [11:0] REG_REPLAYS = 12'h06C;
  localparam logic [31:0] ID_VALUE = 32'h5650_4601;

  // index tables live in this 16 MB region, in four patterns of 1 MB each
  localparam logic [23:0] INDEX_REGION = 24'h000030;

  typedef struct {
    logic [47:0] base;
    int          stride;
    int          size;
    int          length;
    bit          gather;
    int          stream;
  } desc_t;

  function automatic logic [63:0] mix64(logic [63:0] x);
    /*verilator no_inline_task*/
    x = x ^ (x >> 31);
    x = x * 64'hD6E8_FEB8_6659_FD93;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x;
  endfunction

  // slot addr[15:9] ^ {addr[16], addr[22:17]}
  function automatic int slot_of(logic [41:0] sector);
    /*verilator no_inline_task*/
    return int'(sector[9:3] ^ {sector[10], sector[16:11]});
  endfunction

  function automatic bit is_index_sector(logic [41:0] sector);
    /*verilator no_inline_task*/
    return sector[41:18] == INDEX_REGION;
  endfunction

  // index j of an index-table sector
  function automatic logic [31:0] index_word(logic [41:0] sector, int j);
    /*verilator no_inline_task*/
    logic [1:0] pattern;
    logic [31:0] q;
    pattern = sector[15:14];
    q = {18'd0, sector[13:0]};
    case (pattern)
      2'd0: return 32'd8 * (q * 32'd16 + 32'(j));
      2'd1: return 32'd64 * (q * 32'd16 + 32'(j));
      2'd2: return q * 32'd16 + 32'(j);
      default: return 32'(mix64({22'd0, sector} * 64'd17 + 64'(j))) & 32'h000F_FFFF;
    endcase
  endfunction

  // memory content of a sector; epoch changes at every clk-domain reset
  function automatic logic [511:0] mem_data(logic [41:0] sector, int unsigned epoch);
    /*verilator no_inline_task*/
    logic [511:0] d;
    if (is_index_sector(sector)) begin
      for (int j = 0; j < 16; j++)
        d[32*j +: 32] = index_word(sector, j);
      return d;
    end
    for (int i = 0; i < 8; i++)
      d[64*i +: 64] = mix64({22'd0, sector} * 64'h9E37_79B9_7F4A_7C15 + 64'(i + 1) * 64'h94D0_49BB_1331_11EB + 64'(epoch) * 64'h2545_F491_4F6C_DD1D);
    return d;
  endfunction

  function automatic logic [127:0] desc_word(desc_t d);
    /*verilator no_inline_task*/
    logic [127:0] w;
    w = '0;
    w[47:0] = d.base;
    w[79:48] = d.stride;
    w[81:80] = d.size[1:0];
    w[97:82] = d.length[15:0];
    w[98] = d.gather;
    w[102:99] = d.stream[3:0];
    return w;
  endfunction

  function automatic desc_t desc_of(logic [127:0] w);
    /*verilator no_inline_task*/
    desc_t d;
    d.base = w[47:0];
    d.stride = $signed(w[79:48]);
    d.size = int'(w[81:80]);
    d.length = int'(w[97:82]);
    d.gather = w[98];
    d.stream = int'(w[102:99]);
    return d;
  endfunction

  // sectors that a strided descriptor may prefetch
  function automatic bit desc_covers(desc_t d, logic [41:0] sector);
    /*verilator no_inline_task*/
    longint first;
    longint last;
    longint base;
    longint target;
    longint i0;
    longint addr;
    if (d.gather || d.length == 0 || d.stream >= vpf_pkg::STREAMS)
      return 0;
    base = longint'(d.base);
    first = base >>> 6;
    last = (base + longint'(d.length - 1) * longint'(d.stride)) >>> 6;
    target = longint'(sector);
    if (d.stride < 64 && d.stride > -64) begin
      if (first <= last)
        return target >= first && target <= last;
      return target >= last && target <= first;
    end
    i0 = (target * 64 - base) / longint'(d.stride);
    for (longint i = i0 - 1; i <= i0 + 1; i++) begin
      if (i >= 0 && i < longint'(d.length)) begin
        addr = base + i * longint'(d.stride);
        if ((addr >>> 6) == target)
          return 1;
      end
    end
    return 0;
  endfunction

endpackage
