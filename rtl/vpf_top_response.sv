module vpf_top_response
  import vpf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // this port's row return registers
  input  logic [3:0]                     row_valid,
  input  logic [3:0]                     row_hit,
  input  logic [3:0][TAG_W-1:0]          row_tag,
  input  logic [3:0][2:0]                row_rid,
  input  logic [3:0][2:0]                row_bank,
  input  logic [3:0][ENTRY_W-1:0]        row_entry,
  input  logic [3:0][STREAM_W-1:0]       row_stream,
  input  logic [3:0]                     row_index,
  input  logic [3:0][DATA_W-1:0]         row_data,

  // load response
  output logic                           rsp_valid,
  input  logic                           rsp_ready,
  output logic [DATA_W-1:0]              rsp_data,
  output logic [TAG_W-1:0]               rsp_tag,

  // register held at the last edge, for the grants
  output logic                           stalled,

  // hit responses to replay
  output logic                           discard,
  output logic [2:0]                     discard_rid,

  // miss responses to acknowledge
  output logic                           ack_valid,
  output logic [2:0]                     ack_bank,
  output logic [ENTRY_W-1:0]             ack_entry,
  output logic                           ack_taken,

  // response transfer, for index loads
  output logic                           snoop_valid,
  output logic                           snoop_index,
  output logic [STREAM_W-1:0]            snoop_stream,
  output logic [DATA_W-1:0]              snoop_data
);

  logic                bus_valid;
  logic                bus_hit;
  logic [TAG_W-1:0]    bus_tag;
  logic [STREAM_W-1:0] bus_stream;
  logic                bus_index;
  logic [DATA_W-1:0]   bus_data;

  logic                free;
  logic                load_response;
  logic [STREAM_W-1:0] rsp_stream;
  logic                rsp_index;
  logic                response_clk;

  // merge of the four rows
  assign bus_valid = |row_valid;
  assign bus_hit = |row_hit;
  assign bus_tag = row_tag[0] | row_tag[1] | row_tag[2] | row_tag[3];
  assign bus_stream = row_stream[0] | row_stream[1] | row_stream[2] | row_stream[3];
  assign bus_index = |row_index;
  assign bus_data = row_data[0] | row_data[1] | row_data[2] | row_data[3];

  // a response meeting a full register is dropped: a hit is replayed, a miss goes back to its bank
  assign free = !rsp_valid || rsp_ready;
  assign load_response = free && bus_valid;
  assign discard = bus_valid && bus_hit && !free;
  assign discard_rid = row_rid[0] | row_rid[1] | row_rid[2] | row_rid[3];
  assign ack_valid = bus_valid && !bus_hit;
  assign ack_bank = row_bank[0] | row_bank[1] | row_bank[2] | row_bank[3];
  assign ack_entry = row_entry[0] | row_entry[1] | row_entry[2] | row_entry[3];
  assign ack_taken = free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      stalled <= 1'b0;
    end else begin
      rsp_valid <= load_response || !free;
      stalled <= !free;
    end
  end

  always_ff @(posedge clk) begin
    if (load_response) begin
      rsp_tag <= bus_tag;
      rsp_stream <= bus_stream;
      rsp_index <= bus_index;
    end
  end

  // wide data register
  vpf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= bus_data;
  end

  // snoop at each response transfer
  assign snoop_valid = rsp_valid && rsp_ready;
  assign snoop_index = rsp_index;
  assign snoop_stream = rsp_stream;
  assign snoop_data = rsp_data;

endmodule
