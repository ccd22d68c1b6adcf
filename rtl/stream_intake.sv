// ----------------------------------------------------------------------------
// stream_intake.sv
// Descriptor and beat intake, bank and block slot steering
// ----------------------------------------------------------------------------

module stream_intake
  import skip_pkg::*;
#(
  localparam int BANK_BITS   = $clog2(WINDOW_BANKS),
  localparam int COLUMN_BITS = 5
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     core_ready,

  // Descriptors
  input  logic [63:0]              desc_data,
  input  logic                     desc_valid,
  output logic                     desc_ready,

  // Pixel stream
  input  logic [127:0]             pix_tdata,
  input  logic                     pix_tvalid,
  output logic                     pix_tready,

  // Window refill
  output logic                     window_write_valid,
  output logic [WINDOW_BANKS-1:0]  window_write_bank,
  output logic [6:0]               window_write_row,
  output logic [127:0]             window_write_data,

  // Block buffer write
  output logic                     block_write_request,
  output logic [3:0]               block_write_address,
  output logic [255:0]             block_write_data,
  input  logic                     block_write_done,

  // Oldest CTU not yet started
  output logic                     head_present,
  output logic                     head_valid,
  output logic                     head_completing,
  output logic [6:0]               head_x,
  output logic [6:0]               head_y,
  output logic                     head_frame_start,
  output logic                     head_row_start,
  output logic                     head_row_end,
  output logic                     head_last_row,
  output logic signed [14:0]       head_pred_x,
  output logic signed [14:0]       head_pred_y,
  output logic [BANK_BITS-1:0]     head_base_bank,
  output logic [COLUMN_BITS-1:0]   head_base_column,
  output logic                     head_slot,
  input  logic                     head_taken,

  // Search in progress
  input  logic                     search_active,
  input  logic                     search_ending,
  input  logic [COLUMN_BITS-1:0]   search_base_column,
  input  logic                     search_done,
  input  logic                     search_slot
);

  localparam int MID_ROW_STEP = WINDOW_BANKS - WINDOW_COLUMNS + 1;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    COLUMN,
    BLOCK
  } phase_t;

  phase_t                   phase;
  logic [6:0]               beat_row;
  logic [3:0]               columns_left;
  logic [BANK_BITS-1:0]     fill_bank;
  logic [COLUMN_BITS-1:0]   fill_column;
  logic                     load_slot;
  logic                     load_entry;
  logic [1:0]               slot_busy;

  logic                     desc_transfer;
  logic                     pix_transfer;
  logic                     column_beat;
  logic                     block_beat;
  logic                     column_end;
  logic                     block_end;

  logic [6:0]               desc_x;
  logic [6:0]               desc_y;
  logic [3:0]               desc_flags;
  logic [15:0]              desc_pred_x;
  logic [15:0]              desc_pred_y;
  logic signed [16:0]       rounded_x;
  logic signed [16:0]       rounded_y;

  logic [BANK_BITS-1:0]     next_bank;
  logic [BANK_BITS-1:0]     mid_row_bank;
  logic                     search_holding;
  logic                     in_flight;
  logic [COLUMN_BITS-1:0]   oldest_column;
  logic [COLUMN_BITS-1:0]   distance;
  logic                     bank_free;
  logic                     next_bank_free;
  logic                     slot_free;
  logic                     ready_if_held;
  logic                     ready_if_taken;

  logic [1:0]               entry_valid;
  logic [1:0]               entry_complete;
  logic [6:0]               entry_x [2];
  logic [6:0]               entry_y [2];
  logic [3:0]               entry_flags [2];
  logic [14:0]              entry_pred_x [2];
  logic [14:0]              entry_pred_y [2];
  logic [BANK_BITS-1:0]     entry_bank [2];
  logic [COLUMN_BITS-1:0]   entry_column [2];
  logic [1:0]               entry_slot;
  logic                     head_pointer;
  logic                     tail_pointer;

  logic                     beat_clk;
  logic                     beat_column;
  logic [127:0]             beat_data;
  logic                     word_clk;
  logic [255:0]             block_word;
  logic                     block_pending;
  logic [3:0]               block_address;

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------
  assign desc_transfer = desc_valid & desc_ready;
  assign pix_transfer  = pix_tvalid & pix_tready;
  assign column_beat   = pix_transfer & (phase == COLUMN);
  assign block_beat    = pix_transfer & (phase == BLOCK);
  assign column_end    = (beat_row == 7'(WINDOW_ROWS - 1));
  assign block_end     = (beat_row == 7'(BLOCK_ROWS - 1));

  // ---------------------------------------------------------------------------
  // Bank and slot availability
  // ---------------------------------------------------------------------------
  // Bases only grow from the oldest CTU in flight to the youngest, so the
  // bank of the fill column is free while fewer than WINDOW_BANKS columns
  // lie between the oldest base and the fill column. A search gives its
  // banks up in its last two rows: a beat that this allows is accepted one
  // cycle later and written one cycle after that, after the last read.
  assign search_holding = search_active & ~search_ending;
  assign in_flight      = search_holding | entry_valid[head_pointer];
  assign oldest_column  = search_holding ? search_base_column : entry_column[head_pointer];
  assign distance       = fill_column - oldest_column;
  assign bank_free      = ~in_flight | (distance < COLUMN_BITS'(WINDOW_BANKS));
  assign next_bank_free = ~in_flight | (distance < COLUMN_BITS'(WINDOW_BANKS - 1));
  assign slot_free      = ~slot_busy[load_slot];

  // Ready is a register, so it is computed for the beat after this cycle's,
  // once with this cycle's beat taken and once without.
  always_comb begin
    ready_if_held  = 1'b0;
    ready_if_taken = 1'b0;
    case (phase)
      SETUP: begin
        ready_if_held = bank_free;
      end
      COLUMN: begin
        ready_if_held  = (beat_row != '0) | bank_free;
        ready_if_taken = ~column_end | ((columns_left != 4'd1) ? next_bank_free : slot_free);
      end
      BLOCK: begin
        ready_if_held  = (beat_row != '0) | slot_free;
        ready_if_taken = ~block_end;
      end
      default: begin
        ready_if_held  = 1'b0;
        ready_if_taken = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pix_tready <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      pix_tready <= pix_transfer ? ready_if_taken : ready_if_held;
      desc_ready <= core_ready & (phase == IDLE) & ~desc_transfer & ~(&entry_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat sequence
  // ---------------------------------------------------------------------------
  always_comb begin
    next_bank = fill_bank + 1'b1;
    if (fill_bank == BANK_BITS'(WINDOW_BANKS - 1)) begin
      next_bank = '0;
    end
    mid_row_bank = fill_bank + BANK_BITS'(MID_ROW_STEP);
    if ({1'b0, fill_bank} >= (BANK_BITS + 1)'(WINDOW_BANKS - MID_ROW_STEP)) begin
      mid_row_bank = fill_bank - BANK_BITS'(WINDOW_BANKS - MID_ROW_STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase        <= IDLE;
      beat_row     <= '0;
      columns_left <= '0;
      fill_bank    <= '0;
      fill_column  <= '0;
      load_slot    <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (desc_transfer) begin
            phase <= SETUP;
          end
        end
        SETUP: begin
          phase        <= COLUMN;
          beat_row     <= '0;
          columns_left <= desc_flags[1] ? 4'(WINDOW_COLUMNS) : 4'd1;
        end
        COLUMN: begin
          if (pix_transfer) begin
            beat_row <= beat_row + 1'b1;
            if (column_end) begin
              beat_row     <= '0;
              columns_left <= columns_left - 1'b1;
              fill_bank    <= next_bank;
              fill_column  <= fill_column + 1'b1;
              if (columns_left == 4'd1) begin
                phase <= BLOCK;
              end
            end
          end
        end
        default: begin
          if (pix_transfer) begin
            beat_row <= beat_row + 1'b1;
            if (block_end) begin
              beat_row  <= '0;
              load_slot <= ~load_slot;
              phase     <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (desc_transfer) begin
      desc_x      <= desc_data[6:0];
      desc_y      <= desc_data[14:8];
      desc_flags  <= desc_data[19:16];
      desc_pred_x <= desc_data[47:32];
      desc_pred_y <= desc_data[63:48];
    end
  end

  // Quarter resolution, halves rounded up
  assign rounded_x = {desc_pred_x[15], desc_pred_x} + 17'sd2;
  assign rounded_y = {desc_pred_y[15], desc_pred_y} + 17'sd2;

  // ---------------------------------------------------------------------------
  // CTU queue
  // ---------------------------------------------------------------------------
  // An entry is made in the cycle after the descriptor and freed when the
  // search of its CTU is granted. A row start opens its window at the fill
  // column, any other CTU WINDOW_COLUMNS-1 columns before its new one. An
  // entry is complete with its last beat: the last row pair is written
  // before the first read of the slot, and long before its own read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid    <= '0;
      entry_complete <= '0;
      head_pointer   <= 1'b0;
      tail_pointer   <= 1'b0;
      load_entry     <= 1'b0;
    end else begin
      if (phase == SETUP) begin
        entry_valid[tail_pointer]    <= 1'b1;
        entry_complete[tail_pointer] <= 1'b0;
        load_entry                   <= tail_pointer;
        tail_pointer                 <= ~tail_pointer;
      end
      if (block_beat && block_end) begin
        entry_complete[load_entry] <= 1'b1;
      end
      if (head_taken) begin
        entry_valid[head_pointer]    <= 1'b0;
        entry_complete[head_pointer] <= 1'b0;
        head_pointer                 <= ~head_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      entry_x[tail_pointer]      <= desc_x;
      entry_y[tail_pointer]      <= desc_y;
      entry_flags[tail_pointer]  <= desc_flags;
      entry_pred_x[tail_pointer] <= rounded_x[16:2];
      entry_pred_y[tail_pointer] <= rounded_y[16:2];
      entry_slot[tail_pointer]   <= load_slot;
      if (desc_flags[1]) begin
        entry_bank[tail_pointer]   <= fill_bank;
        entry_column[tail_pointer] <= fill_column;
      end else begin
        entry_bank[tail_pointer]   <= mid_row_bank;
        entry_column[tail_pointer] <= fill_column - COLUMN_BITS'(WINDOW_COLUMNS - 1);
      end
    end
  end

  assign head_present     = entry_valid[head_pointer];
  assign head_valid       = entry_valid[head_pointer] & entry_complete[head_pointer];
  assign head_completing  = block_beat & block_end & (load_entry == head_pointer);
  assign head_x           = entry_x[head_pointer];
  assign head_y           = entry_y[head_pointer];
  assign head_frame_start = entry_flags[head_pointer][0];
  assign head_row_start   = entry_flags[head_pointer][1];
  assign head_last_row    = entry_flags[head_pointer][2];
  assign head_row_end     = entry_flags[head_pointer][3];
  assign head_pred_x      = entry_pred_x[head_pointer];
  assign head_pred_y      = entry_pred_y[head_pointer];
  assign head_base_bank   = entry_bank[head_pointer];
  assign head_base_column = entry_column[head_pointer];
  assign head_slot        = entry_slot[head_pointer];

  // ---------------------------------------------------------------------------
  // Block slots
  // ---------------------------------------------------------------------------
  // A slot is taken by the first block beat and given back by the last
  // block read of the search that used it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (search_done && (search_slot == 1'(s))) begin
          slot_busy[s] <= 1'b0;
        end
        if (block_beat && (beat_row == '0) && (load_slot == 1'(s))) begin
          slot_busy[s] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register and column write
  // ---------------------------------------------------------------------------
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pix_transfer),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pix_tdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_column <= 1'b0;
    end else begin
      beat_column <= column_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (column_beat) begin
      window_write_row <= beat_row;
      for (int b = 0; b < WINDOW_BANKS; b++) begin
        window_write_bank[b] <= (fill_bank == BANK_BITS'(b));
      end
    end
  end

  assign window_write_valid = beat_column;
  assign window_write_data  = beat_data;

  // ---------------------------------------------------------------------------
  // Block row pairs
  // ---------------------------------------------------------------------------
  // The even row waits in the beat register. A pair waits at most one cycle
  // for its write slot, and the next pair completes two beats later at the
  // earliest, so one word register is enough.
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (block_beat & beat_row[0]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    block_word <= {pix_tdata, beat_data};
  end

  always_ff @(posedge clk) begin
    if (block_beat && beat_row[0]) begin
      block_address <= {load_slot, beat_row[3:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_pending <= 1'b0;
    end else if (block_beat && beat_row[0]) begin
      block_pending <= 1'b1;
    end else if (block_write_done) begin
      block_pending <= 1'b0;
    end
  end

  assign block_write_request = block_pending;
  assign block_write_address = block_address;
  assign block_write_data    = block_word;

endmodule
