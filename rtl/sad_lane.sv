// ----------------------------------------------------------------------------
// sad_lane.sv
// Absolute differences and half-row sums of one candidate
// ----------------------------------------------------------------------------

module sad_lane
  import skip_pkg::*;
#(
  localparam int HALF_PIXELS   = BLOCK_PIXELS / 2,
  localparam int HALF_SUM_BITS = 11
) (
  input  logic                          diff_clk,
  input  logic                          sum_clk,
  input  logic [BLOCK_PIXELS-1:0][7:0]  ref_pixels,
  input  logic [BLOCK_PIXELS-1:0][7:0]  cur_pixels,
  output logic [HALF_SUM_BITS-1:0]      half_left,
  output logic [HALF_SUM_BITS-1:0]      half_right
);

  // ---------------------------------------------------------------------------
  // Absolute differences
  // ---------------------------------------------------------------------------
  logic [BLOCK_PIXELS-1:0][7:0] abs_diff;

  for (genvar pixel = 0; pixel < BLOCK_PIXELS; pixel++) begin : g_pixel
    logic [8:0] signed_diff;
    logic [7:0] magnitude;

    assign signed_diff = 9'(cur_pixels[pixel]) - 9'(ref_pixels[pixel]);
    assign magnitude   = signed_diff[8] ? 8'(-signed_diff) : signed_diff[7:0];

    always_ff @(posedge diff_clk) begin
      abs_diff[pixel] <= magnitude;
    end
  end

  // ---------------------------------------------------------------------------
  // Half-row adder trees
  // ---------------------------------------------------------------------------
  logic [1:0][HALF_SUM_BITS-1:0] half_sum;

  for (genvar half = 0; half < 2; half++) begin : g_half
    localparam int BASE = half * HALF_PIXELS;

    logic [3:0][8:0] pair_sum;
    logic [1:0][9:0] quad_sum;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign pair_sum[pair] = 9'(abs_diff[BASE + 2 * pair]) + 9'(abs_diff[BASE + 2 * pair + 1]);
    end

    assign quad_sum[0] = 10'(pair_sum[0]) + 10'(pair_sum[1]);
    assign quad_sum[1] = 10'(pair_sum[2]) + 10'(pair_sum[3]);
    assign half_sum[half] = HALF_SUM_BITS'(quad_sum[0]) + HALF_SUM_BITS'(quad_sum[1]);
  end

  always_ff @(posedge sum_clk) begin
    half_left  <= half_sum[0];
    half_right <= half_sum[1];
  end

endmodule
