// ----------------------------------------------------------------------------
// skip_classifier.sv
// Scaled thresholds per frame and quadrant classes
// ----------------------------------------------------------------------------

module skip_classifier (
  input  logic        clk,
  input  logic        core_reset_n,

  // Frame start
  input  logic        scale_sample,
  input  logic [11:0] rc_scale,
  input  logic        frame_slot,
  input  logic [15:0] skip_threshold,
  input  logic [15:0] split_threshold,

  // Reduced result of one CTU
  input  logic        result_valid,
  input  logic [6:0]  result_x,
  input  logic [6:0]  result_y,
  input  logic [1:0]  result_tag,
  input  logic        result_frame_start,
  input  logic        result_row_end,
  input  logic        result_last_row,
  input  logic [15:0] result_best_sad,
  input  logic [6:0]  result_best_dx,
  input  logic [5:0]  result_best_dy,
  input  logic [55:0] result_quad_sad,
  input  logic        result_pred_valid,
  input  logic [55:0] result_pred_sad,

  // Decision record
  output logic        record_valid,
  output logic [7:0]  record_address,
  output logic [63:0] record_data
);

  localparam int STEPS = 12;

  logic [11:0] scale;
  logic        slot;
  logic        loading;
  logic        scaling;
  logic        second_operand;
  logic [3:0]  step;
  logic [15:0] product_high;
  logic [11:0] product_low;
  logic [15:0] operand;
  logic [16:0] partial_sum;
  logic [15:0] scaled;
  logic        finishing;
  logic [15:0] scaled_skip  [2];
  logic [15:0] scaled_split [2];

  logic [15:0] frame_skip;
  logic [15:0] frame_split;
  logic [3:0]  pred_below;
  logic [3:0]  best_below_skip;
  logic [3:0]  best_below_split;
  logic [7:0]  quadrant_class;
  logic        skip;

  // ---------------------------------------------------------------------------
  // Scaled thresholds
  // ---------------------------------------------------------------------------
  // scaled(T) = min(65535, (T x S + 128) >> 8) by shift and add, least
  // significant scale bit first, for the skip threshold and then the split
  // threshold. The scale is sampled with rc_frame_start, and the skip
  // threshold is taken a cycle later, once the frame start has loaded it.
  // Both thresholds hold until the next frame start, at least one search of
  // 1,024 cycles later. The product starts at 128, which the twelve shifts
  // bring down to the rounding constant.
  localparam logic [15:0] ROUNDING = 16'd128;

  assign partial_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, operand} : 17'd0);
  assign scaled      = (product_high[15:12] != 4'd0) ? 16'hFFFF : {product_high[11:0], product_low[11:8]};
  assign finishing   = scaling & (step == 4'(STEPS));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      loading <= 1'b0;
      scaling <= 1'b0;
    end else begin
      loading <= scale_sample;
      if (loading) begin
        scaling <= 1'b1;
      end else if (finishing && second_operand) begin
        scaling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale_sample) begin
      scale <= rc_scale;
      slot  <= frame_slot;
    end
    if (loading) begin
      operand        <= skip_threshold;
      second_operand <= 1'b0;
      step           <= 4'd0;
      product_high   <= ROUNDING;
      product_low    <= scale;
    end else if (finishing) begin
      operand        <= split_threshold;
      second_operand <= 1'b1;
      step           <= 4'd0;
      product_high   <= ROUNDING;
      product_low    <= scale;
    end else if (scaling) begin
      step           <= step + 4'd1;
      product_high   <= partial_sum[16:1];
      product_low    <= {partial_sum[0], product_low[11:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (finishing && !second_operand) begin
      scaled_skip[slot] <= scaled;
    end
    if (finishing && second_operand) begin
      scaled_split[slot] <= scaled;
    end
  end

  // ---------------------------------------------------------------------------
  // Quadrant classes
  // ---------------------------------------------------------------------------
  assign frame_skip  = scaled_skip[result_tag[0]];
  assign frame_split = scaled_split[result_tag[0]];

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    assign pred_below[q]           = result_pred_valid & ({2'b00, result_pred_sad[14*q+13:14*q]} < frame_skip);
    assign best_below_skip[q]      = {2'b00, result_quad_sad[14*q+13:14*q]} < frame_skip;
    assign best_below_split[q]     = {2'b00, result_quad_sad[14*q+13:14*q]} < frame_split;
    assign quadrant_class[2*q+1]   = !pred_below[q] & !best_below_skip[q];
    assign quadrant_class[2*q]     = !pred_below[q] & (best_below_skip[q] | !best_below_split[q]);
  end

  assign skip = &pred_below;

  // ---------------------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------------------
  // Bit 23 is reserved in the issued record. In the buffer it carries the
  // last row flag for the scheduler, beside the frame start and row end
  // flags that the record also issues.
  always_ff @(posedge clk) begin
    record_valid <= core_reset_n & result_valid;
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      record_address <= {result_y[0], result_x};
      record_data    <= {result_best_sad,
                         2'b00, result_best_dy,
                         1'b0, result_best_dx,
                         quadrant_class,
                         result_last_row, result_row_end, result_tag,
                         result_last_row & result_row_end, result_pred_valid, skip, 1'b0,
                         result_frame_start, result_y,
                         1'b0, result_x};
    end
  end

endmodule
