module vpf_top_port
  import vpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // load request
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [63:0]            req_data,

  // flow control
  input  logic                   go,
  input  logic                   go_next,
  input  logic                   hold,
  input  logic                   stop,
  input  logic                   stop_next,

  // hit responses discarded at the port response register
  input  logic                   discard,
  input  logic [2:0]             discard_rid,
  output logic                   replayed,

  // port request register and its next state
  output logic                   next_valid,
  output logic [2:0]             next_bank,
  output logic                   port_valid,
  output logic [BANK_ADDR_W-1:0] port_addr,
  output logic [TAG_W-1:0]       port_tag,
  output logic [2:0]             port_rid,
  output logic [STREAM_W-1:0]    port_stream,
  output logic                   port_index
);

  localparam int REQ_W = 3 + BANK_ADDR_W + TAG_W + STREAM_W + 1;

  logic             ready_q;
  logic             accept;
  logic             replay_load;
  logic [REQ_W-1:0] request_in;
  logic [REQ_W-1:0] load_data;
  logic [REQ_W-1:0] port_data;
  logic [2:0]       port_bank;

  logic [REQ_W-1:0] history [8];
  logic [2:0]       history_ptr;

  logic [REQ_W-1:0] fifo [8];
  logic [2:0]       fifo_read_ptr;
  logic [2:0]       fifo_write_ptr;
  logic [3:0]       fifo_count;
  logic [3:0]       fifo_count_next;
  logic             discard_q;
  logic [2:0]       discard_rid_q;

  // new request fields
  assign request_in = {req_data[8:6], req_data[47:9], req_data[55:48], req_data[59:56], req_data[60]};

  // replays go first and keep req_ready low until sent
  assign req_ready = ready_q && !hold;
  assign accept = req_valid && req_ready;
  assign replay_load = go && !stop && (fifo_count != 4'd0) && !hold;
  assign load_data = replay_load ? fifo[fifo_read_ptr] : request_in;

  assign next_valid = rst_n && (hold ? port_valid : (accept || replay_load));
  assign next_bank = hold ? port_bank : load_data[REQ_W-1 -: 3];

  always_ff @(posedge clk) begin
    port_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    if (!hold && (accept || replay_load)) begin
      port_data <= load_data;
      port_rid <= history_ptr;
    end
  end

  assign {port_bank, port_addr, port_tag, port_stream, port_index} = port_data;

  // history of the last 8 requests sent, indexed by rid
  always_ff @(posedge clk) begin
    if (!rst_n)
      history_ptr <= 3'd0;
    else if (!hold && (accept || replay_load))
      history_ptr <= history_ptr + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!hold && (accept || replay_load))
      history[history_ptr] <= load_data;
  end

  // replay queue, filled one cycle after the discard
  always_ff @(posedge clk) begin
    if (!rst_n)
      discard_q <= 1'b0;
    else
      discard_q <= discard;
  end

  always_ff @(posedge clk) begin
    discard_rid_q <= discard_rid;
  end

  always_ff @(posedge clk) begin
    if (discard_q)
      fifo[fifo_write_ptr] <= history[discard_rid_q];
  end

  assign fifo_count_next = fifo_count + {3'd0, discard_q} - {3'd0, replay_load};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_ptr <= 3'd0;
      fifo_write_ptr <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (discard_q)
        fifo_write_ptr <= fifo_write_ptr + 3'd1;
      if (replay_load)
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      fifo_count <= fifo_count_next;
    end
  end

  assign replayed = discard_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= go_next && !stop_next && (fifo_count_next == 4'd0) && !discard;
  end

  // the port holds at most eight requests on their way, so the queue cannot overflow
  replay_room: assert property (@(posedge clk) disable iff (!rst_n) !discard_q || (fifo_count != 4'd8) || replay_load);

endmodule
