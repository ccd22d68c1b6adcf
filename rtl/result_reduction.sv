// ----------------------------------------------------------------------------
// result_reduction.sv
// Twelve-way minimum of the tile results
// ----------------------------------------------------------------------------

module result_reduction
  import skip_pkg::*;
#(
  localparam int LEG_TILES = TILES / 2
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // Tile results
  input  logic [TILES-1:0]                  res_valid,
  input  logic [TILES*SAD_BITS-1:0]         res_best_sad,
  input  logic [TILES*CANDIDATE_BITS-1:0]   res_best_candidate,
  input  logic [TILES*ROUND_BITS-1:0]       res_best_round,
  input  logic [TILES*4*QUAD_SAD_BITS-1:0]  res_quad_sad,
  input  logic [TILES-1:0]                  res_pred_valid,
  input  logic [TILES*4*QUAD_SAD_BITS-1:0]  res_pred_sad,

  // CTU result
  output logic                              result_valid,
  output logic [SAD_BITS-1:0]               result_best_sad,
  output logic [6:0]                        result_best_dx,
  output logic [5:0]                        result_best_dy,
  output logic [4*QUAD_SAD_BITS-1:0]        result_quad_sad,
  output logic                              result_pred_valid,
  output logic [4*QUAD_SAD_BITS-1:0]        result_pred_sad
);

  logic                          north_valid;
  logic [SAD_BITS-1:0]           north_sad;
  logic [ROUND_BITS-1:0]         north_round;
  logic [6:0]                    north_dx;
  logic [4*QUAD_SAD_BITS-1:0]    north_quad_sad;
  logic                          north_pred_valid;
  logic [4*QUAD_SAD_BITS-1:0]    north_pred_sad;
  logic                          east_valid;
  logic [SAD_BITS-1:0]           east_sad;
  logic [ROUND_BITS-1:0]         east_round;
  logic [6:0]                    east_dx;
  logic [4*QUAD_SAD_BITS-1:0]    east_quad_sad;
  logic                          east_pred_valid;
  logic [4*QUAD_SAD_BITS-1:0]    east_pred_sad;
  logic [ROUND_BITS-1:0]         best_round;

  // ---------------------------------------------------------------------------
  // Legs
  // ---------------------------------------------------------------------------
  result_leg #(
    .FIRST_TILE (0)
  ) u_north (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .res_valid          (res_valid[0 +: LEG_TILES]),
    .res_best_sad       (res_best_sad[0 +: LEG_TILES*SAD_BITS]),
    .res_best_candidate (res_best_candidate[0 +: LEG_TILES*CANDIDATE_BITS]),
    .res_best_round     (res_best_round[0 +: LEG_TILES*ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[0 +: LEG_TILES*4*QUAD_SAD_BITS]),
    .res_pred_valid     (res_pred_valid[0 +: LEG_TILES]),
    .res_pred_sad       (res_pred_sad[0 +: LEG_TILES*4*QUAD_SAD_BITS]),
    .out_valid          (north_valid),
    .out_sad            (north_sad),
    .out_round          (north_round),
    .out_dx             (north_dx),
    .out_quad_sad       (north_quad_sad),
    .out_pred_valid     (north_pred_valid),
    .out_pred_sad       (north_pred_sad)
  );

  result_leg #(
    .FIRST_TILE (LEG_TILES)
  ) u_east (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .res_valid          (res_valid[LEG_TILES +: LEG_TILES]),
    .res_best_sad       (res_best_sad[LEG_TILES*SAD_BITS +: LEG_TILES*SAD_BITS]),
    .res_best_candidate (res_best_candidate[LEG_TILES*CANDIDATE_BITS +: LEG_TILES*CANDIDATE_BITS]),
    .res_best_round     (res_best_round[LEG_TILES*ROUND_BITS +: LEG_TILES*ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[LEG_TILES*4*QUAD_SAD_BITS +: LEG_TILES*4*QUAD_SAD_BITS]),
    .res_pred_valid     (res_pred_valid[LEG_TILES +: LEG_TILES]),
    .res_pred_sad       (res_pred_sad[LEG_TILES*4*QUAD_SAD_BITS +: LEG_TILES*4*QUAD_SAD_BITS]),
    .out_valid          (east_valid),
    .out_sad            (east_sad),
    .out_round          (east_round),
    .out_dx             (east_dx),
    .out_quad_sad       (east_quad_sad),
    .out_pred_valid     (east_pred_valid),
    .out_pred_sad       (east_pred_sad)
  );

  // ---------------------------------------------------------------------------
  // Merge across legs
  // ---------------------------------------------------------------------------
  result_merge #(
    .INPUTS (2)
  ) u_cross (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .in_valid       ({east_valid, north_valid}),
    .in_sad         ({east_sad, north_sad}),
    .in_round       ({east_round, north_round}),
    .in_dx          ({east_dx, north_dx}),
    .in_quad_sad    ({east_quad_sad, north_quad_sad}),
    .in_pred_valid  ({east_pred_valid, north_pred_valid}),
    .in_pred_sad    ({east_pred_sad, north_pred_sad}),
    .out_valid      (result_valid),
    .out_sad        (result_best_sad),
    .out_round      (best_round),
    .out_dx         (result_best_dx),
    .out_quad_sad   (result_quad_sad),
    .out_pred_valid (result_pred_valid),
    .out_pred_sad   (result_pred_sad)
  );

  // Round 0 is the offset -32
  assign result_best_dy = best_round ^ 6'h20;

endmodule
