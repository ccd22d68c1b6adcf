// ----------------------------------------------------------------------------
// sad_tile_scan_tb.sv
// Scan shift through every chain of the tile netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sad_tile_scan_tb;
  import skip_pkg::*;

  localparam int SLICE      = CANDIDATES + BLOCK_PIXELS - 1;
  localparam int CHAINS     = 4;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_ERRORS = 10;
  localparam real HALF_NS   = 5.0;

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
  // Chains under test
  // ---------------------------------------------------------------------------

  // Each chain's length and whether it passes its input inverted come from
  // the stitching report, as plusargs.
  int length   [CHAINS];
  bit inverted [CHAINS];
  bit sent     [CHAINS][MAX_LENGTH * 2 + EXTRA_BITS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no usable +length%0d", chain);
        $finish;
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) begin
        $display("SCAN FAIL: no +inverted%0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // ---------------------------------------------------------------------------
  // Shift clock and idle functional inputs
  // ---------------------------------------------------------------------------
  initial clk = 1'b0;
  always #(HALF_NS) clk = ~clk;

  initial begin
    rst_n          = 1'b0;
    op_valid       = 1'b0;
    op_row_first   = 1'b0;
    op_row_last    = 1'b0;
    op_ctu_first   = 1'b0;
    op_ctu_last    = 1'b0;
    op_ref         = '0;
    op_cur         = '0;
    pred_valid     = 1'b0;
    pred_candidate = '0;
    pred_round     = '0;
    scan_en        = 1'b1;
    scan_in        = '0;
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // A bit driven before rising edge t leaves the chain's end after edge
  // t + length - 1, where it is sampled on the falling edge.
  logic [31:0] state [CHAINS];
  int          errors;
  int          compared [CHAINS];

  initial begin
    int cycles;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]    = 32'h1234_5678 + 32'h0101_0101 * chain;
      compared[chain] = 0;
    end
    #1;
    cycles = 2 * longest + EXTRA_BITS;
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_count - length[chain];
        if (first >= 0) begin
          logic expected;
          expected = sent[chain][first] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= MAX_ERRORS) begin
              $display("SCAN FAIL: chain %0d bit %0d: scan_out %b, expected %b", chain, first,
                       scan_out[chain], expected);
            end
          end
          compared[chain]++;
        end

        // Next bit, from a 32-bit xorshift per chain
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][edge_count] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (inverted[chain]) begin
        $display("chain %0d: %0d flops, inverted, %0d bits compared", chain, length[chain], compared[chain]);
      end else begin
        $display("chain %0d: %0d flops, not inverted, %0d bits compared", chain, length[chain], compared[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
