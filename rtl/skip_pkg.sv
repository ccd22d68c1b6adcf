// ----------------------------------------------------------------------------
// skip_pkg.sv
// Sizes shared by the tile and the top
// ----------------------------------------------------------------------------

package skip_pkg;

  // ---------------------------------------------------------------------------
  // Search geometry
  // ---------------------------------------------------------------------------
  localparam int CANDIDATES     = 10;
  localparam int TILES          = 12;
  localparam int ROUNDS         = 64;
  localparam int BLOCK_ROWS     = 16;
  localparam int BLOCK_PIXELS   = 16;
  localparam int SLICE_PIXELS   = CANDIDATES + BLOCK_PIXELS - 1;
  localparam int OFFSETS_X      = TILES * CANDIDATES;
  localparam int OFFSET_X_MIN   = -(OFFSETS_X / 2);
  localparam int OFFSET_Y_MIN   = -(ROUNDS / 2);

  // ---------------------------------------------------------------------------
  // Window buffer
  // ---------------------------------------------------------------------------
  localparam int WINDOW_PIXELS  = OFFSETS_X + BLOCK_PIXELS - 1;
  localparam int WINDOW_COLUMNS = (WINDOW_PIXELS + BLOCK_PIXELS - 1) / BLOCK_PIXELS;
  localparam int WINDOW_BANKS   = (CANDIDATES == 10) ? WINDOW_COLUMNS + 2 : WINDOW_COLUMNS + 1;
  localparam int WINDOW_ROWS    = 80;

  // ---------------------------------------------------------------------------
  // Result widths
  // ---------------------------------------------------------------------------
  localparam int CANDIDATE_BITS = 4;
  localparam int ROUND_BITS     = 6;
  localparam int QUAD_SAD_BITS  = 14;
  localparam int SAD_BITS       = 16;

endpackage
