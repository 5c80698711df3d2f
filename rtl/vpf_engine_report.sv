module vpf_engine_report
  import vpf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // bank report registers
  input  logic [BANKS-1:0]                    evt_valid,
  input  logic [BANKS-1:0][1:0]               evt_kind,
  input  logic [BANKS-1:0][STREAM_W-1:0]      evt_stream,
  input  logic [BANKS-1:0][SEQ_W-1:0]         evt_seq,

  // streams that count reports, and their generations
  input  logic [STREAMS-1:0]                  reporting,
  input  logic [STREAMS-1:0][7:0]             generation,

  // spine report register
  output logic [STREAMS-1:0][BANKS-1:0]       report_match,
  output logic [BANKS-1:0]                    report_used,
  output logic [BANKS-1:0]                    report_unused,
  output logic [BANKS-1:0]                    report_late
);

  logic [STREAMS-1:0][BANKS-1:0]              match_next;

  // a report counts when its generation is its stream's current one
  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      for (int b = 0; b < BANKS; b++)
        match_next[s][b] = evt_valid[b] && reporting[s] && evt_stream[b] == STREAM_W'(s) && evt_seq[b][SEQ_W-1:SEQ_W-8] == generation[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_match <= '0;
    end else begin
      report_match <= match_next;
    end
  end

  // kinds are only read together with a match bit
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      report_used[b] <= evt_kind[b] == EVT_USED;
      report_unused[b] <= evt_kind[b] == EVT_UNUSED;
      report_late[b] <= evt_kind[b] == EVT_LATE;
    end
  end

endmodule
