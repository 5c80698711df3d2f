module vpf_top
  import vpf_pkg::*;
(
  // clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // load port 0
  input  logic                   ld0_req_valid,
  output logic                   ld0_req_ready,
  input  logic [63:0]            ld0_req_data,
  output logic                   ld0_rsp_valid,
  input  logic                   ld0_rsp_ready,
  output logic [DATA_W-1:0]      ld0_rsp_data,
  output logic [TAG_W-1:0]       ld0_rsp_tag,

  // load port 1
  input  logic                   ld1_req_valid,
  output logic                   ld1_req_ready,
  input  logic [63:0]            ld1_req_data,
  output logic                   ld1_rsp_valid,
  input  logic                   ld1_rsp_ready,
  output logic [DATA_W-1:0]      ld1_rsp_data,
  output logic [TAG_W-1:0]       ld1_rsp_tag,

  // descriptors
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [127:0]           desc_data,

  // channel 0
  output logic                   ch0_req_valid,
  input  logic                   ch0_req_ready,
  output logic [55:0]            ch0_req_data,
  input  logic                   ch0_fill_valid,
  output logic                   ch0_fill_ready,
  input  logic [DATA_W-1:0]      ch0_fill_data,
  input  logic [7:0]             ch0_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch0_qlevel,

  // channel 1
  output logic                   ch1_req_valid,
  input  logic                   ch1_req_ready,
  output logic [55:0]            ch1_req_data,
  input  logic                   ch1_fill_valid,
  output logic                   ch1_fill_ready,
  input  logic [DATA_W-1:0]      ch1_fill_data,
  input  logic [7:0]             ch1_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch1_qlevel,

  // channel 2
  output logic                   ch2_req_valid,
  input  logic                   ch2_req_ready,
  output logic [55:0]            ch2_req_data,
  input  logic                   ch2_fill_valid,
  output logic                   ch2_fill_ready,
  input  logic [DATA_W-1:0]      ch2_fill_data,
  input  logic [7:0]             ch2_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch2_qlevel,

  // channel 3
  output logic                   ch3_req_valid,
  input  logic                   ch3_req_ready,
  output logic [55:0]            ch3_req_data,
  input  logic                   ch3_fill_valid,
  output logic                   ch3_fill_ready,
  input  logic [DATA_W-1:0]      ch3_fill_data,
  input  logic [7:0]             ch3_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch3_qlevel,

  // channel 4
  output logic                   ch4_req_valid,
  input  logic                   ch4_req_ready,
  output logic [55:0]            ch4_req_data,
  input  logic                   ch4_fill_valid,
  output logic                   ch4_fill_ready,
  input  logic [DATA_W-1:0]      ch4_fill_data,
  input  logic [7:0]             ch4_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch4_qlevel,

  // channel 5
  output logic                   ch5_req_valid,
  input  logic                   ch5_req_ready,
  output logic [55:0]            ch5_req_data,
  input  logic                   ch5_fill_valid,
  output logic                   ch5_fill_ready,
  input  logic [DATA_W-1:0]      ch5_fill_data,
  input  logic [7:0]             ch5_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch5_qlevel,

  // channel 6
  output logic                   ch6_req_valid,
  input  logic                   ch6_req_ready,
  output logic [55:0]            ch6_req_data,
  input  logic                   ch6_fill_valid,
  output logic                   ch6_fill_ready,
  input  logic [DATA_W-1:0]      ch6_fill_data,
  input  logic [7:0]             ch6_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch6_qlevel,

  // channel 7
  output logic                   ch7_req_valid,
  input  logic                   ch7_req_ready,
  output logic [55:0]            ch7_req_data,
  input  logic                   ch7_fill_valid,
  output logic                   ch7_fill_ready,
  input  logic [DATA_W-1:0]      ch7_fill_data,
  input  logic [7:0]             ch7_fill_tag,
  input  logic [QLEVEL_W-1:0]    ch7_qlevel,

  // apb
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
