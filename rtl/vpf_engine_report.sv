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

  // descriptor windows
  input  logic [STREAMS-1:0][SEQ_W-1:0]       start_seq,
  input  logic [STREAMS-1:0][SEQ_W-1:0]       next_seq,

  // spine report register
  output logic [STREAMS-1:0][BANKS-1:0]       report_match,
  output logic [BANKS-1:0]                    report_unused,
  output logic [BANKS-1:0]                    report_late
);

  logic [(1<<STREAM_W)-1:0]                   forward;
  logic [(1<<STREAM_W)-1:0][SEQ_W-1:0]        window_start;
  logic [(1<<STREAM_W)-1:0][SEQ_W-1:0]        window_end;
  logic [BANKS-1:0]                           above_start;
  logic [BANKS-1:0]                           below_end;
  logic [BANKS-1:0]                           in_window;
  logic [STREAMS-1:0][BANKS-1:0]              match_next;

  // each report is compared with its own stream's window [start_seq, next_seq), modulo the counter width
  always_comb begin
    forward = '0;
    window_start = '0;
    window_end = '0;
    for (int s = 0; s < STREAMS; s++) begin
      forward[s] = start_seq[s] <= next_seq[s];
      window_start[s] = start_seq[s];
      window_end[s] = next_seq[s];
    end
    for (int b = 0; b < BANKS; b++) begin
      above_start[b] = evt_seq[b] >= window_start[evt_stream[b]];
      below_end[b] = evt_seq[b] < window_end[evt_stream[b]];
      in_window[b] = forward[evt_stream[b]] ? above_start[b] && below_end[b] : above_start[b] || below_end[b];
    end
    for (int s = 0; s < STREAMS; s++)
      for (int b = 0; b < BANKS; b++)
        match_next[s][b] = evt_valid[b] && evt_stream[b] == STREAM_W'(s) && in_window[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_match <= '0;
      report_unused <= '0;
      report_late <= '0;
    end else begin
      report_match <= match_next;
      for (int b = 0; b < BANKS; b++) begin
        report_unused[b] <= evt_valid[b] && evt_kind[b] == EVT_UNUSED;
        report_late[b] <= evt_valid[b] && evt_kind[b] == EVT_LATE;
      end
    end
  end

endmodule
