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

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_sum[half] = '0;
      for (int pixel = 0; pixel < HALF_PIXELS; pixel++) begin
        half_sum[half] = half_sum[half] + HALF_SUM_BITS'(abs_diff[HALF_PIXELS * half + pixel]);
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    half_left  <= half_sum[0];
    half_right <= half_sum[1];
  end

endmodule
