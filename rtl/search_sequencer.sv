// ----------------------------------------------------------------------------
// search_sequencer.sv
// CTU start, row and round issue, predictor placement
// ----------------------------------------------------------------------------

module search_sequencer
  import skip_pkg::*;
#(
  localparam int BANK_BITS   = $clog2(WINDOW_BANKS),
  localparam int COLUMN_BITS = 5
) (
  input  logic                                     clk,
  input  logic                                     reset_n,

  // Oldest CTU not yet started
  input  logic                                     head_present,
  input  logic                                     head_valid,
  input  logic                                     head_completing,
  input  logic [6:0]                               head_x,
  input  logic [6:0]                               head_y,
  input  logic                                     head_frame_start,
  input  logic                                     head_row_start,
  input  logic                                     head_row_end,
  input  logic                                     head_last_row,
  input  logic signed [14:0]                       head_pred_x,
  input  logic signed [14:0]                       head_pred_y,
  input  logic [BANK_BITS-1:0]                     head_base_bank,
  input  logic [COLUMN_BITS-1:0]                   head_base_column,
  input  logic                                     head_slot,

  // Start handshake with the decision buffer
  output logic                                     start_request,
  output logic [6:0]                               start_x,
  output logic [6:0]                               start_y,
  output logic                                     start_frame_start,
  output logic                                     start_row_start,
  output logic                                     start_row_end,
  output logic                                     start_last_row,
  input  logic                                     start_grant,
  input  logic [1:0]                               start_tag,

  // Search in progress
  output logic                                     search_active,
  output logic                                     search_ending,
  output logic [COLUMN_BITS-1:0]                   search_base_column,
  output logic                                     search_done,
  output logic                                     search_slot,

  // Buffer reads
  output logic                                     read_valid,
  output logic [6:0]                               read_row,
  output logic [WINDOW_BANKS-1:0]                  read_set,
  output logic                                     block_read,
  output logic [3:0]                               block_read_address,

  // Operand control, in step with the read data
  output logic                                     operand_valid,
  output logic                                     operand_row_first,
  output logic                                     operand_row_last,
  output logic                                     operand_ctu_first,
  output logic                                     operand_ctu_last,
  output logic                                     operand_upper,
  output logic [WINDOW_COLUMNS*WINDOW_BANKS-1:0]   rotation_north,
  output logic [WINDOW_COLUMNS*WINDOW_BANKS-1:0]   rotation_east,
  output logic [TILES-1:0]                         pred_valid,
  output logic [CANDIDATE_BITS-1:0]                pred_candidate,
  output logic [ROUND_BITS-1:0]                    pred_round,

  // Context of the CTU whose result comes next
  output logic [6:0]                               result_x,
  output logic [6:0]                               result_y,
  output logic [1:0]                               result_tag,
  output logic                                     result_frame_start,
  output logic                                     result_row_start,
  output logic                                     result_row_end,
  output logic                                     result_last_row
);

  localparam int HALF_RANGE = OFFSETS_X / 2;

  logic signed [14:0]                        centre_x;
  logic signed [14:0]                        centre_y;
  logic signed [14:0]                        reference_x;
  logic signed [14:0]                        reference_y;
  logic [1:0]                                settle;
  logic                                      head_ready;
  logic                                      head_settled;

  logic signed [15:0]                        offset_x;
  logic signed [15:0]                        offset_y;
  logic [WINDOW_BANKS-1:0]                   map_read_set;
  logic                                      in_range;
  logic [6:0]                                column;
  logic [TILES-1:0]                          map_tile;
  logic [CANDIDATE_BITS-1:0]                 map_candidate;
  logic [TILES-1:0]                          map_pred_valid;
  logic [CANDIDATE_BITS-1:0]                 map_pred_candidate;
  logic [ROUND_BITS-1:0]                     map_pred_round;

  logic                                      search_load;
  logic [WINDOW_BANKS-1:0]                   search_read_set;
  logic [BANK_BITS-1:0]                      search_base_bank;
  logic [TILES-1:0]                          search_pred_valid;
  logic [CANDIDATE_BITS-1:0]                 search_pred_candidate;
  logic [ROUND_BITS-1:0]                     search_pred_round;
  logic [6:0]                                search_x;
  logic [6:0]                                search_y;
  logic [1:0]                                search_tag;
  logic [3:0]                                search_flags;

  logic                                      row_valid;
  logic [3:0]                                block_row;
  logic [5:0]                                round;
  logic [6:0]                                window_row;
  logic                                      round_first;
  logic                                      round_last;
  logic                                      ctu_last;
  logic                                      ctu_near_last;

  // ---------------------------------------------------------------------------
  // Predictor placement
  // ---------------------------------------------------------------------------
  // The head's fields are stable from its entry until it is taken. The two
  // stages below and the start fields run freely on them, and settle holds
  // the start request until all have seen the current head and row centre.
  assign reference_x = head_row_start ? head_pred_x : centre_x;
  assign reference_y = head_row_start ? head_pred_y : centre_y;

  always_ff @(posedge clk) begin
    offset_x <= 16'(head_pred_x) - 16'(reference_x);
    offset_y <= 16'(head_pred_y) - 16'(reference_y);
    for (int b = 0; b < WINDOW_BANKS; b++) begin
      map_read_set[b] <= 1'b0;
      for (int k = 0; k < WINDOW_COLUMNS; k++) begin
        if (((int'(head_base_bank) + k) % WINDOW_BANKS) == b) begin
          map_read_set[b] <= 1'b1;
        end
      end
    end
  end

  assign in_range = (offset_x >= 16'(-HALF_RANGE)) && (offset_x <= 16'(HALF_RANGE - 1))
                 && (offset_y >= 16'(OFFSET_Y_MIN)) && (offset_y <= 16'(-OFFSET_Y_MIN - 1));
  assign column   = offset_x[6:0] + 7'(HALF_RANGE);

  always_comb begin
    map_tile      = '0;
    map_candidate = '0;
    for (int t = 0; t < TILES; t++) begin
      if ((column >= 7'(CANDIDATES * t)) && (column < 7'(CANDIDATES * (t + 1)))) begin
        map_tile[t]   = 1'b1;
        map_candidate = CANDIDATE_BITS'(column - 7'(CANDIDATES * t));
      end
    end
  end

  always_ff @(posedge clk) begin
    map_pred_valid     <= in_range ? map_tile : '0;
    map_pred_candidate <= map_candidate;
    map_pred_round     <= offset_y[5:0] ^ 6'h20;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle <= '0;
    end else if (start_grant || !head_present) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 1'b1;
    end
  end

  assign head_settled = head_present & (settle == 2'd3);
  assign head_ready   = head_settled & (head_valid | head_completing);

  // Row centre of the searches that follow
  always_ff @(posedge clk) begin
    if (start_grant && head_row_start) begin
      centre_x <= head_pred_x;
      centre_y <= head_pred_y;
    end
  end

  // ---------------------------------------------------------------------------
  // Start handshake
  // ---------------------------------------------------------------------------
  // The request rises in the cycle of the last row or while idle, so that a
  // granted CTU follows the previous one with no bubble. It counts on the
  // head's last beat in this cycle, to start a preloaded CTU one cycle
  // earlier.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= head_ready & ~start_grant & (~row_valid | ctu_last | ctu_near_last);
    end
  end

  // Registered copies keep the head's queue multiplexer out of the grant
  // path, which runs through the decision buffer's entry lookup.
  always_ff @(posedge clk) begin
    start_x           <= head_x;
    start_y           <= head_y;
    start_frame_start <= head_frame_start;
    start_row_start   <= head_row_start;
    start_row_end     <= head_row_end;
    start_last_row    <= head_last_row;
  end

  // ---------------------------------------------------------------------------
  // Search registers
  // ---------------------------------------------------------------------------
  // Loaded from the head in every cycle that a grant could start a search,
  // so the grant itself steers only the row counters and the queue.
  assign search_load = ~row_valid | ctu_last;

  always_ff @(posedge clk) begin
    if (search_load) begin
      search_read_set       <= map_read_set;
      search_base_bank      <= head_base_bank;
      search_pred_valid     <= map_pred_valid;
      search_pred_candidate <= map_pred_candidate;
      search_pred_round     <= map_pred_round;
      search_base_column    <= head_base_column;
      search_slot           <= head_slot;
      search_x              <= start_x;
      search_y              <= start_y;
      search_tag            <= start_tag;
      search_flags          <= {start_row_end, start_last_row, start_row_start, start_frame_start};
    end
  end

  // ---------------------------------------------------------------------------
  // Rows and rounds
  // ---------------------------------------------------------------------------
  assign round_first   = (block_row == 4'd0);
  assign round_last    = (block_row == 4'(BLOCK_ROWS - 1));
  assign ctu_last      = row_valid & round_last & (round == 6'(ROUNDS - 1));
  assign ctu_near_last = row_valid & (block_row == 4'(BLOCK_ROWS - 2)) & (round == 6'(ROUNDS - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid  <= 1'b0;
      block_row  <= '0;
      round      <= '0;
      window_row <= '0;
    end else if (start_grant) begin
      row_valid  <= 1'b1;
      block_row  <= '0;
      round      <= '0;
      window_row <= '0;
    end else if (row_valid) begin
      block_row  <= block_row + 1'b1;
      window_row <= window_row + 1'b1;
      if (round_last) begin
        round      <= round + 1'b1;
        window_row <= {1'b0, round} + 7'd1;
        if (ctu_last) begin
          row_valid <= 1'b0;
        end
      end
    end
  end

  assign search_active      = row_valid;
  assign search_ending      = ctu_near_last | ctu_last;
  assign search_done        = ctu_last;
  assign read_valid         = row_valid;
  assign read_row           = window_row;
  assign read_set           = search_read_set;
  assign block_read         = row_valid & ~block_row[0];
  assign block_read_address = {search_slot, block_row[3:1]};

  // ---------------------------------------------------------------------------
  // Operand control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid     <= 1'b0;
      operand_row_first <= 1'b0;
      operand_row_last  <= 1'b0;
      operand_ctu_first <= 1'b0;
      operand_ctu_last  <= 1'b0;
    end else begin
      operand_valid     <= row_valid;
      operand_row_first <= row_valid & round_first;
      operand_row_last  <= row_valid & round_last;
      operand_ctu_first <= row_valid & round_first & (round == '0);
      operand_ctu_last  <= ctu_last;
    end
  end

  // Window column k comes from bank base + k. Each leg's rotation select has
  // its own copy of the register, placed by that leg's entry, because one
  // copy drove 128 selects per bit in both legs and missed 833 ps by its
  // buffer trees alone.
  always_ff @(posedge clk) begin
    if (row_valid) begin
      operand_upper  <= block_row[0];
      for (int k = 0; k < WINDOW_COLUMNS; k++) begin
        for (int b = 0; b < WINDOW_BANKS; b++) begin
          rotation_north[WINDOW_BANKS*k + b] <= (((int'(search_base_bank) + k) % WINDOW_BANKS) == b);
          rotation_east[WINDOW_BANKS*k + b]  <= (((int'(search_base_bank) + k) % WINDOW_BANKS) == b);
        end
      end
      pred_valid     <= search_pred_valid;
      pred_candidate <= search_pred_candidate;
      pred_round     <= search_pred_round;
    end
  end

  // ---------------------------------------------------------------------------
  // Result context
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (ctu_last) begin
      result_x           <= search_x;
      result_y           <= search_y;
      result_tag         <= search_tag;
      result_frame_start <= search_flags[0];
      result_row_start   <= search_flags[1];
      result_last_row    <= search_flags[2];
      result_row_end     <= search_flags[3];
    end
  end

endmodule
