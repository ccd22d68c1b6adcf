// ----------------------------------------------------------------------------
// result_merge.sv
// Registered minimum of two or three partial results
// ----------------------------------------------------------------------------

module result_merge
  import skip_pkg::*;
#(
  parameter int INPUTS = 2
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  // Partial results, lower index from lower tiles
  input  logic [INPUTS-1:0]                  in_valid,
  input  logic [INPUTS*SAD_BITS-1:0]         in_sad,
  input  logic [INPUTS*ROUND_BITS-1:0]       in_round,
  input  logic [INPUTS*7-1:0]                in_dx,
  input  logic [INPUTS*4*QUAD_SAD_BITS-1:0]  in_quad_sad,
  input  logic [INPUTS-1:0]                  in_pred_valid,
  input  logic [INPUTS*4*QUAD_SAD_BITS-1:0]  in_pred_sad,

  // Merged result
  output logic                               out_valid,
  output logic [SAD_BITS-1:0]                out_sad,
  output logic [ROUND_BITS-1:0]              out_round,
  output logic [6:0]                         out_dx,
  output logic [4*QUAD_SAD_BITS-1:0]         out_quad_sad,
  output logic                               out_pred_valid,
  output logic [4*QUAD_SAD_BITS-1:0]         out_pred_sad
);

  localparam int KEY_BITS = SAD_BITS + ROUND_BITS;

  logic [KEY_BITS-1:0]          key [INPUTS];
  logic [INPUTS-1:0]            best;
  logic [INPUTS-1:0]            quad_best [4];
  logic [SAD_BITS-1:0]          sad;
  logic [ROUND_BITS-1:0]        round;
  logic [6:0]                   dx;
  logic [4*QUAD_SAD_BITS-1:0]   quad_sad;
  logic [4*QUAD_SAD_BITS-1:0]   pred_sad;
  logic                         data_clk;

  // ---------------------------------------------------------------------------
  // Whole SAD
  // ---------------------------------------------------------------------------
  // The key is (SAD, round). An equal key goes to the lower input, which
  // holds the lower tiles and so the lower horizontal offsets.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      key[i] = {in_sad[SAD_BITS*i +: SAD_BITS], in_round[ROUND_BITS*i +: ROUND_BITS]};
    end
    for (int i = 0; i < INPUTS; i++) begin
      best[i] = 1'b1;
      for (int j = 0; j < INPUTS; j++) begin
        if (j < i) begin
          best[i] = best[i] & (key[i] < key[j]);
        end
        if (j > i) begin
          best[i] = best[i] & (key[i] <= key[j]);
        end
      end
    end
    sad   = '0;
    round = '0;
    dx    = '0;
    for (int i = 0; i < INPUTS; i++) begin
      sad   = sad | ({SAD_BITS{best[i]}} & in_sad[SAD_BITS*i +: SAD_BITS]);
      round = round | ({ROUND_BITS{best[i]}} & in_round[ROUND_BITS*i +: ROUND_BITS]);
      dx    = dx | ({7{best[i]}} & in_dx[7*i +: 7]);
    end
  end

  // ---------------------------------------------------------------------------
  // Quadrant SADs
  // ---------------------------------------------------------------------------
  always_comb begin
    quad_sad = '0;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < INPUTS; i++) begin
        quad_best[q][i] = 1'b1;
        for (int j = 0; j < INPUTS; j++) begin
          if (j < i) begin
            quad_best[q][i] = quad_best[q][i] & (in_quad_sad[QUAD_SAD_BITS*(4*i+q) +: QUAD_SAD_BITS] < in_quad_sad[QUAD_SAD_BITS*(4*j+q) +: QUAD_SAD_BITS]);
          end
          if (j > i) begin
            quad_best[q][i] = quad_best[q][i] & (in_quad_sad[QUAD_SAD_BITS*(4*i+q) +: QUAD_SAD_BITS] <= in_quad_sad[QUAD_SAD_BITS*(4*j+q) +: QUAD_SAD_BITS]);
          end
        end
        quad_sad[QUAD_SAD_BITS*q +: QUAD_SAD_BITS] = quad_sad[QUAD_SAD_BITS*q +: QUAD_SAD_BITS] | ({QUAD_SAD_BITS{quad_best[q][i]}} & in_quad_sad[QUAD_SAD_BITS*(4*i+q) +: QUAD_SAD_BITS]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Predictor SADs
  // ---------------------------------------------------------------------------
  // At most one tile holds the predictor, so its SADs pass by an OR.
  always_comb begin
    pred_sad = '0;
    for (int i = 0; i < INPUTS; i++) begin
      pred_sad = pred_sad | ({4*QUAD_SAD_BITS{in_pred_valid[i]}} & in_pred_sad[4*QUAD_SAD_BITS*i +: 4*QUAD_SAD_BITS]);
    end
  end

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= &in_valid;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_sad        <= sad;
    out_round      <= round;
    out_dx         <= dx;
    out_quad_sad   <= quad_sad;
    out_pred_valid <= |in_pred_valid;
    out_pred_sad   <= pred_sad;
  end

endmodule
