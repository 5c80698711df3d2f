module vpf_top_row
  import vpf_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // returns of the row's two banks
  input  logic [1:0]                        ret_valid,
  input  logic [1:0]                        ret_port,
  input  logic [1:0]                        ret_hit,
  input  logic [1:0][TAG_W-1:0]             ret_tag,
  input  logic [1:0][2:0]                   ret_rid,
  input  logic [1:0][ENTRY_W-1:0]           ret_entry,
  input  logic [1:0][STREAM_W-1:0]          ret_stream,
  input  logic [1:0]                        ret_index,
  input  logic [1:0][DATA_W-1:0]            ret_data,

  // row return registers, one per port, zero while empty
  output logic [PORTS-1:0]                  row_valid,
  output logic [PORTS-1:0]                  row_hit,
  output logic [PORTS-1:0][TAG_W-1:0]       row_tag,
  output logic [PORTS-1:0][2:0]             row_rid,
  output logic [PORTS-1:0][2:0]             row_bank,
  output logic [PORTS-1:0][ENTRY_W-1:0]     row_entry,
  output logic [PORTS-1:0][STREAM_W-1:0]    row_stream,
  output logic [PORTS-1:0]                  row_index,
  output logic [PORTS-1:0][DATA_W-1:0]      row_data,

  // limits for the row's banks
  input  logic [QLEVEL_W-1:0]               cfg_qlevel_limit,
  output logic [1:0][QLEVEL_W-1:0]          bank_qlevel_limit
);

  localparam logic [1:0] ROW_NUMBER = 2'(ROW);

  logic [PORTS-1:0][1:0] select;
  logic [PORTS-1:0]      data_enable;
  logic [PORTS-1:0]      gated_clk;

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    logic [DATA_W-1:0] data_q;

    // at most one bank of the row answers a port in a cycle
    assign select[n][0] = rst_n && ret_valid[0] && (ret_port[0] == 1'(n));
    assign select[n][1] = rst_n && ret_valid[1] && (ret_port[1] == 1'(n));

    always_ff @(posedge clk) begin
      row_valid[n] <= select[n][0] || select[n][1];
      row_hit[n] <= (select[n][0] && ret_hit[0]) || (select[n][1] && ret_hit[1]);
      row_tag[n] <= ({TAG_W{select[n][0]}} & ret_tag[0]) | ({TAG_W{select[n][1]}} & ret_tag[1]);
      row_rid[n] <= ({3{select[n][0]}} & ret_rid[0]) | ({3{select[n][1]}} & ret_rid[1]);
      row_bank[n] <= {{2{select[n][0] || select[n][1]}} & ROW_NUMBER, select[n][1]};
      row_entry[n] <= ({ENTRY_W{select[n][0]}} & ret_entry[0]) | ({ENTRY_W{select[n][1]}} & ret_entry[1]);
      row_stream[n] <= ({STREAM_W{select[n][0]}} & ret_stream[0]) | ({STREAM_W{select[n][1]}} & ret_stream[1]);
      row_index[n] <= (select[n][0] && ret_index[0]) || (select[n][1] && ret_index[1]);
    end

    // data clocked when a response arrives, once more to clear it, and in reset
    assign data_enable[n] = select[n][0] || select[n][1] || row_valid[n] || !rst_n;

    vpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[n])
    );

    always_ff @(posedge gated_clk[n]) begin
      data_q <= ({DATA_W{select[n][0]}} & ret_data[0]) | ({DATA_W{select[n][1]}} & ret_data[1]);
    end

    assign row_data[n] = data_q;
  end

  // limit copies beside the banks
  always_ff @(posedge clk) begin
    bank_qlevel_limit <= {2{cfg_qlevel_limit}};
  end

endmodule
