// ----------------------------------------------------------------------------
// wavefront_scheduler.sv
// Decision buffer, wavefront issue order and check marking
// ----------------------------------------------------------------------------

module wavefront_scheduler (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset_n,

  // Search start
  input  logic        start_request,
  input  logic [6:0]  start_x,
  input  logic [6:0]  start_y,
  input  logic        start_frame_start,
  input  logic        frame_gate,
  input  logic        core_ready,
  output logic        start_grant,
  output logic        frame_begin,

  // Frame start, in the cycle after the grant
  input  logic        frame_starting,
  input  logic        frame_slot,
  input  logic [6:0]  check_interval,

  // Decision record write
  input  logic        record_valid,
  input  logic [7:0]  record_address,
  input  logic [63:0] record_data,

  // Decision port
  output logic [63:0] dec_data,
  output logic        dec_valid,
  input  logic        dec_ready,

  // Issued record, in the cycle after its transfer
  output logic        issue_valid,
  output logic        issue_slot,
  output logic        issue_skip,
  output logic        issue_check,
  output logic        issue_frame_end
);

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------
  localparam int          BIT_FRAME_START = 15;
  localparam int          BIT_CHECK       = 16;
  localparam int          BIT_SKIP        = 17;
  localparam int          BIT_FRAME_END   = 19;
  localparam int          BIT_TAG         = 20;
  localparam int          BIT_ROW_END     = 22;
  localparam int          BIT_LAST_ROW    = 23;
  localparam logic [63:0] ISSUE_MASK      = 64'hFFFF_3F7F_FF7E_FF7F;

  logic [7:0]   grant_address;
  logic [255:0] busy;
  logic [255:0] filled;
  logic [255:0] grant_set;
  logic [255:0] write_set;
  logic [255:0] issue_clear;

  logic [7:0]   step;
  logic         trail_phase;
  logic         lead_done;
  logic         trail_done;
  logic         lone;
  logic         read_request;
  logic         reading;
  logic         marking;
  logic [7:0]   candidate;
  logic [7:0]   issued_address;

  logic         selecting;
  logic         pair_done;
  logic         candidate_exists;
  logic         candidate_ready;
  logic         read_enable;
  logic         advance;
  logic [7:0]   step_next;
  logic [7:0]   candidate_next;
  logic [63:0]  read_data;

  logic [6:0]   interval_table [2];
  logic [6:0]   interval;
  logic [6:0]   countdown;
  logic [6:0]   count_base;
  logic         record_frame_start;
  logic         record_skip;
  logic         check;

  // ---------------------------------------------------------------------------
  // Search grant
  // ---------------------------------------------------------------------------
  // Combinational towards the sequencer, from registered flags only.
  assign grant_address = {start_y[0], start_x};
  assign start_grant   = start_request & !busy[grant_address] & (!start_frame_start | frame_gate) & core_ready;
  assign frame_begin   = start_grant & start_frame_start;

  always_ff @(posedge clk) begin
    if (frame_starting) begin
      interval_table[frame_slot] <= check_interval;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry flags
  // ---------------------------------------------------------------------------
  // An entry is busy from the grant of its CTU until its record has been taken
  // on the decision port, and filled from the record write until then.
  assign grant_set   = start_grant  ? (256'd1 << grant_address)  : 256'd0;
  assign write_set   = record_valid ? (256'd1 << record_address) : 256'd0;
  assign issue_clear = issue_valid  ? (256'd1 << issued_address) : 256'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy   <= '0;
      filled <= '0;
    end else begin
      busy   <= (busy | grant_set) & ~issue_clear;
      filled <= (filled | write_set) & ~issue_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Wavefront order
  // ---------------------------------------------------------------------------
  // Step k of a row pair issues (k, y) from the lower half and then (k-2, y+1)
  // from the upper half. The row end flags close each row, and a lead row with
  // the last row flag has no trailing row.
  //
  // A record goes through four steps: the entry's filled flag is looked up,
  // the SRAM is read, the record is loaded into the port register, and its
  // check bit is set. An entry can follow itself only across a new row pair,
  // whose start takes a cycle, and by then its release has cleared the flag.
  assign selecting        = !read_request & !reading & !marking & !dec_valid;
  assign pair_done        = lead_done & (lone | trail_done);
  assign candidate_exists = trail_phase ? ((step[7:1] != 7'd0) & !trail_done & !lone) : !lead_done;
  assign candidate_ready  = selecting & !pair_done & candidate_exists & filled[candidate];
  assign read_enable      = read_request & !record_valid;
  assign advance          = reading | (selecting & !pair_done & !candidate_exists);
  assign step_next        = step + 8'(trail_phase);
  assign candidate_next   = trail_phase ? {1'b0, step_next[6:0]} : {1'b1, step[6:0] - 7'd2};

  always_ff @(posedge clk) begin
    if (!core_reset_n || (selecting && pair_done)) begin
      step        <= 8'd0;
      trail_phase <= 1'b0;
      candidate   <= 8'd0;
      lead_done   <= 1'b0;
      trail_done  <= 1'b0;
      lone        <= 1'b0;
    end else begin
      if (advance) begin
        step        <= step_next;
        trail_phase <= !trail_phase;
        candidate   <= candidate_next;
      end
      if (reading && !trail_phase) begin
        lead_done <= lead_done | read_data[BIT_ROW_END];
        lone      <= lone | read_data[BIT_LAST_ROW];
      end
      if (reading && trail_phase) begin
        trail_done <= trail_done | read_data[BIT_ROW_END];
      end
    end
  end

  // A record write in the cycle of the read takes the SRAM, and the read is
  // made in the next cycle.
  always_ff @(posedge clk) begin
    read_request <= core_reset_n & (candidate_ready | (read_request & record_valid));
    reading      <= core_reset_n & read_enable;
    marking      <= core_reset_n & reading;
    if (read_enable) begin
      issued_address <= candidate;
    end
  end

  decision_ram u_decision_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (record_valid),
    .write_address (record_address),
    .write_data    (record_data),
    .read_enable   (read_enable),
    .read_address  (candidate),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------------------
  // Check marking
  // ---------------------------------------------------------------------------
  // The countdown restarts from N at the first record of each frame and marks
  // the predicted skip that brings it to one.
  assign interval    = interval_table[dec_data[BIT_TAG]];
  assign record_skip = dec_data[BIT_SKIP];
  assign count_base  = record_frame_start ? interval : countdown;
  assign check       = record_skip & (count_base == 7'd1);

  always_ff @(posedge clk) begin
    if (reading) begin
      record_frame_start <= read_data[BIT_FRAME_START];
    end
    if (marking) begin
      countdown <= !record_skip ? count_base : (check ? interval : count_base - 7'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Decision port
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    dec_valid   <= core_reset_n & (marking | (dec_valid & !dec_ready));
    issue_valid <= core_reset_n & dec_valid & dec_ready;
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      dec_data <= read_data & ISSUE_MASK;
    end
    if (marking) begin
      dec_data[BIT_CHECK] <= check;
    end
  end

  assign issue_slot      = dec_data[BIT_TAG];
  assign issue_skip      = dec_data[BIT_SKIP];
  assign issue_check     = dec_data[BIT_CHECK];
  assign issue_frame_end = dec_data[BIT_FRAME_END];

endmodule
