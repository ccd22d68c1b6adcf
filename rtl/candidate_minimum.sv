// ----------------------------------------------------------------------------
// candidate_minimum.sv
// Smallest SAD over the candidates, with its index
// ----------------------------------------------------------------------------

module candidate_minimum
  import skip_pkg::*;
#(
  parameter  int WIDTH      = SAD_BITS,
  localparam int INDEX_BITS = $clog2(CANDIDATES)
) (
  input  logic [CANDIDATES-1:0][WIDTH-1:0] candidate_sad,
  output logic [WIDTH-1:0]                 min_sad,
  output logic [INDEX_BITS-1:0]            min_candidate
);

  localparam int LEVELS = $clog2(CANDIDATES);

  // ---------------------------------------------------------------------------
  // Pairwise tree
  // ---------------------------------------------------------------------------
  // The left entry of each pair holds the lower indices, so the right entry
  // wins only on a strictly smaller SAD and ties go to the lowest candidate.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = (CANDIDATES + (1 << level) - 1) >> level;

    logic [NODES-1:0][WIDTH-1:0]      sad;
    logic [NODES-1:0][INDEX_BITS-1:0] index;

    if (level == 0) begin : g_leaves
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign sad[node]   = candidate_sad[node];
        assign index[node] = INDEX_BITS'(node);
      end
    end else begin : g_pairs
      localparam int INPUTS = (CANDIDATES + (1 << (level - 1)) - 1) >> (level - 1);

      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (2 * node + 1 < INPUTS) begin : g_compare
          logic right_smaller;

          assign right_smaller = g_level[level-1].sad[2*node+1] < g_level[level-1].sad[2*node];
          assign sad[node]     = right_smaller ? g_level[level-1].sad[2*node+1] : g_level[level-1].sad[2*node];
          assign index[node]   = right_smaller ? g_level[level-1].index[2*node+1] : g_level[level-1].index[2*node];
        end else begin : g_pass
          assign sad[node]   = g_level[level-1].sad[2*node];
          assign index[node] = g_level[level-1].index[2*node];
        end
      end
    end
  end

  assign min_sad       = g_level[LEVELS].sad[0];
  assign min_candidate = g_level[LEVELS].index[0];

endmodule
