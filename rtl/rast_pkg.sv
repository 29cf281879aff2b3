// Homburg-RAST sizes

package rast_pkg;

  // window height in pixel rows, 1 to 3
  localparam int WINDOW_ROWS = 2;

  // subpixel grid
  localparam int SUBPIXEL = 8;
  localparam int WINDOW_COLS = 64;
  localparam int SUBROWS = SUBPIXEL * WINDOW_ROWS;

  // pixel retirement
  localparam int TREES = 2 * WINDOW_ROWS;
  localparam int GROUPS = 4;
  localparam int GRAY_BITS = 4;
  localparam int DOSE_ENTRIES = SUBPIXEL * SUBPIXEL + 1;
  localparam int COUNT_BITS = 7;

  // edge arithmetic
  localparam int FRACTION_BITS = 8;
  localparam int SLOPE_BITS = 16;
  localparam int EDGE_BITS = 26;
  localparam int OFFSET_BITS = 10;
  localparam int COLUMN_BITS = 6;
  localparam int EDGE_CODE_BITS = COLUMN_BITS + 2;

  // link widths
  localparam int PACKET_BITS = 128;
  localparam int TILES = 8;
  localparam int TILE_PIX_BITS = GRAY_BITS * TREES;
  localparam int DIE_PIX_BITS = TILES * TILE_PIX_BITS;
  localparam int TILE_CHAINS = 4;
  localparam int DIE_CHAINS = 16;

  // packet kinds
  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_FIGURE = 2'b01;
  localparam logic [1:0] KIND_CONFIG = 2'b10;
  localparam logic [1:0] KIND_CLOSE = 2'b11;

  // register addresses
  localparam logic [5:0] ADDR_MODE = 6'h00;
  localparam logic [5:0] ADDR_ORIGIN = 6'h01;
  localparam logic [5:0] ADDR_DOSE_FIRST = 6'h02;
  localparam logic [5:0] ADDR_DOSE_LAST = 6'h06;

  // combine modes
  localparam logic [1:0] MODE_OR = 2'd0;
  localparam logic [1:0] MODE_XOR = 2'd1;
  localparam logic [1:0] MODE_FIGURE = 2'd2;

  // pixel queue and close spacing
  localparam int QUEUE_GROUPS = 16;
  localparam int CLOSE_SPACING = 4;

endpackage
