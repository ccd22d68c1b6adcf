// ----------------------------------------------------------------------------
// best_select.sv
// Round minimum and running best of one SAD kind
// ----------------------------------------------------------------------------

module best_select
  import skip_pkg::*;
#(
  parameter  int WIDTH      = SAD_BITS,
  localparam int INDEX_BITS = $clog2(CANDIDATES)
) (
  input  logic                            clk,
  input  logic                            minimum_clk,
  input  logic                            scan_en,
  input  logic [CANDIDATES-1:0][WIDTH-1:0] candidate_sad,
  input  logic                            round_valid,
  input  logic                            round_zero,
  input  logic [ROUND_BITS-1:0]           round,
  output logic [WIDTH-1:0]                best_sad,
  output logic [INDEX_BITS-1:0]           best_candidate,
  output logic [ROUND_BITS-1:0]           best_round
);

  // ---------------------------------------------------------------------------
  // Round minimum
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0]      min_sad_next;
  logic [INDEX_BITS-1:0] min_candidate_next;
  logic [WIDTH-1:0]      min_sad;
  logic [INDEX_BITS-1:0] min_candidate;

  candidate_minimum #(
    .WIDTH (WIDTH)
  ) u_minimum (
    .candidate_sad (candidate_sad),
    .min_sad       (min_sad_next),
    .min_candidate (min_candidate_next)
  );

  always_ff @(posedge minimum_clk) begin
    min_sad       <= min_sad_next;
    min_candidate <= min_candidate_next;
  end

  // ---------------------------------------------------------------------------
  // Running best
  // ---------------------------------------------------------------------------
  // The gate enable is the select of the compare-and-select loop: round 0
  // loads unconditionally, later rounds only on a strictly smaller SAD.
  logic best_load;
  logic best_clk;

  assign best_load = round_valid & (round_zero | (min_sad < best_sad));

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sad       <= min_sad;
    best_candidate <= min_candidate;
    best_round     <= round;
  end

endmodule
