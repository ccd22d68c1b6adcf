// ----------------------------------------------------------------------------
// operand_leg.sv
// Entry register of one leg of the operand bus
// ----------------------------------------------------------------------------

module operand_leg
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
  input  logic [8*LEG_PIXELS-1:0]       in_ref,
  input  logic [127:0]                  in_block,
  input  logic [LEG_TILES-1:0]          in_pred_valid,
  input  logic [CANDIDATE_BITS-1:0]     in_pred_candidate,
  input  logic [ROUND_BITS-1:0]         in_pred_round,

  // To the leg's tiles
  output logic                          op_valid,
  output logic                          op_row_first,
  output logic                          op_row_last,
  output logic                          op_ctu_first,
  output logic                          op_ctu_last,
  output logic [8*LEG_PIXELS-1:0]       op_ref,
  output logic [127:0]                  op_cur,
  output logic [LEG_TILES-1:0]          pred_valid,
  output logic [CANDIDATE_BITS-1:0]     pred_candidate,
  output logic [ROUND_BITS-1:0]         pred_round
);

  logic data_clk;

  // ---------------------------------------------------------------------------
  // Valid and row markers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid     <= 1'b0;
      op_row_first <= 1'b0;
      op_row_last  <= 1'b0;
      op_ctu_first <= 1'b0;
      op_ctu_last  <= 1'b0;
    end else begin
      op_valid     <= in_valid;
      op_row_first <= in_row_first;
      op_row_last  <= in_row_last;
      op_ctu_first <= in_ctu_first;
      op_ctu_last  <= in_ctu_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand and predictor
  // ---------------------------------------------------------------------------
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    op_ref         <= in_ref;
    op_cur         <= in_block;
    pred_valid     <= in_pred_valid;
    pred_candidate <= in_pred_candidate;
    pred_round     <= in_pred_round;
  end

endmodule
