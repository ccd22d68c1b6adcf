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

  // Groups of up to four entries compare every pair at once, so the ten
  // candidates resolve in two compare levels instead of four.
  localparam int RADIX  = 4;
  localparam int LEVELS = (CANDIDATES > RADIX) ? 2 : 1;

  // ---------------------------------------------------------------------------
  // Group tree
  // ---------------------------------------------------------------------------
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int SPAN  = RADIX ** level;
    localparam int NODES = (CANDIDATES + SPAN - 1) / SPAN;

    logic [NODES-1:0][WIDTH-1:0]      sad;
    logic [NODES-1:0][INDEX_BITS-1:0] index;

    if (level == 0) begin : g_leaves
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign sad[node]   = candidate_sad[node];
        assign index[node] = INDEX_BITS'(node);
      end
    end else begin : g_groups
      localparam int INPUTS = (CANDIDATES + SPAN / RADIX - 1) / (SPAN / RADIX);

      for (genvar node = 0; node < NODES; node++) begin : g_node
        localparam int FIRST = RADIX * node;
        localparam int SIZE  = (INPUTS - FIRST < RADIX) ? INPUTS - FIRST : RADIX;

        if (SIZE == 1) begin : g_pass
          assign sad[node]   = g_level[level-1].sad[FIRST];
          assign index[node] = g_level[level-1].index[FIRST];
        end else begin : g_select
          logic [SIZE-1:0][WIDTH-1:0]      entry_sad;
          logic [SIZE-1:0][INDEX_BITS-1:0] entry_index;
          logic [SIZE-1:0][SIZE-1:0]       beaten;
          logic [SIZE-1:0]                 wins;

          for (genvar entry = 0; entry < SIZE; entry++) begin : g_entry
            assign entry_sad[entry]   = g_level[level-1].sad[FIRST+entry];
            assign entry_index[entry] = g_level[level-1].index[FIRST+entry];
          end

          // One compare per pair: beaten[i][j] is set when entry j wins over
          // entry i, a later entry only on a strictly smaller SAD.
          for (genvar entry = 0; entry < SIZE; entry++) begin : g_row
            for (genvar other = 0; other < SIZE; other++) begin : g_column
              if (other > entry) begin : g_later
                assign beaten[entry][other] = entry_sad[other] < entry_sad[entry];
              end else if (other < entry) begin : g_earlier
                assign beaten[entry][other] = ~beaten[other][entry];
              end else begin : g_self
                assign beaten[entry][other] = 1'b0;
              end
            end

            assign wins[entry] = ~|beaten[entry];
          end

          // One-hot select
          always_comb begin
            sad[node]   = '0;
            index[node] = '0;
            for (int entry = 0; entry < SIZE; entry++) begin
              sad[node]   = sad[node] | (entry_sad[entry] & {WIDTH{wins[entry]}});
              index[node] = index[node] | (entry_index[entry] & {INDEX_BITS{wins[entry]}});
            end
          end
        end
      end
    end
  end

  assign min_sad       = g_level[LEVELS].sad[0];
  assign min_candidate = g_level[LEVELS].index[0];

endmodule
