module vpf_bank_slot_bits
  import vpf_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // updates
  input  logic       fill_write,
  input  logic [6:0] fill_slot,
  input  logic       fill_used,
  input  logic       hit_set,
  input  logic [6:0] hit_slot,

  // reads
  input  logic [6:0] lookup_slot,
  output logic       lookup_valid,
  input  logic [6:0] check_slot,
  output logic       check_used,
  input  logic [6:0] replace_slot,
  output logic       replace_valid,
  output logic       replace_used
);

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] used;
  logic             hit_held;
  logic [6:0]       hit_held_slot;

  // a hit comes late from the tag compare, so it is registered and marks its slot one edge later. The
  // reads see it in between, and a fill of that slot at the hit's edge cancels it.
  always_ff @(posedge clk) begin
    if (reset)
      hit_held <= 1'b0;
    else
      hit_held <= hit_set && !(fill_write && fill_slot == hit_slot);
    hit_held_slot <= hit_slot;
  end

  // a fill decides the used bit of its own slot, ahead of a hit on the sector it replaces
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset) begin
        valid[slot] <= 1'b0;
        used[slot] <= 1'b0;
      end else if (fill_write && fill_slot == 7'(slot)) begin
        valid[slot] <= 1'b1;
        used[slot] <= fill_used;
      end else if (hit_held && hit_held_slot == 7'(slot)) begin
        used[slot] <= 1'b1;
      end
    end
  end

  assign lookup_valid = valid[lookup_slot];
  assign check_used = used[check_slot] || (hit_held && hit_held_slot == check_slot);
  assign replace_valid = valid[replace_slot];
  assign replace_used = used[replace_slot] || (hit_held && hit_held_slot == replace_slot);

endmodule
