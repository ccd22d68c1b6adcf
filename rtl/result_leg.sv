// ----------------------------------------------------------------------------
// result_leg.sv
// Column and leg merges of the six tiles of a leg
// ----------------------------------------------------------------------------

module result_leg
  import skip_pkg::*;
#(
  parameter  int FIRST_TILE = 0,
  localparam int LEG_TILES  = TILES / 2,
  localparam int COLUMNS    = LEG_TILES / 2
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // Tile results
  input  logic [LEG_TILES-1:0]                  res_valid,
  input  logic [LEG_TILES*SAD_BITS-1:0]         res_best_sad,
  input  logic [LEG_TILES*CANDIDATE_BITS-1:0]   res_best_candidate,
  input  logic [LEG_TILES*ROUND_BITS-1:0]       res_best_round,
  input  logic [LEG_TILES*4*QUAD_SAD_BITS-1:0]  res_quad_sad,
  input  logic [LEG_TILES-1:0]                  res_pred_valid,
  input  logic [LEG_TILES*4*QUAD_SAD_BITS-1:0]  res_pred_sad,

  // Leg result
  output logic                                  out_valid,
  output logic [SAD_BITS-1:0]                   out_sad,
  output logic [ROUND_BITS-1:0]                 out_round,
  output logic [6:0]                            out_dx,
  output logic [4*QUAD_SAD_BITS-1:0]            out_quad_sad,
  output logic                                  out_pred_valid,
  output logic [4*QUAD_SAD_BITS-1:0]            out_pred_sad
);

  logic [LEG_TILES*7-1:0]              tile_dx;
  logic [COLUMNS-1:0]                  column_valid;
  logic [COLUMNS*SAD_BITS-1:0]         column_sad;
  logic [COLUMNS*ROUND_BITS-1:0]       column_round;
  logic [COLUMNS*7-1:0]                column_dx;
  logic [COLUMNS*4*QUAD_SAD_BITS-1:0]  column_quad_sad;
  logic [COLUMNS-1:0]                  column_pred_valid;
  logic [COLUMNS*4*QUAD_SAD_BITS-1:0]  column_pred_sad;

  // ---------------------------------------------------------------------------
  // Horizontal offset of each tile's best candidate
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < LEG_TILES; i++) begin : gen_offset
    assign tile_dx[7*i +: 7] = 7'(res_best_candidate[CANDIDATE_BITS*i +: CANDIDATE_BITS]) + 7'(OFFSET_X_MIN + CANDIDATES * (FIRST_TILE + i));
  end

  // ---------------------------------------------------------------------------
  // Column merges, tiles 2k and 2k+1
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < COLUMNS; k++) begin : gen_column
    result_merge #(
      .INPUTS (2)
    ) u_merge (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .in_valid       (res_valid[2*k +: 2]),
      .in_sad         (res_best_sad[2*k*SAD_BITS +: 2*SAD_BITS]),
      .in_round       (res_best_round[2*k*ROUND_BITS +: 2*ROUND_BITS]),
      .in_dx          (tile_dx[2*k*7 +: 2*7]),
      .in_quad_sad    (res_quad_sad[2*k*4*QUAD_SAD_BITS +: 2*4*QUAD_SAD_BITS]),
      .in_pred_valid  (res_pred_valid[2*k +: 2]),
      .in_pred_sad    (res_pred_sad[2*k*4*QUAD_SAD_BITS +: 2*4*QUAD_SAD_BITS]),
      .out_valid      (column_valid[k]),
      .out_sad        (column_sad[k*SAD_BITS +: SAD_BITS]),
      .out_round      (column_round[k*ROUND_BITS +: ROUND_BITS]),
      .out_dx         (column_dx[k*7 +: 7]),
      .out_quad_sad   (column_quad_sad[k*4*QUAD_SAD_BITS +: 4*QUAD_SAD_BITS]),
      .out_pred_valid (column_pred_valid[k]),
      .out_pred_sad   (column_pred_sad[k*4*QUAD_SAD_BITS +: 4*QUAD_SAD_BITS])
    );
  end

  // ---------------------------------------------------------------------------
  // Leg merge
  // ---------------------------------------------------------------------------
  result_merge #(
    .INPUTS (COLUMNS)
  ) u_leg_merge (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .in_valid       (column_valid),
    .in_sad         (column_sad),
    .in_round       (column_round),
    .in_dx          (column_dx),
    .in_quad_sad    (column_quad_sad),
    .in_pred_valid  (column_pred_valid),
    .in_pred_sad    (column_pred_sad),
    .out_valid      (out_valid),
    .out_sad        (out_sad),
    .out_round      (out_round),
    .out_dx         (out_dx),
    .out_quad_sad   (out_quad_sad),
    .out_pred_valid (out_pred_valid),
    .out_pred_sad   (out_pred_sad)
  );

endmodule
