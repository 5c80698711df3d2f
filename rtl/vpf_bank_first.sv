module vpf_bank_first #(
  parameter int WIDTH = 40,
  parameter int LEVELS = 6,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0]   request,
  output logic               any,
  output logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  logic [LEVELS:0][WIDTH-1:0] prefix;

  // or-prefix in log depth
  assign prefix[0] = request;
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= (1 << level)) begin : g_join
        assign prefix[level+1][position] = prefix[level][position] | prefix[level][position-(1<<level)];
      end else begin : g_pass
        assign prefix[level+1][position] = prefix[level][position];
      end
    end
  end

  assign any = prefix[LEVELS][WIDTH-1];
  assign onehot[0] = request[0];
  for (genvar position = 1; position < WIDTH; position++) begin : g_onehot
    assign onehot[position] = request[position] & ~prefix[LEVELS][position-1];
  end

  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (onehot[position])
        index = index | INDEX_W'(position);
    end
  end

endmodule
