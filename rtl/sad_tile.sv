// ----------------------------------------------------------------------------
// sad_tile.sv
// SAD tile for C horizontally adjacent candidates
// ----------------------------------------------------------------------------

module sad_tile
  import skip_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          op_valid,
  input  logic                          op_row_first,
  input  logic                          op_row_last,
  input  logic                          op_ctu_first,
  input  logic                          op_ctu_last,
  input  logic [8*SLICE_PIXELS-1:0]     op_ref,
  input  logic [8*BLOCK_PIXELS-1:0]     op_cur,

  input  logic                          pred_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CANDIDATE_BITS-1:0]     pred_candidate,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ROUND_BITS-1:0]         pred_round,

  output logic                          res_valid,
  output logic [SAD_BITS-1:0]           res_best_sad,
  output logic [CANDIDATE_BITS-1:0]     res_best_candidate,
  output logic [ROUND_BITS-1:0]         res_best_round,
  output logic [4*QUAD_SAD_BITS-1:0]    res_quad_sad,
  output logic [4*CANDIDATE_BITS-1:0]   res_quad_candidate,
  output logic [4*ROUND_BITS-1:0]       res_quad_round,
  output logic                          res_pred_valid,
  output logic [4*QUAD_SAD_BITS-1:0]    res_pred_sad,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out
);

  localparam int INDEX_BITS    = $clog2(CANDIDATES);
  localparam int HALF_SUM_BITS = 11;

  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
  logic                               s1_rst_n;
  logic                               s1_valid;
  logic                               s1_row_first;
  logic                               s1_row_last;
  logic                               s1_ctu_first;
  logic                               s1_ctu_last;
  logic [SLICE_PIXELS-1:0][7:0]       s1_ref;
  logic [BLOCK_PIXELS-1:0][7:0]       s1_cur;
  logic                               s1_pred_valid;
  logic [INDEX_BITS-1:0]              s1_pred_candidate;
  logic [ROUND_BITS-1:0]              s1_pred_round;
  logic                               operand_clk;
  logic                               pred_sample;
  logic                               pred_clk;

  always_ff @(posedge clk) begin
    s1_rst_n     <= rst_n;
    s1_row_first <= op_row_first;
    s1_row_last  <= op_row_last;
    s1_ctu_first <= op_ctu_first;
    s1_ctu_last  <= op_ctu_last;
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    s1_ref <= op_ref;
    s1_cur <= op_cur;
  end

  assign pred_sample = op_valid & op_ctu_first;

  clock_gate u_pred_gate (
    .clk         (clk),
    .enable      (pred_sample),
    .test_enable (scan_en),
    .gated_clk   (pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    s1_pred_valid     <= pred_valid;
    s1_pred_candidate <= pred_candidate[INDEX_BITS-1:0];
    s1_pred_round     <= pred_round;
  end

  // ---------------------------------------------------------------------------
  // Stage valids and row markers
  // ---------------------------------------------------------------------------
  logic                  s2_valid;
  logic                  s2_row_first;
  logic                  s2_row_last;
  logic                  s2_ctu_first;
  logic                  s2_ctu_last;
  logic                  s3_valid;
  logic [3:0]            s3_row;
  logic                  s3_row_last;
  logic                  s3_ctu_first;
  logic                  s3_ctu_last;
  logic                  s4_valid;
  logic                  s4_row_last;
  logic                  s4_ctu_first;
  logic                  s4_ctu_last;
  logic                  s4_round_zero;
  logic                  s5_valid;
  logic                  s5_ctu_last;
  logic                  s5_round_zero;
  logic [ROUND_BITS-1:0] s5_round;
  logic                  s6_valid;
  logic                  s6_ctu_last;
  logic                  s6_round_zero;
  logic [ROUND_BITS-1:0] s6_round;
  logic                  round_end;
  logic                  upper_rows;
  logic                  lower_rows;
  logic                  quad_restart;

  assign round_end    = s4_valid & s4_row_last;
  assign upper_rows   = s3_valid & ~s3_row[3];
  assign lower_rows   = s3_valid & s3_row[3];
  assign quad_restart = s3_row[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (!s1_rst_n) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      s5_valid  <= 1'b0;
      s6_valid  <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      s1_valid  <= op_valid;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      s5_valid  <= round_end;
      s6_valid  <= s5_valid;
      res_valid <= s6_valid & s6_ctu_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_row_first  <= s1_row_first;
    s2_row_last   <= s1_row_last;
    s2_ctu_first  <= s1_ctu_first;
    s2_ctu_last   <= s1_ctu_last;
    s3_row_last   <= s2_row_last;
    s3_ctu_first  <= s2_ctu_first;
    s3_ctu_last   <= s2_ctu_last;
    s4_row_last   <= s3_row_last;
    s4_ctu_first  <= s3_ctu_first;
    s4_ctu_last   <= s3_ctu_last;
    s5_ctu_last   <= s4_ctu_last;
    s5_round_zero <= s4_round_zero;
    s6_ctu_last   <= s5_ctu_last;
    s6_round_zero <= s5_round_zero;
    s6_round      <= s5_round;
  end

  // Row and round counters
  always_ff @(posedge clk) begin
    if (!s1_rst_n) begin
      s3_row <= '0;
    end else if (s2_valid) begin
      s3_row <= s2_row_first ? 4'd0 : s3_row + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_row == 4'd0) begin
      s4_round_zero <= s3_ctu_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!s1_rst_n) begin
      s5_round <= '0;
    end else if (round_end) begin
      s5_round <= s4_round_zero ? '0 : s5_round + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage clock gates
  // ---------------------------------------------------------------------------
  logic diff_clk;
  logic sum_clk;
  logic upper_clk;
  logic lower_clk;
  logic hold_clk;
  logic minimum_clk;

  clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_rows),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_rows),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (round_end),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clock_gate u_minimum_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  // ---------------------------------------------------------------------------
  // Candidate lanes
  // ---------------------------------------------------------------------------
  logic [CANDIDATES-1:0][3:0][QUAD_SAD_BITS-1:0] quad_sad;
  logic [CANDIDATES-1:0][SAD_BITS-1:0]           whole_sad;
  logic [3:0][CANDIDATES-1:0][QUAD_SAD_BITS-1:0] quad_column;

  for (genvar cand = 0; cand < CANDIDATES; cand++) begin : g_cand
    logic [HALF_SUM_BITS-1:0] half_left;
    logic [HALF_SUM_BITS-1:0] half_right;

    sad_lane u_lane (
      .diff_clk   (diff_clk),
      .sum_clk    (sum_clk),
      .ref_pixels (s1_ref[cand+BLOCK_PIXELS-1:cand]),
      .cur_pixels (s1_cur),
      .half_left  (half_left),
      .half_right (half_right)
    );

    quadrant_accumulators u_quads (
      .upper_clk  (upper_clk),
      .lower_clk  (lower_clk),
      .hold_clk   (hold_clk),
      .restart    (quad_restart),
      .half_left  (half_left),
      .half_right (half_right),
      .quad_sad   (quad_sad[cand]),
      .whole_sad  (whole_sad[cand])
    );

    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
      assign quad_column[quad][cand] = quad_sad[cand][quad];
    end
  end

  // ---------------------------------------------------------------------------
  // Round minimum and running best
  // ---------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] best_candidate;

  best_select #(
    .WIDTH (SAD_BITS)
  ) u_whole_best (
    .clk            (clk),
    .minimum_clk    (minimum_clk),
    .scan_en        (scan_en),
    .candidate_sad  (whole_sad),
    .round_valid    (s6_valid),
    .round_zero     (s6_round_zero),
    .round          (s6_round),
    .best_sad       (res_best_sad),
    .best_candidate (best_candidate),
    .best_round     (res_best_round)
  );

  assign res_best_candidate = CANDIDATE_BITS'(best_candidate);

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad_best
    logic [INDEX_BITS-1:0] quad_candidate;

    best_select #(
      .WIDTH (QUAD_SAD_BITS)
    ) u_quad_best (
      .clk            (clk),
      .minimum_clk    (minimum_clk),
      .scan_en        (scan_en),
      .candidate_sad  (quad_column[quad]),
      .round_valid    (s6_valid),
      .round_zero     (s6_round_zero),
      .round          (s6_round),
      .best_sad       (res_quad_sad[QUAD_SAD_BITS*quad +: QUAD_SAD_BITS]),
      .best_candidate (quad_candidate),
      .best_round     (res_quad_round[ROUND_BITS*quad +: ROUND_BITS])
    );

    assign res_quad_candidate[CANDIDATE_BITS*quad +: CANDIDATE_BITS] = CANDIDATE_BITS'(quad_candidate);
  end

  // ---------------------------------------------------------------------------
  // Predictor capture
  // ---------------------------------------------------------------------------
  logic ctu_start;

  assign ctu_start = s4_valid & s4_ctu_first;

  predictor_capture u_pred (
    .clk            (clk),
    .scan_en        (scan_en),
    .pred_valid     (s1_pred_valid),
    .pred_candidate (s1_pred_candidate),
    .pred_round     (s1_pred_round),
    .ctu_start      (ctu_start),
    .round_valid    (s5_valid),
    .round          (s5_round),
    .quad_sad       (quad_sad),
    .res_pred_valid (res_pred_valid),
    .res_pred_sad   (res_pred_sad)
  );

endmodule
