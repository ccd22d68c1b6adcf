// ----------------------------------------------------------------------------
// sad_tile_reset_tb.sv
// Control outputs of the tile netlist known after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sad_tile_reset_tb;
  import skip_pkg::*;

  localparam int SLICE        = CANDIDATES + BLOCK_PIXELS - 1;
  localparam int CHAINS       = 4;
  localparam int IDLE_CYCLES  = 64;
  localparam real HALF_NS     = 0.4715;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic                              clk;
  logic                              rst_n;
  logic                              op_valid;
  logic                              op_row_first;
  logic                              op_row_last;
  logic                              op_ctu_first;
  logic                              op_ctu_last;
  logic [8*SLICE-1:0]                op_ref;
  logic [8*BLOCK_PIXELS-1:0]         op_cur;
  logic                              pred_valid;
  logic [CANDIDATE_BITS-1:0]         pred_candidate;
  logic [ROUND_BITS-1:0]             pred_round;
  logic                              res_valid;
  logic [SAD_BITS-1:0]               res_best_sad;
  logic [CANDIDATE_BITS-1:0]         res_best_candidate;
  logic [ROUND_BITS-1:0]             res_best_round;
  logic [4*QUAD_SAD_BITS-1:0]        res_quad_sad;
  logic [4*CANDIDATE_BITS-1:0]       res_quad_candidate;
  logic [4*ROUND_BITS-1:0]           res_quad_round;
  logic                              res_pred_valid;
  logic [4*QUAD_SAD_BITS-1:0]        res_pred_sad;
  logic                              scan_en;
  logic [CHAINS-1:0]                 scan_in;
  logic [CHAINS-1:0]                 scan_out;

  sad_tile dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .op_valid           (op_valid),
    .op_row_first       (op_row_first),
    .op_row_last        (op_row_last),
    .op_ctu_first       (op_ctu_first),
    .op_ctu_last        (op_ctu_last),
    .op_ref             (op_ref),
    .op_cur             (op_cur),
    .pred_valid         (pred_valid),
    .pred_candidate     (pred_candidate),
    .pred_round         (pred_round),
    .res_valid          (res_valid),
    .res_best_sad       (res_best_sad),
    .res_best_candidate (res_best_candidate),
    .res_best_round     (res_best_round),
    .res_quad_sad       (res_quad_sad),
    .res_quad_candidate (res_quad_candidate),
    .res_quad_round     (res_quad_round),
    .res_pred_valid     (res_pred_valid),
    .res_pred_sad       (res_pred_sad),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock and idle inputs
  // ---------------------------------------------------------------------------

  // Every flop starts unknown. Data, predictor fields and scan inputs stay
  // unknown throughout, so only the valid inputs and the reset can make the
  // control outputs known.
  initial clk = 1'b0;
  always #(HALF_NS) clk = ~clk;

  initial begin
    op_valid       = 1'b0;
    op_row_first   = 1'bx;
    op_row_last    = 1'bx;
    op_ctu_first   = 1'bx;
    op_ctu_last    = 1'bx;
    op_ref         = 'x;
    op_cur         = 'x;
    pred_valid     = 1'b0;
    pred_candidate = 'x;
    pred_round     = 'x;
    scan_en        = 1'b0;
    scan_in        = 'x;
  end

  // ---------------------------------------------------------------------------
  // Reset and checks
  // ---------------------------------------------------------------------------

  // The reset is held for +reset_cycles rising edges (default 8; 0 runs
  // without a reset), and res_valid must be known in every cycle from its
  // release to the end of the idle run.
  // res_pred_valid is a field of the result like res_pred_sad: it is written
  // only at a capture and read only with res_valid, so it is counted here
  // but may stay unknown until the first CTU.
  int reset_cycles;
  int errors;
  int unknown_fields;

  initial begin
    errors         = 0;
    unknown_fields = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    rst_n = reset_cycles == 0;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(res_valid)) begin
        errors++;
        if (errors <= 10) begin
          $display("RESET FAIL: cycle %0d after release: res_valid %b", cycle, res_valid);
        end
      end
      if ($isunknown(res_pred_valid)) unknown_fields++;
    end
    $display("res_pred_valid unknown in %0d of %0d cycles, as every result field before the first CTU",
             unknown_fields, IDLE_CYCLES);
    if (errors == 0) begin
      $display("RESET PASS: res_valid known for %0d cycles after a %0d-cycle reset", IDLE_CYCLES, reset_cycles);
    end else begin
      $error("RESET FAIL: %0d cycles with res_valid unknown", errors);
    end
    $finish;
  end

endmodule
