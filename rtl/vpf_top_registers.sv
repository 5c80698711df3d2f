module vpf_top_registers
  import vpf_pkg::*;
#(
  parameter int COUNTERS = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // access from the apb side, held stable while request is 1
  input  logic                      request,
  input  logic [4:0]                access_word,
  input  logic                      access_write,
  input  logic [7:0]                access_wdata,
  input  logic                      access_wstrb,
  output logic                      acknowledge,
  output logic [31:0]               access_rdata,
  output logic                      access_error,

  // counters in register order from HITS
  input  logic [COUNTERS-1:0][31:0] count,

  // limits
  output logic                      cfg_pf_enable,
  output logic                      cfg_gather_enable,
  output logic [DIST_W-1:0]         cfg_dist_start,
  output logic [DIST_W-1:0]         cfg_dist_min,
  output logic [DIST_W-1:0]         cfg_dist_max,
  output logic [QLEVEL_W-1:0]       cfg_qlevel_limit
);

  localparam logic [4:0] WORD_CTRL = 5'h04;
  localparam logic [4:0] WORD_DIST_START = 5'h05;
  localparam logic [4:0] WORD_DIST_MIN = 5'h06;
  localparam logic [4:0] WORD_DIST_MAX = 5'h07;
  localparam logic [4:0] WORD_QLEVEL_LIMIT = 5'h08;
  localparam logic [4:0] WORD_COUNT = 5'h10;

  logic              request_sync;
  logic              armed;
  logic              access;
  logic              write;
  logic [DIST_W-1:0] distance;
  logic [31:0]       read_value;
  logic [4:0]        count_word;

  vpf_sync u_sync_request (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // a request already high when this domain leaves reset is answered with an error
  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (!request_sync)
      armed <= 1'b1;
  end

  assign access = request_sync && !acknowledge;
  assign write = access && armed && access_write && access_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      access_rdata <= armed ? read_value : 32'd0;
      access_error <= !armed;
    end
  end

  // limits; a distance written as 0 holds 1
  assign distance = (access_wdata == 8'd0) ? 8'd1 : access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pf_enable <= 1'b1;
      cfg_gather_enable <= 1'b1;
      cfg_dist_start <= DIST_START_RESET;
      cfg_dist_min <= DIST_MIN_RESET;
      cfg_dist_max <= DIST_MAX_RESET;
      cfg_qlevel_limit <= QLEVEL_LIMIT_RESET;
    end else if (write) begin
      case (access_word)
        WORD_CTRL: begin
          cfg_pf_enable <= access_wdata[0];
          cfg_gather_enable <= access_wdata[1];
        end
        WORD_DIST_START: cfg_dist_start <= distance;
        WORD_DIST_MIN: cfg_dist_min <= distance;
        WORD_DIST_MAX: cfg_dist_max <= distance;
        WORD_QLEVEL_LIMIT: cfg_qlevel_limit <= access_wdata[QLEVEL_W-1:0];
        default: ;
      endcase
    end
  end

  // read data
  assign count_word = access_word - WORD_COUNT;

  always_comb begin
    case (access_word)
      WORD_CTRL: read_value = {30'd0, cfg_gather_enable, cfg_pf_enable};
      WORD_DIST_START: read_value = {24'd0, cfg_dist_start};
      WORD_DIST_MIN: read_value = {24'd0, cfg_dist_min};
      WORD_DIST_MAX: read_value = {24'd0, cfg_dist_max};
      WORD_QLEVEL_LIMIT: read_value = {28'd0, cfg_qlevel_limit};
      default: read_value = (access_word[4] && (count_word < 5'(COUNTERS))) ? count[count_word[3:0]] : 32'd0;
    endcase
  end

endmodule
