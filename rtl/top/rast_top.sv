// Homburg-RAST die

module rast_top
  import rast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    fig_valid,
  output logic                    fig_ready,
  input  logic [PACKET_BITS-1:0]  fig_data,

  output logic                    pix_valid,
  input  logic                    pix_ready,
  output logic                    pix_last,
  output logic [DIE_PIX_BITS-1:0] pix_data,

  input  logic [DIE_CHAINS-1:0]   scan_in,
  output logic [DIE_CHAINS-1:0]   scan_out,
  input  logic                    scan_en,
  input  logic                    test_mode
);

  // Clock gates run in shift and capture
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Reset distribution
  logic input_enable;
  logic relay_reset_n;
  logic unit_reset_n;
  logic [TILES-1:0] tile_reset_n;

  reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .input_enable(input_enable),
    .relay_reset_n(relay_reset_n),
    .unit_reset_n(unit_reset_n),
    .tile_reset_n(tile_reset_n)
  );

  // Figure port
  logic                   packet_valid;
  logic                   packet_ready;
  logic [PACKET_BITS-1:0] packet_data;

  die_input u_die_input (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(unit_reset_n),
    .input_enable(input_enable),
    .fig_valid(fig_valid),
    .fig_ready(fig_ready),
    .fig_data(fig_data),
    .out_valid(packet_valid),
    .out_ready(packet_ready),
    .out_data(packet_data)
  );

  // Binning
  logic                   binned_valid;
  logic                   binned_ready;
  logic [PACKET_BITS-1:0] binned_data;
  logic [TILES-1:0]       binned_tiles;

  figure_binner u_figure_binner (
    .clk(clk),
    .reset_n(unit_reset_n),
    .test_enable(test_enable),
    .in_valid(packet_valid),
    .in_ready(packet_ready),
    .in_data(packet_data),
    .out_valid(binned_valid),
    .out_ready(binned_ready),
    .out_data(binned_data),
    .out_tiles(binned_tiles)
  );

  // Spine broadcast
  logic [TILES-1:0]       tile_fig_valid;
  logic [TILES-1:0]       tile_fig_ready;
  logic [PACKET_BITS-1:0] tile_fig_data;

  figure_spine u_figure_spine (
    .clk(clk),
    .reset_n(unit_reset_n),
    .test_enable(test_enable),
    .in_valid(binned_valid),
    .in_ready(binned_ready),
    .in_data(binned_data),
    .in_tiles(binned_tiles),
    .tile_valid(tile_fig_valid),
    .tile_ready(tile_fig_ready),
    .tile_data(tile_fig_data)
  );

  // Pixel gather
  logic [TILES-1:0]                    tile_pix_valid;
  logic [TILES-1:0]                    tile_pix_ready;
  logic [TILES-1:0]                    tile_pix_last;
  logic [TILES-1:0][TILE_PIX_BITS-1:0] tile_pix_data;

  pixel_gather u_pixel_gather (
    .clk(clk),
    .reset_n(unit_reset_n),
    .reset_next_n(relay_reset_n),
    .test_enable(test_enable),
    .tile_valid(tile_pix_valid),
    .tile_ready(tile_pix_ready),
    .tile_last(tile_pix_last),
    .tile_data(tile_pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_last(pix_last),
    .pix_data(pix_data)
  );

  // Scan inputs
  // Register each die chain's input twice ahead of its tile, once near the west pin and once near
  // the tile, so that the tile's first chain is fed by the same register in the RTL and in the
  // stitched netlist, and no hop crosses the die within a core cycle.
  logic [DIE_CHAINS-1:0] scan_in_sample;
  logic [DIE_CHAINS-1:0] scan_in_q;

  always_ff @(posedge clk) begin
    scan_in_sample <= scan_in;
    scan_in_q <= scan_in_sample;
  end

  // Tiles
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  rast_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_reset_n[0]),
    .fig_valid(tile_fig_valid[0]),
    .fig_ready(tile_fig_ready[0]),
    .fig_data(tile_fig_data),
    .pix_valid(tile_pix_valid[0]),
    .pix_ready(tile_pix_ready[0]),
    .pix_last(tile_pix_last[0]),
    .pix_data(tile_pix_data[0]),
    .scan_in({tile_scan_out[0][2], scan_in_q[1], tile_scan_out[0][0], scan_in_q[0]}),
    .scan_out(tile_scan_out[0]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  rast_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_reset_n[1]),
    .fig_valid(tile_fig_valid[1]),
    .fig_ready(tile_fig_ready[1]),
    .fig_data(tile_fig_data),
    .pix_valid(tile_pix_valid[1]),
    .pix_ready(tile_pix_ready[1]),
    .pix_last(tile_pix_last[1]),
    .pix_data(tile_pix_data[1]),
    .scan_in({tile_scan_out[1][2], scan_in_q[3], tile_scan_out[1][0], scan_in_q[2]}),
    .scan_out(tile_scan_out[1]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  rast_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_reset_n[2]),
    .fig_valid(tile_fig_valid[2]),
    .fig_ready(tile_fig_ready[2]),
    .fig_data(tile_fig_data),
    .pix_valid(tile_pix_valid[2]),
    .pix_ready(tile_pix_ready[2]),
    .pix_last(tile_pix_last[2]),
    .pix_data(tile_pix_data[2]),
    .scan_in({tile_scan_out[2][2], scan_in_q[5], tile_scan_out[2][0], scan_in_q[4]}),
    .scan_out(tile_scan_out[2]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  rast_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_reset_n[3]),
    .fig_valid(tile_fig_valid[3]),
    .fig_ready(tile_fig_ready[3]),
    .fig_data(tile_fig_data),
    .pix_valid(tile_pix_valid[3]),
    .pix_ready(tile_pix_ready[3]),
    .pix_last(tile_pix_last[3]),
    .pix_data(tile_pix_data[3]),
    .scan_in({tile_scan_out[3][2], scan_in_q[7], tile_scan_out[3][0], scan_in_q[6]}),
    .scan_out(tile_scan_out[3]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  rast_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_reset_n[4]),
    .fig_valid(tile_fig_valid[4]),
    .fig_ready(tile_fig_ready[4]),
    .fig_data(tile_fig_data),
    .pix_valid(tile_pix_valid[4]),
    .pix_ready(tile_pix_ready[4]),
    .pix_last(tile_pix_last[4]),
    .pix_data(tile_pix_data[4]),
    .scan_in({tile_scan_out[4][2], scan_in_q[9], tile_scan_out[4][0], scan_in_q[8]}),
    .scan_out(tile_scan_out[4]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  rast_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_reset_n[5]),
    .fig_valid(tile_fig_valid[5]),
    .fig_ready(tile_fig_ready[5]),
    .fig_data(tile_fig_data),
    .pix_valid(tile_pix_valid[5]),
    .pix_ready(tile_pix_ready[5]),
    .pix_last(tile_pix_last[5]),
    .pix_data(tile_pix_data[5]),
    .scan_in({tile_scan_out[5][2], scan_in_q[11], tile_scan_out[5][0], scan_in_q[10]}),
    .scan_out(tile_scan_out[5]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  rast_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_reset_n[6]),
    .fig_valid(tile_fig_valid[6]),
    .fig_ready(tile_fig_ready[6]),
    .fig_data(tile_fig_data),
    .pix_valid(tile_pix_valid[6]),
    .pix_ready(tile_pix_ready[6]),
    .pix_last(tile_pix_last[6]),
    .pix_data(tile_pix_data[6]),
    .scan_in({tile_scan_out[6][2], scan_in_q[13], tile_scan_out[6][0], scan_in_q[12]}),
    .scan_out(tile_scan_out[6]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  rast_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_reset_n[7]),
    .fig_valid(tile_fig_valid[7]),
    .fig_ready(tile_fig_ready[7]),
    .fig_data(tile_fig_data),
    .pix_valid(tile_pix_valid[7]),
    .pix_ready(tile_pix_ready[7]),
    .pix_last(tile_pix_last[7]),
    .pix_data(tile_pix_data[7]),
    .scan_in({tile_scan_out[7][2], scan_in_q[15], tile_scan_out[7][0], scan_in_q[14]}),
    .scan_out(tile_scan_out[7]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Each die chain runs through two chains of one tile
  for (genvar t = 0; t < TILES; t++) begin : g_chain
    assign scan_out[2*t] = tile_scan_out[t][1];
    assign scan_out[2*t+1] = tile_scan_out[t][3];
  end

endmodule
