// ----------------------------------------------------------------------------
// threshold_controller.sv
// Frame tags, check accounting and skip threshold adaptation
// ----------------------------------------------------------------------------

module threshold_controller (
  input  logic        clk,
  input  logic        core_reset_n,

  // Configuration received from the register file
  input  logic        config_update,
  input  logic [15:0] config_skip_threshold,
  input  logic [15:0] config_split_threshold,
  input  logic [15:0] config_ceiling,
  input  logic [15:0] config_miss_limit,
  input  logic        config_skip_written,
  output logic        core_ready,

  // Frame start
  input  logic        start_frame_start,
  input  logic        frame_begin,
  output logic [1:0]  start_tag,
  output logic        frame_gate,
  output logic        frame_slot,
  output logic [15:0] active_threshold,
  output logic [15:0] split_threshold,

  // Issued records
  input  logic        issue_valid,
  input  logic        issue_slot,
  input  logic        issue_skip,
  input  logic        issue_check,
  input  logic        issue_frame_end,

  // Check port
  input  logic [15:0] chk_data,
  input  logic        chk_valid,
  output logic        chk_ready,

  // Rate control
  output logic        rc_frame_start,
  output logic        rc_stat_valid,
  output logic [1:0]  rc_stat_tag,
  output logic [15:0] rc_stat_skips,
  output logic [15:0] rc_stat_checks,
  output logic [15:0] rc_stat_misses,
  output logic [15:0] rc_stat_threshold,

  // Status
  output logic [15:0] pending_threshold,
  output logic [15:0] frames_evaluated
);

  logic [1:0]  frame_tag;
  logic [1:0]  new_tag;
  logic [3:0]  open;
  logic [1:0]  ended;
  logic [1:0]  stale;
  logic        skip_written;
  logic        skip_replaced;
  logic [15:0] ceiling_table    [2];
  logic [15:0] miss_limit_table [2];

  logic        result_valid;
  logic        result_miss;
  logic [1:0]  result_tag;

  logic [15:0] skip_count        [2];
  logic [15:0] check_count       [2];
  logic [15:0] miss_count        [2];
  logic [15:0] outstanding_count [2];
  logic [1:0]  outstanding_any;

  logic [1:0]  evaluation_tag;
  logic        evaluate;
  logic        evaluating;
  logic [1:0]  evaluated_tag;
  logic        evaluated_slot;
  logic        evaluated_stale;
  logic [15:0] misses;
  logic [15:0] ceiling;
  logic [15:0] miss_limit;
  logic [15:0] lowered;
  logic [16:0] raised;
  logic [15:0] raised_limited;
  logic [15:0] adjusted;
  logic [15:0] pending_next;

  // ---------------------------------------------------------------------------
  // Configuration load after a core reset
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    core_ready <= core_reset_n & (core_ready | config_update);
  end

  // Written skip threshold, held until the frame start that takes it
  assign skip_replaced = skip_written | (config_update & config_skip_written);

  always_ff @(posedge clk) begin
    skip_written <= core_reset_n & skip_replaced & !rc_frame_start;
  end

  // ---------------------------------------------------------------------------
  // Frame start
  // ---------------------------------------------------------------------------
  // The grant moves the tag and opens the frame. The rest of the frame start
  // is done in the following cycle, with rc_frame_start high, so that the wide
  // loads hang off a register. The first result of the frame comes a whole
  // search later. The tag restarts at 3 so that the first frame gets tag 0.
  assign new_tag    = frame_tag + 2'd1;
  assign start_tag  = start_frame_start ? new_tag : frame_tag;
  assign frame_gate = !open[frame_tag - 2'd1];
  assign frame_slot = frame_tag[0];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frame_tag      <= 2'd3;
      rc_frame_start <= 1'b0;
    end else begin
      rc_frame_start <= frame_begin;
      if (frame_begin) begin
        frame_tag <= new_tag;
      end
    end
  end

  // Configuration of the frame
  // The ceiling and the miss limit are kept per open frame, because a frame is
  // often evaluated after the next one has started.
  always_ff @(posedge clk) begin
    if (rc_frame_start) begin
      split_threshold              <= config_split_threshold;
      ceiling_table[frame_slot]    <= config_ceiling;
      miss_limit_table[frame_slot] <= config_miss_limit;
    end
  end

  // ---------------------------------------------------------------------------
  // Check results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    chk_ready    <= core_reset_n;
    result_valid <= core_reset_n & chk_valid & chk_ready;
    result_miss  <= chk_data[0];
    result_tag   <= chk_data[2:1];
  end

  // ---------------------------------------------------------------------------
  // Counts of the two open frames
  // ---------------------------------------------------------------------------
  // Open frames always have consecutive tags, so bit 0 of the tag selects the
  // slot. The frame_end flag of a slot is cleared at the grant, before the
  // slot can be looked at for evaluation, and the counts a cycle later.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        issued;
    logic        added;
    logic        returned;
    logic        starting;
    logic        skip_step;
    logic        check_step;
    logic        miss_step;
    logic [15:0] outstanding_step;
    logic [15:0] outstanding_next;

    assign issued   = issue_valid & (issue_slot == 1'(s));
    assign added    = issued & issue_check;
    assign returned = result_valid & (result_tag[0] == 1'(s)) & open[result_tag] & (outstanding_any[s] | added);
    assign starting = rc_frame_start & (frame_slot == 1'(s));

    // Saturating counts
    assign skip_step        = issued & issue_skip & ~&skip_count[s];
    assign check_step       = added & ~&check_count[s];
    assign miss_step        = returned & result_miss & ~&miss_count[s];
    assign outstanding_step = {{15{returned & !added}}, returned ^ added};
    assign outstanding_next = outstanding_count[s] + outstanding_step;

    always_ff @(posedge clk) begin
      if (starting) begin
        skip_count[s]        <= 16'd0;
        check_count[s]       <= 16'd0;
        miss_count[s]        <= 16'd0;
        outstanding_count[s] <= 16'd0;
        outstanding_any[s]   <= 1'b0;
        stale[s]             <= 1'b0;
      end else begin
        skip_count[s]        <= skip_count[s] + {15'd0, skip_step};
        check_count[s]       <= check_count[s] + {15'd0, check_step};
        miss_count[s]        <= miss_count[s] + {15'd0, miss_step};
        outstanding_count[s] <= outstanding_next;
        outstanding_any[s]   <= outstanding_next != 16'd0;
        stale[s]             <= stale[s] | (rc_frame_start & skip_replaced);
      end
    end

    always_ff @(posedge clk) begin
      if (frame_begin && new_tag[0] == 1'(s)) begin
        ended[s] <= 1'b0;
      end else if (issued && issue_frame_end) begin
        ended[s] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Evaluation
  // ---------------------------------------------------------------------------
  // Frames are evaluated in tag order, once the frame_end record has been
  // issued and no check is outstanding. The frame closes in that cycle and its
  // threshold is adjusted in the next one, when the slot no longer changes.
  assign evaluate = open[evaluation_tag] & ended[evaluation_tag[0]] & !outstanding_any[evaluation_tag[0]];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      open           <= 4'd0;
      evaluation_tag <= 2'd0;
      evaluating     <= 1'b0;
    end else begin
      open       <= (open | ({3'd0, frame_begin} << new_tag)) & ~({3'd0, evaluate} << evaluation_tag);
      evaluating <= evaluate;
      if (evaluate) begin
        evaluation_tag <= evaluation_tag + 2'd1;
      end
    end
  end

  // Adjustment of the closed frame
  // A frame whose start came before a replacement of the pending threshold
  // leaves it unchanged.
  assign evaluated_tag   = evaluation_tag - 2'd1;
  assign evaluated_slot  = evaluated_tag[0];
  assign evaluated_stale = stale[evaluated_slot] | (rc_frame_start & skip_replaced);
  assign misses          = miss_count[evaluated_slot];
  assign ceiling         = ceiling_table[evaluated_slot];
  assign miss_limit      = miss_limit_table[evaluated_slot];

  assign lowered        = pending_threshold - (pending_threshold >> 4);
  assign raised         = {1'b0, pending_threshold} + {7'd0, pending_threshold[15:6]} + {16'd0, pending_threshold[5:0] != 6'd0};
  assign raised_limited = (raised > {1'b0, ceiling}) ? ceiling : raised[15:0];

  always_comb begin
    if (misses > miss_limit) begin
      adjusted = lowered;
    end else if (misses == 16'd0) begin
      adjusted = raised_limited;
    end else begin
      adjusted = pending_threshold;
    end
  end

  // ---------------------------------------------------------------------------
  // Active and pending thresholds
  // ---------------------------------------------------------------------------
  // A frame start in the same cycle as an adjustment takes the pending
  // threshold from before it.
  always_comb begin
    if (config_update && !core_ready) begin
      pending_next = config_skip_threshold;
    end else if (rc_frame_start && skip_replaced) begin
      pending_next = config_skip_threshold;
    end else if (evaluating && !evaluated_stale) begin
      pending_next = adjusted;
    end else begin
      pending_next = pending_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      active_threshold  <= 16'd0;
      pending_threshold <= 16'd0;
    end else begin
      pending_threshold <= pending_next;
      if (config_update && !core_ready) begin
        active_threshold <= config_skip_threshold;
      end else if (rc_frame_start) begin
        active_threshold <= skip_replaced ? config_skip_threshold : pending_threshold;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rc_stat_valid     <= 1'b0;
      rc_stat_tag       <= 2'd0;
      rc_stat_skips     <= 16'd0;
      rc_stat_checks    <= 16'd0;
      rc_stat_misses    <= 16'd0;
      rc_stat_threshold <= 16'd0;
      frames_evaluated  <= 16'd0;
    end else begin
      rc_stat_valid <= evaluating;
      if (evaluating) begin
        rc_stat_tag       <= evaluated_tag;
        rc_stat_skips     <= skip_count[evaluated_slot];
        rc_stat_checks    <= check_count[evaluated_slot];
        rc_stat_misses    <= misses;
        rc_stat_threshold <= pending_next;
        frames_evaluated  <= frames_evaluated + 16'd1;
      end
    end
  end

endmodule
