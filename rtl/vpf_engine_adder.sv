module vpf_engine_adder #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LOW_W = WIDTH / 2;
  localparam int HIGH_W = WIDTH - LOW_W;

  logic [LOW_W:0]  low;
  logic [HIGH_W:0] high_zero;
  logic [HIGH_W:0] high_one;

  // carry select at the middle, so the carry chain is half the width
  always_comb begin
    low = {1'b0, a[LOW_W-1:0]} + {1'b0, b[LOW_W-1:0]} + (LOW_W+1)'(carry_in);
    high_zero = {1'b0, a[WIDTH-1:LOW_W]} + {1'b0, b[WIDTH-1:LOW_W]};
    high_one = {1'b0, a[WIDTH-1:LOW_W]} + {1'b0, b[WIDTH-1:LOW_W]} + (HIGH_W+1)'(1);
    {carry_out, sum} = {low[LOW_W] ? high_one : high_zero, low[LOW_W-1:0]};
  end

endmodule
