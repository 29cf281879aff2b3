// Die reset distribution

module reset_control
  import rast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    input_enable,
  output logic                    relay_reset_n,
  output logic                    unit_reset_n,
  output logic [TILE_COLUMNS-1:0] column_reset_n
);

  // The pin goes through three registers: one at the west edge, one at the die middle and a last
  // one that drives the top's units. Each tile column gets its own copy of the last register, which
  // placement puts beside the column's two notches, since one register cannot reach the east tiles
  // within a cycle. All of them therefore enter and leave reset at the same edge, and a one-cycle
  // pulse clears every queue together.
  logic sample_n;
  logic relay_n;

  always_ff @(posedge clk) begin
    sample_n <= rst_n;
    relay_n <= sample_n;
  end

  // Keep the top's register and the column copies apart, because Yosys merges equal registers that
  // are kept only by name
  (* keep *) always_ff @(posedge clk) begin
    unit_reset_n <= relay_n;
  end

  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_column
    (* keep *) always_ff @(posedge clk) begin
      column_reset_n[column] <= relay_n;
    end
  end

  assign relay_reset_n = relay_n;

  // Open the figure port only while no low sample is still in the chain
  assign input_enable = rst_n & sample_n & relay_n;

endmodule
