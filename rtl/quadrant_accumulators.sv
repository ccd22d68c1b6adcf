// ----------------------------------------------------------------------------
// quadrant_accumulators.sv
// Quadrant and whole-block SAD accumulation of one candidate
// ----------------------------------------------------------------------------

module quadrant_accumulators
  import skip_pkg::*;
#(
  localparam int HALF_SUM_BITS = 11
) (
  input  logic                          upper_clk,
  input  logic                          lower_clk,
  input  logic                          hold_clk,
  input  logic                          restart,
  input  logic [HALF_SUM_BITS-1:0]      half_left,
  input  logic [HALF_SUM_BITS-1:0]      half_right,
  output logic [3:0][QUAD_SAD_BITS-1:0] quad_sad,
  output logic [SAD_BITS-1:0]           whole_sad
);

  // ---------------------------------------------------------------------------
  // Add-and-clear accumulators
  // ---------------------------------------------------------------------------
  // Rows 0-7 clock the upper pair and rows 8-15 the lower pair, so restart
  // marks row 0 for the upper pair and row 8 for the lower pair.
  logic [1:0][HALF_SUM_BITS-1:0] half_sum;
  logic [1:0][QUAD_SAD_BITS-1:0] upper_acc;
  logic [1:0][QUAD_SAD_BITS-1:0] lower_acc;
  logic [1:0][QUAD_SAD_BITS-1:0] upper_next;
  logic [1:0][QUAD_SAD_BITS-1:0] lower_next;

  assign half_sum[0] = half_left;
  assign half_sum[1] = half_right;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [QUAD_SAD_BITS-1:0] upper_base;
    logic [QUAD_SAD_BITS-1:0] lower_base;

    assign upper_base       = restart ? '0 : upper_acc[side];
    assign lower_base       = restart ? '0 : lower_acc[side];
    assign upper_next[side] = upper_base + QUAD_SAD_BITS'(half_sum[side]);
    assign lower_next[side] = lower_base + QUAD_SAD_BITS'(half_sum[side]);
  end

  always_ff @(posedge upper_clk) begin
    upper_acc <= upper_next;
  end

  always_ff @(posedge lower_clk) begin
    lower_acc <= lower_next;
  end

  // ---------------------------------------------------------------------------
  // Round-end sums
  // ---------------------------------------------------------------------------
  logic [SAD_BITS-1:0] upper_sum;
  logic [SAD_BITS-1:0] lower_sum;

  assign upper_sum = SAD_BITS'(upper_acc[0]) + SAD_BITS'(upper_acc[1]);
  assign lower_sum = SAD_BITS'(lower_acc[0]) + SAD_BITS'(lower_acc[1]);

  always_ff @(posedge hold_clk) begin
    quad_sad  <= {lower_acc, upper_acc};
    whole_sad <= upper_sum + lower_sum;
  end

endmodule
