// Die reset distribution

module reset_control
  import rast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    input_enable,
  output logic                    relay_reset_n,
  output logic                    unit_reset_n,
  output logic [TILES-1:0]        tile_reset_n
);

  // The pin goes through three registers: one at the west edge, one at the die middle and a last
  // one that drives the top's units. Each tile gets its own copy of the last register, which the
  // floorplan puts at its notch, since one register cannot reach the east tiles within a cycle. All
  // of them therefore enter and leave reset at the same edge, and a one-cycle pulse clears every
  // queue together.
  logic sample_n;
  logic relay_n;

  always_ff @(posedge clk) begin
    sample_n <= rst_n;
    relay_n <= sample_n;
  end

  // Keep the top's register and the tile copies apart, because Yosys merges equal registers that
  // are kept only by name
  (* keep *) always_ff @(posedge clk) begin
    unit_reset_n <= relay_n;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    (* keep *) always_ff @(posedge clk) begin
      tile_reset_n[tile] <= relay_n;
    end
  end

  assign relay_reset_n = relay_n;

  // Open the figure port only while no low sample is still in the chain
  assign input_enable = rst_n & sample_n & relay_n;

endmodule
