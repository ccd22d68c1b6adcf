// ----------------------------------------------------------------------------
// operand_broadcast.sv
// Operand bus entry registers of the north and east legs
// ----------------------------------------------------------------------------

module operand_broadcast
  import skip_pkg::*;
#(
  localparam int LEG_TILES  = TILES / 2,
  localparam int LEG_PIXELS = LEG_TILES * CANDIDATES + BLOCK_PIXELS - 1
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // From the read stage
  input  logic                          in_valid,
  input  logic                          in_row_first,
  input  logic                          in_row_last,
  input  logic                          in_ctu_first,
  input  logic                          in_ctu_last,
  input  logic [8*WINDOW_PIXELS-1:0]    in_window_north,
  input  logic [8*WINDOW_PIXELS-1:0]    in_window_east,
  input  logic [127:0]                  in_block,
  input  logic [TILES-1:0]              in_pred_valid,
  input  logic [CANDIDATE_BITS-1:0]     in_pred_candidate,
  input  logic [ROUND_BITS-1:0]         in_pred_round,

  // North leg, tiles 0 to 5
  output logic                          north_valid,
  output logic                          north_row_first,
  output logic                          north_row_last,
  output logic                          north_ctu_first,
  output logic                          north_ctu_last,
  output logic [8*LEG_PIXELS-1:0]       north_ref,
  output logic [127:0]                  north_cur,
  output logic [LEG_TILES-1:0]          north_pred_valid,
  output logic [CANDIDATE_BITS-1:0]     north_pred_candidate,
  output logic [ROUND_BITS-1:0]         north_pred_round,

  // East leg, tiles 6 to 11
  output logic                          east_valid,
  output logic                          east_row_first,
  output logic                          east_row_last,
  output logic                          east_ctu_first,
  output logic                          east_ctu_last,
  output logic [8*LEG_PIXELS-1:0]       east_ref,
  output logic [127:0]                  east_cur,
  output logic [LEG_TILES-1:0]          east_pred_valid,
  output logic [CANDIDATE_BITS-1:0]     east_pred_candidate,
  output logic [ROUND_BITS-1:0]         east_pred_round
);

  // Window pixels 0 to 6C+14
  operand_leg u_north (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_row_first      (in_row_first),
    .in_row_last       (in_row_last),
    .in_ctu_first      (in_ctu_first),
    .in_ctu_last       (in_ctu_last),
    .in_ref            (in_window_north[0 +: 8*LEG_PIXELS]),
    .in_block          (in_block),
    .in_pred_valid     (in_pred_valid[0 +: LEG_TILES]),
    .in_pred_candidate (in_pred_candidate),
    .in_pred_round     (in_pred_round),
    .op_valid          (north_valid),
    .op_row_first      (north_row_first),
    .op_row_last       (north_row_last),
    .op_ctu_first      (north_ctu_first),
    .op_ctu_last       (north_ctu_last),
    .op_ref            (north_ref),
    .op_cur            (north_cur),
    .pred_valid        (north_pred_valid),
    .pred_candidate    (north_pred_candidate),
    .pred_round        (north_pred_round)
  );

  // Window pixels 6C to 12C+14
  operand_leg u_east (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_row_first      (in_row_first),
    .in_row_last       (in_row_last),
    .in_ctu_first      (in_ctu_first),
    .in_ctu_last       (in_ctu_last),
    .in_ref            (in_window_east[8*LEG_TILES*CANDIDATES +: 8*LEG_PIXELS]),
    .in_block          (in_block),
    .in_pred_valid     (in_pred_valid[LEG_TILES +: LEG_TILES]),
    .in_pred_candidate (in_pred_candidate),
    .in_pred_round     (in_pred_round),
    .op_valid          (east_valid),
    .op_row_first      (east_row_first),
    .op_row_last       (east_row_last),
    .op_ctu_first      (east_ctu_first),
    .op_ctu_last       (east_ctu_last),
    .op_ref            (east_ref),
    .op_cur            (east_cur),
    .pred_valid        (east_pred_valid),
    .pred_candidate    (east_pred_candidate),
    .pred_round        (east_pred_round)
  );

endmodule
