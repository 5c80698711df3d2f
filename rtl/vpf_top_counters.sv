module vpf_top_counters
  import vpf_pkg::*;
#(
  parameter int COUNTERS = 12
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // bank pulses and reports
  input  logic [BANKS-1:0]                 evt_hit,
  input  logic [BANKS-1:0]                 evt_miss,
  input  logic [BANKS-1:0]                 evt_demand_sent,
  input  logic [BANKS-1:0]                 evt_pf_sent,
  input  logic [BANKS-1:0]                 evt_stale_fill,
  input  logic [BANKS-1:0]                 evt_valid,
  input  logic [BANKS-1:0][1:0]            evt_kind,

  // engine and port pulses
  input  logic [BANKS-1:0]                 gather_dropped,
  input  logic                             descriptor,
  input  logic [PORTS-1:0]                 replayed,

  // in register order from HITS
  output logic [COUNTERS-1:0][31:0]        count
);

  logic [COUNTERS-1:0][BANKS-1:0] pulse;
  logic [COUNTERS-1:0][BANKS-1:0] pulse_q;
  logic [COUNTERS-1:0][3:0]       increment_q;

  function automatic logic [3:0] population(input logic [BANKS-1:0] bits);
    population = 4'd0;
    for (int b = 0; b < BANKS; b++)
      population = population + {3'd0, bits[b]};
  endfunction

  always_comb begin
    pulse = '0;
    pulse[0] = evt_hit;
    pulse[1] = evt_miss;
    pulse[2] = evt_demand_sent;
    pulse[3] = evt_pf_sent;
    for (int b = 0; b < BANKS; b++) begin
      pulse[4][b] = evt_valid[b] && (evt_kind[b] == EVT_USED);
      pulse[5][b] = evt_valid[b] && (evt_kind[b] == EVT_LATE);
      pulse[6][b] = evt_valid[b] && (evt_kind[b] == EVT_UNUSED);
      pulse[7][b] = evt_valid[b] && (evt_kind[b] == EVT_DROPPED);
    end
    pulse[8] = gather_dropped;
    pulse[9] = evt_stale_fill;
    pulse[10][0] = descriptor;
    pulse[11][PORTS-1:0] = replayed;
  end

  // pulse register, sum register, then the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_q <= '0;
      increment_q <= '0;
      count <= '0;
    end else begin
      pulse_q <= pulse;
      for (int c = 0; c < COUNTERS; c++) begin
        increment_q[c] <= population(pulse_q[c]);
        count[c] <= count[c] + {28'd0, increment_q[c]};
      end
    end
  end

endmodule
