// ----------------------------------------------------------------------------
// predictor_capture.sv
// Quadrant SADs of the CTU's predictor candidate
// ----------------------------------------------------------------------------

module predictor_capture
  import skip_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(CANDIDATES)
) (
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     pred_valid,
  input  logic [INDEX_BITS-1:0]                    pred_candidate,
  input  logic [ROUND_BITS-1:0]                    pred_round,
  input  logic                                     ctu_start,
  input  logic                                     round_valid,
  input  logic [ROUND_BITS-1:0]                    round,
  input  logic [CANDIDATES-1:0][3:0][QUAD_SAD_BITS-1:0] quad_sad,
  output logic                                     res_pred_valid,
  output logic [3:0][QUAD_SAD_BITS-1:0]            res_pred_sad
);

  // ---------------------------------------------------------------------------
  // Predictor of the CTU in flight
  // ---------------------------------------------------------------------------
  // The input registers already hold the next CTU's predictor while the last
  // rounds of this one drain, so a copy is taken when row 0 reaches the
  // accumulators, after the previous CTU's last capture.
  logic                  hold_clk;
  logic                  hold_valid;
  logic [INDEX_BITS-1:0] hold_candidate;
  logic [ROUND_BITS-1:0] hold_round;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (ctu_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_valid     <= pred_valid;
    hold_candidate <= pred_candidate;
    hold_round     <= pred_round;
  end

  // ---------------------------------------------------------------------------
  // Capture at the end of the predictor's round
  // ---------------------------------------------------------------------------
  logic capture;
  logic capture_clk;

  assign capture = round_valid & (round == hold_round);

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    res_pred_valid <= hold_valid;
    res_pred_sad   <= quad_sad[hold_candidate];
  end

endmodule
