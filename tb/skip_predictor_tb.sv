// ----------------------------------------------------------------------------
// skip_predictor_tb.sv
// Self-checking top-level testbench of the skip predictor
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module skip_predictor_tb;

  // ---------------------------------------------------------------------------
  // Sizes and encodings
  // ---------------------------------------------------------------------------
  localparam int MAX_DESC     = 4096;
  localparam int MAX_BEATS    = 65536;
  localparam int MAX_RECORDS  = 4096;
  localparam int MAX_FRAMES   = 256;
  localparam int MAX_EVENTS   = 1024;
  localparam int MAX_POOL     = 256;
  localparam int MAX_HISTORY  = 64;
  localparam int MAX_ERRORS   = 10;

  localparam int PCLK_PS      = 5000;
  localparam int EVAL_LATENCY = 12;
  localparam int STALL_LIMIT  = 60000;
  localparam int STATUS_LAG   = 25 * PCLK_PS;
  localparam int STATUS_ARRIVAL = 20;
  localparam int CONFIG_QUIET = 25 * PCLK_PS;
  localparam int SEARCH       = 1024;
  localparam int PRELOAD_LIMIT = 600;
  localparam int INITIAL_APB_RESET = 30;
  localparam int MAX_RACE      = 32768;
  localparam int RACE_VALUES   = 12;
  localparam int RACE_STEP     = 4;
  localparam int STEP_LEAD     = 300;
  localparam int STEP_SPACING  = 841;
  localparam int STEP_LATENCY  = 1;     // rc_frame_start after the edge that takes the last beat

  localparam int ROW_START_BEATS = skip_pkg::WINDOW_COLUMNS * skip_pkg::WINDOW_ROWS + skip_pkg::BLOCK_ROWS;
  localparam int SLIDE_BEATS     = skip_pkg::WINDOW_ROWS + skip_pkg::BLOCK_ROWS;

  localparam int TRIGGER_DESC   = 1;
  localparam int TRIGGER_BEAT   = 2;
  localparam int TRIGGER_RECORD = 3;

  localparam int ACTION_APB_WRITE  = 1;
  localparam int ACTION_APB_READ   = 2;
  localparam int ACTION_CORE_RESET = 3;
  localparam int ACTION_APB_RESET  = 4;
  localparam int ACTION_KNOB       = 5;
  localparam int ACTION_STATUS_RESET = 6;
  localparam int ACTION_CORE_STATUS  = 7;
  localparam int ACTION_SPLIT_STEP   = 8;

  localparam int KNOB_DEC_READY   = 0;
  localparam int KNOB_DEC_STALL   = 1;
  localparam int KNOB_PIX_GAP     = 2;
  localparam int KNOB_DESC_GAP    = 3;
  localparam int KNOB_CHK_MIN     = 4;
  localparam int KNOB_CHK_MAX     = 5;
  localparam int KNOB_SPURIOUS    = 6;
  localparam int KNOB_STATUS_READ = 7;
  localparam int KNOB_EARLY_BEATS = 8;
  localparam int KNOB_DEC_BURST   = 9;
  localparam int KNOB_TLAST_NOISE = 10;
  localparam int KNOB_SPLIT_RACE  = 11;
  localparam int KNOB_LAST_BEAT   = 12;
  localparam int KNOB_RELEASE     = 13;
  localparam int KNOBS            = 14;

  localparam int MISS_NONE   = 0;
  localparam int MISS_ALL    = 1;
  localparam int MISS_RANDOM = 2;
  localparam int MISS_FIRST  = 3;

  localparam logic [7:0] ADDR_ID                = 8'h00;
  localparam logic [7:0] ADDR_SKIP_THRESHOLD    = 8'h04;
  localparam logic [7:0] ADDR_SPLIT_THRESHOLD   = 8'h08;
  localparam logic [7:0] ADDR_CEILING           = 8'h0C;
  localparam logic [7:0] ADDR_MISS_LIMIT        = 8'h10;
  localparam logic [7:0] ADDR_CHECK_INTERVAL    = 8'h14;
  localparam logic [7:0] ADDR_THRESHOLD_STATUS  = 8'h18;
  localparam logic [7:0] ADDR_FRAME_STATUS      = 8'h1C;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [127:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready;
  logic         pix_tlast;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  dec_data;
  logic         dec_valid;
  logic         dec_ready;
  logic [15:0]  chk_data;
  logic         chk_valid;
  logic         chk_ready;
  logic [11:0]  rc_scale;
  logic         rc_frame_start;
  logic         rc_stat_valid;
  logic [1:0]   rc_stat_tag;
  logic [15:0]  rc_stat_skips;
  logic [15:0]  rc_stat_checks;
  logic [15:0]  rc_stat_misses;
  logic [15:0]  rc_stat_threshold;
  logic [7:0]   paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  skip_predictor dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .pix_tdata         (pix_tdata),
    .pix_tvalid        (pix_tvalid),
    .pix_tready        (pix_tready),
    .pix_tlast         (pix_tlast),
    .desc_data         (desc_data),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .chk_data          (chk_data),
    .chk_valid         (chk_valid),
    .chk_ready         (chk_ready),
    .rc_scale          (rc_scale),
    .rc_frame_start    (rc_frame_start),
    .rc_stat_valid     (rc_stat_valid),
    .rc_stat_tag       (rc_stat_tag),
    .rc_stat_skips     (rc_stat_skips),
    .rc_stat_checks    (rc_stat_checks),
    .rc_stat_misses    (rc_stat_misses),
    .rc_stat_threshold (rc_stat_threshold),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run vectors
  // ---------------------------------------------------------------------------
  logic [31:0]  header_mem [16];
  logic [63:0]  desc_mem   [MAX_DESC];
  logic [127:0] beat_mem   [MAX_BEATS];
  logic [191:0] record_mem [MAX_RECORDS];
  logic [127:0] frame_mem  [MAX_FRAMES];
  logic [95:0]  event_mem  [MAX_EVENTS];

  string test_name;
  int    seed;
  int    n_desc;
  int    n_beats;
  int    n_records;
  int    n_frames;
  int    n_events;
  longint watchdog_cycles;

  int beat_start       [MAX_DESC + 1];
  int desc_frame       [MAX_DESC];
  int frame_first_desc [MAX_FRAMES];
  int segment_first_record [MAX_FRAMES];
  int segment_first_frame  [MAX_FRAMES];

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  int clk_high_ps;
  int clk_low_ps;

  initial begin
    real period_ns;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    #(clk_low_ps);
    forever begin
      clk = 1'b1;
      #(clk_high_ps);
      clk = 1'b0;
      #(clk_low_ps);
    end
  end

  initial begin
    pclk = 1'b0;
    #1300;
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2);
      pclk = 1'b0;
      #(PCLK_PS / 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  longint unsigned rng_clk;
  longint unsigned rng_apb;

  // Two xorshift generators, one per clock domain, updated in place
  function automatic int unsigned random_clk();
    rng_clk ^= rng_clk << 13;
    rng_clk ^= rng_clk >> 7;
    rng_clk ^= rng_clk << 17;
    return rng_clk[47:16];
  endfunction

  function automatic int unsigned random_apb();
    rng_apb ^= rng_apb << 13;
    rng_apb ^= rng_apb >> 7;
    rng_apb ^= rng_apb << 17;
    return rng_apb[47:16];
  endfunction

  function automatic bit roll(input int percent);
    return (random_clk() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  int     errors;
  longint cycle;
  bit     passed = 1'b0;

  // Any run that ends without its pass line, also at a watchdog or a vector
  // fault, ends with an error for the simulator's exit status
  final begin
    if (!passed) begin
      $error("run %s failed with %0d errors", test_name, errors);
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: cycle %0d (%0t ps): %s", cycle, $time, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register file shadow (configuration clock side)
  // ---------------------------------------------------------------------------
  logic [15:0] reg_skip;
  logic [15:0] reg_split;
  logic [15:0] reg_ceiling;
  logic [15:0] reg_limit;
  logic [6:0]  reg_interval;
  bit          reg_skip_written;

  task automatic registers_to_reset();
    reg_skip         = 16'h0400;
    reg_split        = 16'h1000;
    reg_ceiling      = 16'h2000;
    reg_limit        = 16'h0002;
    reg_interval     = 7'h10;
    reg_skip_written = 1'b1;
  endtask

  function automatic logic [31:0] register_value(input logic [7:0] address);
    case (address & 8'hFC)
      ADDR_ID:              return header_mem[6];
      ADDR_SKIP_THRESHOLD:  return {16'h0, reg_skip};
      ADDR_SPLIT_THRESHOLD: return {16'h0, reg_split};
      ADDR_CEILING:         return {16'h0, reg_ceiling};
      ADDR_MISS_LIMIT:      return {16'h0, reg_limit};
      ADDR_CHECK_INTERVAL:  return {25'h0, reg_interval};
      default:              return 32'h0;
    endcase
  endfunction

  function automatic bit write_error(input logic [7:0] address, input logic [31:0] data);
    case (address & 8'hFC)
      ADDR_SKIP_THRESHOLD, ADDR_SPLIT_THRESHOLD, ADDR_CEILING, ADDR_MISS_LIMIT:
        return 1'b0;
      ADDR_CHECK_INTERVAL:
        return data[6:0] < 8 || data[6:0] > 64 || data[31:7] != 0;
      default:
        return 1'b1;
    endcase
  endfunction

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    case (address & 8'hFC)
      ADDR_SKIP_THRESHOLD: begin
        reg_skip = data[15:0];
        reg_skip_written = 1'b1;
      end
      ADDR_SPLIT_THRESHOLD: reg_split = data[15:0];
      ADDR_CEILING:         reg_ceiling = data[15:0];
      ADDR_MISS_LIMIT:      reg_limit = data[15:0];
      ADDR_CHECK_INTERVAL:  reg_interval = data[6:0];
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Frame table, indexed by the frame's place in the run
  // ---------------------------------------------------------------------------
  bit          fr_offered   [MAX_FRAMES];
  bit          fr_started   [MAX_FRAMES];
  bit          fr_evaluated [MAX_FRAMES];
  bit          fr_end_issued[MAX_FRAMES];
  logic [1:0]  fr_tag       [MAX_FRAMES];
  int          fr_scale     [MAX_FRAMES];
  int          fr_skip      [MAX_FRAMES];
  int          fr_split     [MAX_FRAMES];
  int          fr_ceiling   [MAX_FRAMES];
  int          fr_limit     [MAX_FRAMES];
  int          fr_interval  [MAX_FRAMES];
  int          fr_epoch     [MAX_FRAMES];
  bit          fr_snap_written [MAX_FRAMES];
  int          fr_snap_skip [MAX_FRAMES];
  int          fr_skips     [MAX_FRAMES];
  int          fr_checks    [MAX_FRAMES];
  int          fr_misses    [MAX_FRAMES];
  int          fr_returned  [MAX_FRAMES];
  int          fr_outstanding [MAX_FRAMES];
  longint      fr_ready_cycle [MAX_FRAMES];
  longint      fr_hold_since [MAX_FRAMES];
  int          fr_race_first [MAX_FRAMES];
  int          fr_race_last  [MAX_FRAMES];
  logic [31:0] fr_race_fits  [MAX_FRAMES];

  function automatic int frame_scale(input int f);
    return int'(frame_mem[f][11:0]);
  endfunction

  function automatic int frame_miss_mode(input int f);
    return int'(frame_mem[f][13:12]);
  endfunction

  function automatic bit frame_late(input int f);
    return frame_mem[f][15];
  endfunction

  function automatic bit frame_random_scale(input int f);
    return frame_mem[f][16];
  endfunction

  // Results held until the frame two later has its first CTU loaded, so that
  // its start has to wait for this frame's evaluation
  function automatic bit frame_held(input int f);
    return frame_mem[f][18];
  endfunction

  function automatic bit frame_ordered(input int f);
    return frame_mem[f][17];
  endfunction

  // SPLIT_THRESHOLD is rewritten without pause around this frame's start
  function automatic bit frame_racing(input int f);
    return frame_mem[f][19];
  endfunction

  function automatic int frame_miss_count(input int f);
    return int'(frame_mem[f][23:20]);
  endfunction

  function automatic int frame_segment(input int f);
    return int'(frame_mem[f][31:24]);
  endfunction

  // ---------------------------------------------------------------------------
  // Threshold control as the specification states it
  // ---------------------------------------------------------------------------
  int pending_threshold;
  int epoch;
  int frames_started;
  int frames_evaluated;
  int uneval_q [$];
  int offered_q [$];
  int next_start_frame;
  int last_started_frame;

  function automatic int scaled(input int threshold, input int scale);
    longint product;
    product = (longint'(threshold) * longint'(scale) + 128) >>> 8;
    return product > 65535 ? 65535 : int'(product);
  endfunction

  function automatic int adjusted(input int threshold, input int misses, input int limit,
                                  input int ceiling);
    int raised;
    if (misses > limit) begin
      return threshold - (threshold >>> 4);
    end
    if (misses == 0) begin
      raised = threshold + (threshold + 63) / 64;
      return raised > ceiling ? ceiling : raised;
    end
    return threshold;
  endfunction

  function automatic int saturated(input int count);
    return count > 65535 ? 65535 : count;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected decision record
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] expected_record(input int r, input int skip_threshold,
                                                  input int split_threshold, input int f,
                                                  output bit skip, output bit check);
    logic [191:0] word;
    logic [7:0]   classes;
    int           skip_level;
    int           split_level;
    int           pred_sad;
    int           best_sad;
    logic [63:0]  record;
    logic [1:0]   flags;
    word        = record_mem[r];
    skip_level  = scaled(skip_threshold, fr_scale[f]);
    split_level = scaled(split_threshold, fr_scale[f]);
    for (int q = 0; q < 4; q++) begin
      best_sad = int'(word[64 + 14 * q +: 14]);
      pred_sad = int'(word[120 + 14 * q +: 14]);
      if (word[18] && pred_sad < skip_level) begin
        classes[2 * q +: 2] = 2'd0;
      end else if (best_sad < skip_level) begin
        classes[2 * q +: 2] = 2'd1;
      end else if (best_sad < split_level) begin
        classes[2 * q +: 2] = 2'd2;
      end else begin
        classes[2 * q +: 2] = 2'd3;
      end
    end
    skip  = classes == 8'h00;
    check = skip && ((fr_skips[f] + 1) % fr_interval[f] == 0);
    flags  = descriptor_flags(r);
    record = 64'h0;
    record[6:0]   = word[6:0];
    record[14:8]  = word[14:8];
    record[15]    = flags[0];
    record[16]    = check;
    record[17]    = skip;
    record[18]    = word[18];
    record[19]    = word[19];
    record[21:20] = fr_tag[f];
    record[22]    = flags[1];
    record[31:24] = classes;
    record[38:32] = word[38:32];
    record[45:40] = word[45:40];
    record[63:48] = word[63:48];
    return record;
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("(%0d,%0d) start %0d chk %0d skip %0d pv %0d end %0d tag %0d row end %0d cls %0d%0d%0d%0d best (%0d,%0d) sad %0d rsv %0h",
                     record[6:0], record[14:8], record[15], record[16], record[17], record[18], record[19],
                     record[21:20], record[22], record[25:24], record[27:26], record[29:28], record[31:30],
                     $signed(record[38:32]), $signed(record[45:40]), record[63:48],
                     {record[47:46], record[39], record[23], record[7]});
  endfunction

  // ---------------------------------------------------------------------------
  // Core status as seen through the register file
  // ---------------------------------------------------------------------------
  longint      hist_time [MAX_HISTORY];
  logic [31:0] hist_threshold [MAX_HISTORY];
  logic [31:0] hist_frame [MAX_HISTORY];
  logic [31:0] hist_threshold_mask [MAX_HISTORY];
  logic [31:0] hist_frame_mask [MAX_HISTORY];
  int          hist_count;
  longint      status_zero_until;
  logic [31:0] status_threshold_now;
  logic [31:0] status_frame_now;
  logic [31:0] status_threshold_mask;
  logic [31:0] status_frame_mask;
  bit          status_after_apb_reset;

  task automatic push_status();
    int slot;
    slot = hist_count % MAX_HISTORY;
    hist_time[slot]           = $time;
    hist_threshold[slot]      = status_threshold_now;
    hist_frame[slot]          = status_frame_now;
    hist_threshold_mask[slot] = status_threshold_mask;
    hist_frame_mask[slot]     = status_frame_mask;
    hist_count++;
    if (status_after_apb_reset) begin
      status_zero_until = $time + STATUS_LAG;
      status_after_apb_reset = 1'b0;
    end
  endtask

  task automatic set_status(input int active, input int pending, input bit active_known);
    status_threshold_now  = {pending[15:0], active[15:0]};
    status_threshold_mask = active_known ? 32'hFFFF_FFFF : 32'hFFFF_0000;
    push_status();
  endtask

  function automatic bit status_matches(input logic [7:0] address, input logic [31:0] value);
    longint earliest;
    longint valid_until;
    int     first;
    logic [31:0] expected;
    logic [31:0] mask;
    earliest = $time - STATUS_LAG;
    if (value == 32'h0 && $time < status_zero_until) begin
      return 1'b1;
    end
    first = hist_count > MAX_HISTORY ? hist_count - MAX_HISTORY : 0;
    for (int i = hist_count - 1; i >= first; i--) begin
      int slot;
      slot = i % MAX_HISTORY;
      valid_until = (i == hist_count - 1) ? $time : hist_time[(i + 1) % MAX_HISTORY];
      if (valid_until < earliest) begin
        break;
      end
      expected = (address == ADDR_THRESHOLD_STATUS) ? hist_threshold[slot] : hist_frame[slot];
      mask     = (address == ADDR_THRESHOLD_STATUS) ? hist_threshold_mask[slot] : hist_frame_mask[slot];
      if (((value ^ expected) & mask) == 32'h0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration bus
  // ---------------------------------------------------------------------------
  typedef struct {
    int          action;
    logic [7:0]  address;
    logic [31:0] data;
    int          cycles;
    bit          blocking;
  } apb_op_t;

  apb_op_t apb_q [$];
  int      apb_blocking;
  int      apb_config_busy;
  longint  config_quiet_after;
  bit      apb_first_access_request;
  int      knob [KNOBS];
  bit      apb_in_reset;
  int      apb_reads;
  int      apb_writes;

  // The configuration bus is sampled on the rising edge of pclk and driven
  // 1 ps after it, so that the design never sees an input change on its edge.
  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input int min_waits, output logic [31:0] read_data,
                              output logic error);
    int waits;
    waits   = 0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      if (pready !== 1'b0) begin
        fail($sformatf("pready is %b in an access phase", pready));
      end
      waits++;
      if (min_waits == 0) begin
        fail($sformatf("APB wait state out of reset, address %02h", address));
      end
      if (waits > 20) begin
        fail($sformatf("APB access to %02h never completes", address));
        break;
      end
    end
    if (waits < min_waits) begin
      fail($sformatf("APB access completed after %0d wait states while the register file was in reset",
                     waits));
    end
    read_data = prdata;
    error     = pslverr;
    #1;
    apb_idle();
  endtask

  // An idle bus carries arbitrary address, data and direction
  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = random_apb() % 2 == 0;
    paddr   = 8'(random_apb());
    pwdata  = random_apb();
  endtask

  task automatic apb_check_read(input logic [7:0] address, input int min_waits);
    logic [31:0] value;
    logic        error;
    bit          mapped;
    apb_transfer(1'b0, address, 32'h0, min_waits, value, error);
    apb_reads++;
    mapped = (address & 8'hFC) <= ADDR_FRAME_STATUS;
    if (error !== !mapped) begin
      fail($sformatf("read of %02h: pslverr %b, expected %b", address, error, !mapped));
    end else if (mapped) begin
      if ((address & 8'hFC) == ADDR_THRESHOLD_STATUS || (address & 8'hFC) == ADDR_FRAME_STATUS) begin
        if (!status_matches(address & 8'hFC, value)) begin
          fail($sformatf("status read %02h = %08h, core state %08h/%08h", address, value,
                         status_threshold_now, status_frame_now));
        end
      end else if (value !== register_value(address)) begin
        fail($sformatf("read of %02h = %08h, expected %08h", address, value, register_value(address)));
      end
    end
  endtask

  task automatic apb_check_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic        error;
    bit          expected_error;
    expected_error = write_error(address, data);
    apb_transfer(1'b1, address, data, 0, value, error);
    apb_writes++;
    if (error !== expected_error) begin
      fail($sformatf("write of %08h to %02h: pslverr %b, expected %b", data, address, error,
                     expected_error));
    end
    if (!expected_error) begin
      register_write(address, data);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Status across a register file reset
  // ---------------------------------------------------------------------------
  // The register file is held in reset from the pclk cycle after a frame start
  // until hold cycles after that frame's evaluation, and the status registers
  // are then read in turn from the first pready. Each read gives 0 or the
  // core's present state, never the state from before the reset, and 0 no
  // later than STATUS_ARRIVAL cycles after the first pready.
  task automatic status_reset(input int hold, input int reads);
    int          f;
    int          count;
    int          held;
    int          arrival;
    longint      rise_time;
    longint      ready_time;
    longint      lag;
    logic [31:0] old_threshold;
    logic [31:0] old_frame;
    logic [31:0] expected;
    logic [31:0] stale;
    logic [31:0] value;
    logic [7:0]  address;
    logic        error;
    bit          seen [2];

    // Reset across the evaluation
    f             = last_started_frame;
    old_threshold = status_threshold_now;
    old_frame     = status_frame_now;
    presetn       = 1'b0;
    apb_in_reset  = 1'b1;
    $display("register file reset in the pclk cycle after frame %0d starts, status %08h/%08h", f,
             old_threshold, old_frame);
    count = 0;
    held  = 0;
    while (held < hold) begin
      @(posedge pclk);
      count++;
      if (count >= 4 && pready !== 1'b0) begin
        fail($sformatf("pready is %b while presetn is low", pready));
      end
      if (fr_evaluated[f]) begin
        held++;
      end
    end
    if (status_threshold_now == old_threshold && status_frame_now == old_frame) begin
      fail($sformatf("status reset: the core's status %08h/%08h did not change during the register file reset",
                     status_threshold_now, status_frame_now));
    end
    registers_to_reset();
    status_after_apb_reset = 1'b0;
    #1;
    presetn = 1'b1;
    rise_time = $time;
    status_zero_until = $time + STATUS_LAG;

    // Back-to-back reads
    arrival = -1;
    seen    = '{1'b0, 1'b0};
    for (int k = 0; k < reads; k++) begin
      address  = k % 2 == 0 ? ADDR_THRESHOLD_STATUS : ADDR_FRAME_STATUS;
      expected = k % 2 == 0 ? status_threshold_now : status_frame_now;
      stale    = k % 2 == 0 ? old_threshold : old_frame;
      apb_transfer(1'b0, address, 32'h0, k == 0 ? 2 : 0, value, error);
      apb_reads++;
      if (k == 0) begin
        ready_time   = $time - 1;
        apb_in_reset = 1'b0;
      end
      lag = ($time - 1 - ready_time) / PCLK_PS;
      if (error !== 1'b0) begin
        fail($sformatf("status reset: read of %02h: pslverr %b", address, error));
      end else if (value === expected) begin
        seen[k % 2] = 1'b1;
        if (arrival < 0) begin
          arrival = int'(lag);
        end
      end else if (value === stale) begin
        fail($sformatf("status reset: read of %02h = %08h %0d pclk cycles after the register file left reset, the core's state from before the reset (now %08h)",
                       address, value, lag, expected));
      end else if (value !== 32'h0) begin
        fail($sformatf("status reset: read of %02h = %08h %0d pclk cycles after the register file left reset, neither 0 nor the core's state %08h",
                       address, value, lag, expected));
      end else if (seen[k % 2]) begin
        fail($sformatf("status reset: read of %02h = 0 %0d pclk cycles after the register file left reset, after it showed %08h",
                       address, lag, expected));
      end else if (lag > STATUS_ARRIVAL) begin
        fail($sformatf("status reset: read of %02h = 0 %0d pclk cycles after the register file left reset, the core's state %08h not shown within %0d",
                       address, lag, expected, STATUS_ARRIVAL));
      end
    end
    if (arrival < 0) begin
      fail($sformatf("status reset: no read of %0d showed the core's state %08h/%08h", reads,
                     status_threshold_now, status_frame_now));
    end
    $display("status reset: first pready %0d pclk cycles after presetn rose, status %08h/%08h read from %0d pclk cycles after it",
             (ready_time - rise_time + 1) / PCLK_PS, status_threshold_now, status_frame_now, arrival);
  endtask

  // ---------------------------------------------------------------------------
  // Status across a core reset
  // ---------------------------------------------------------------------------
  longint core_fall_time;
  longint core_rise_time;

  // A status that the register file showed before the core reset fell: any
  // state of the core in the STATUS_LAG before the fall. Entries that the
  // bench leaves open (mask 0) name no state and are passed over.
  function automatic bit status_before_reset(input logic [7:0] address, input logic [31:0] value);
    longint      valid_until;
    int          first;
    int          slot;
    logic [31:0] expected;
    logic [31:0] mask;
    first = hist_count > MAX_HISTORY ? hist_count - MAX_HISTORY : 0;
    for (int i = hist_count - 1; i >= first; i--) begin
      slot = i % MAX_HISTORY;
      valid_until = (i == hist_count - 1) ? $time : hist_time[(i + 1) % MAX_HISTORY];
      if (valid_until < core_fall_time - STATUS_LAG) begin
        break;
      end
      expected = (address == ADDR_THRESHOLD_STATUS) ? hist_threshold[slot] : hist_frame[slot];
      mask     = (address == ADDR_THRESHOLD_STATUS) ? hist_threshold_mask[slot] : hist_frame_mask[slot];
      if (hist_time[slot] <= core_fall_time && mask != 32'h0 && ((value ^ expected) & mask) == 32'h0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The status registers are read in turn from the fall of rst_n until after
  // pclk cycles past its rise. Each read gives a status from before the reset
  // or the core's state once it has taken its configuration (configured, no
  // frame evaluated, SKIP_THRESHOLD as active and pending), never anything in
  // between, and the later state from STATUS_ARRIVAL cycles after rst_n rises.
  task automatic core_reset_status(input int after);
    int          arrival;
    int          reads;
    longint      fall_time;
    longint      sample;
    longint      lag;
    bit          rose;
    bit          fresh;
    bit          stale;
    logic [31:0] value;
    logic [7:0]  address;
    logic        error;
    bit          seen [2];

    if (rst_n !== 1'b0) begin
      fail("core status: rst_n is not low when the reads begin");
      return;
    end
    fall_time = core_fall_time;
    $display("core status: reads from %0d pclk cycles after rst_n fell, status %08h/%08h", ($time - fall_time) / PCLK_PS,
             status_threshold_now, status_frame_now);

    // Back-to-back reads
    arrival = -1;
    reads   = 0;
    seen    = '{1'b0, 1'b0};
    while (core_rise_time <= fall_time || $time - core_rise_time < longint'(after) * PCLK_PS) begin
      address = reads % 2 == 0 ? ADDR_FRAME_STATUS : ADDR_THRESHOLD_STATUS;
      apb_transfer(1'b0, address, 32'h0, 0, value, error);
      apb_reads++;
      sample = $time - 1;
      rose   = core_rise_time > fall_time && core_rise_time < sample;
      lag    = rose ? (sample - core_rise_time) / PCLK_PS : 0;
      fresh  = address == ADDR_FRAME_STATUS ? (value & 32'hFFFC_FFFF) === 32'h8000_0000
                                            : value === {reg_skip, reg_skip};
      stale  = status_before_reset(address, value);
      if (error !== 1'b0) begin
        fail($sformatf("core status: read of %02h: pslverr %b", address, error));
      end else if (fresh && rose) begin
        seen[reads % 2] = 1'b1;
        if (arrival < 0) begin
          arrival = int'(lag);
        end
      end else if (!stale) begin
        fail($sformatf("core status: read of %02h = %08h %s, neither a status from before the reset nor the configured core's %08h",
                       address, value,
                       rose ? $sformatf("%0d pclk cycles after rst_n rose", lag) : "while rst_n is low",
                       address == ADDR_FRAME_STATUS ? 32'h8000_0000 : {reg_skip, reg_skip}));
      end else if (seen[reads % 2]) begin
        fail($sformatf("core status: read of %02h = %08h %0d pclk cycles after rst_n rose, the status from before the reset after the new one",
                       address, value, lag));
      end else if (lag > STATUS_ARRIVAL) begin
        fail($sformatf("core status: read of %02h = %08h %0d pclk cycles after rst_n rose, still the status from before the reset",
                       address, value, lag));
      end
      reads++;
      if (reads > 4 * (after + 255)) begin
        fail("core status: rst_n never rose");
        break;
      end
    end
    if (arrival < 0) begin
      fail($sformatf("core status: no read of %0d showed the configured core's state", reads));
    end
    $display("core status: %0d reads, rst_n low for %0d pclk cycles, the configured core's state read from %0d pclk cycles after its rise",
             reads, (core_rise_time - fall_time) / PCLK_PS, arrival);
  endtask

  // ---------------------------------------------------------------------------
  // Split threshold race
  // ---------------------------------------------------------------------------
  longint race_time  [MAX_RACE];
  int     race_split [MAX_RACE];
  int     race_count;
  int     race_split_before;

  // Back-to-back writes of SPLIT_THRESHOLD that ignore frame starts, each
  // logged with the pclk edge that ends its access phase
  task automatic apb_race_write();
    logic [31:0] value;
    logic [31:0] read_data;
    logic        error;
    if (race_count == MAX_RACE) begin
      fail("split threshold race log full");
      knob[KNOB_SPLIT_RACE] = 0;
      return;
    end
    if (race_count == 0) begin
      race_split_before = int'(reg_split);
    end
    value = 32'(knob[KNOB_SPLIT_RACE] + RACE_STEP * (race_count % RACE_VALUES));
    apb_transfer(1'b1, ADDR_SPLIT_THRESHOLD, value, 0, read_data, error);
    apb_writes++;
    if (error !== 1'b0) begin
      fail($sformatf("write of %08h to %02h: pslverr %b", value, ADDR_SPLIT_THRESHOLD, error));
    end
    register_write(ADDR_SPLIT_THRESHOLD, value);
    race_time[race_count]  = $time - 1;
    race_split[race_count] = int'(value);
    race_count++;
  endtask

  function automatic int race_value(input int k);
    return k < 0 ? race_split_before : race_split[k];
  endfunction

  // ---------------------------------------------------------------------------
  // Split threshold written just after a frame start
  // ---------------------------------------------------------------------------
  // The last beat of a stepped frame's first CTU is held until its search can
  // start two core cycles before a chosen pclk edge, at which a write of
  // SPLIT_THRESHOLD completes. The frame must keep the old value and the next
  // frame must take the new one. The configuration crossing re-sends the
  // registers in a loop of a few pclk cycles that the bench cannot see.
  // Successive writes are STEP_SPACING cycles apart, one more than a multiple
  // of every loop length from 5 to 8 cycles, so that eight stepped frames
  // meet the loop in every phase.
  longint      pclk_count;
  longint      pclk_time;
  int          step_desc = -1;
  int          step_frame;
  logic [31:0] step_value;
  int          step_desc_q [$];
  logic [31:0] step_value_q [$];
  bit          step_holding;
  bit          step_released;
  longint      step_edge = -1;
  longint      step_last_edge = -1;
  longint      step_time;
  longint      step_rise;

  always @(posedge pclk) begin
    pclk_count++;
    pclk_time = $time;
  end

  task automatic split_step_write();
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, ADDR_SPLIT_THRESHOLD, step_value, 0, read_data, error);
    apb_writes++;
    if (error !== 1'b0) begin
      fail($sformatf("split step: write of %08h to %02h: pslverr %b", step_value, ADDR_SPLIT_THRESHOLD, error));
    end
    if ($time - 1 != step_time) begin
      fail($sformatf("split step: write of frame %0d completed at %0t ps, not at %0t ps", step_frame,
                     $time - 1, step_time));
    end
    register_write(ADDR_SPLIT_THRESHOLD, step_value);
    config_quiet_after = $time + CONFIG_QUIET;
    $display("split step: frame %0d started with SPLIT_THRESHOLD %0d, %0d written %0d ps after its rc_frame_start rose",
             step_frame, fr_split[step_frame], step_value, $time - 1 - step_rise);
    step_last_edge = step_edge;
    step_edge      = -1;
    step_holding   = 1'b0;
    step_next();
  endtask

  // Stepped frames are taken one at a time, in order
  task automatic step_next();
    step_desc     = -1;
    step_released = 1'b0;
    if (step_desc_q.size() != 0) begin
      step_desc  = step_desc_q.pop_front();
      step_value = step_value_q.pop_front();
      step_frame = desc_frame[step_desc];
    end
  endtask

  // Writes and resets of the register file wait for every offered frame start,
  // and frame-start descriptors wait for them, so that no write lands within
  // the 20-cycle window in which the specification leaves its frame free.
  task automatic wait_frame_starts_settled();
    while (offered_q.size() != 0) begin
      @(posedge pclk);
      #1;
    end
  endtask

  initial begin : apb_process
    apb_op_t     op;
    longint      next_status_read;
    logic [31:0] value;
    logic        error;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 8'h0;
    pwdata  = 32'h0;
    presetn = 1'b0;
    apb_in_reset = 1'b1;
    next_status_read = 0;
    repeat (INITIAL_APB_RESET) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_in_reset = 1'b0;
    forever begin
      @(posedge pclk);
      #1;
      if (step_holding && step_edge < 0) begin
        step_edge = step_last_edge < 0 ? pclk_count + STEP_LEAD : step_last_edge + STEP_SPACING;
        step_time = pclk_time + (step_edge - pclk_count) * PCLK_PS;
        if (step_edge < pclk_count + 8) begin
          fail($sformatf("split step: frame %0d held too late for pclk edge %0d", step_frame, step_edge));
        end
      end
      if (step_edge >= 0 && pclk_count >= step_edge - 2) begin
        split_step_write();
      end else if (step_edge >= 0 && pclk_count >= step_edge - 6) begin
        // Bus kept free for the write
      end else if (apb_first_access_request) begin
        apb_first_access_request = 1'b0;
        apb_check_read(ADDR_FRAME_STATUS, 0);
      end else if (apb_q.size() != 0) begin
        op = apb_q.pop_front();
        case (op.action)
          ACTION_APB_WRITE: begin
            wait_frame_starts_settled();
            apb_check_write(op.address, op.data);
            config_quiet_after = $time + CONFIG_QUIET;
            apb_config_busy--;
          end
          ACTION_APB_READ: begin
            apb_check_read(op.address, 0);
          end
          ACTION_APB_RESET: begin
            wait_frame_starts_settled();
            presetn = 1'b0;
            apb_in_reset = 1'b1;
            for (int count = 1; count <= op.cycles; count++) begin
              @(posedge pclk);
              if (count >= 4 && pready !== 1'b0) begin
                fail($sformatf("pready is %b while presetn is low", pready));
              end
            end
            registers_to_reset();
            status_zero_until = 64'h7FFF_FFFF_FFFF_FFFF;
            status_after_apb_reset = 1'b1;
            #1;
            presetn = 1'b1;
            apb_check_read(op.data[7:0], 2);
            apb_in_reset = 1'b0;
            config_quiet_after = $time + CONFIG_QUIET;
            apb_config_busy--;
          end
          ACTION_STATUS_RESET: begin
            wait_frame_starts_settled();
            status_reset(op.cycles, int'(op.data));
            config_quiet_after = $time + CONFIG_QUIET;
            apb_config_busy--;
          end
          ACTION_CORE_STATUS: begin
            core_reset_status(op.cycles);
          end
          default: ;
        endcase
        if (op.blocking) begin
          apb_blocking--;
        end
      end else if (knob[KNOB_SPLIT_RACE] != 0) begin
        // Idle cycles at random move the writes against the frame starts
        if (random_apb() % 3 != 0) begin
          apb_race_write();
        end
      end else if (knob[KNOB_STATUS_READ] != 0 && $time >= next_status_read) begin
        next_status_read = $time + knob[KNOB_STATUS_READ] * PCLK_PS;
        apb_check_read(random_apb() % 2 ? ADDR_THRESHOLD_STATUS : ADDR_FRAME_STATUS, 0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream, decision and check state (core clock side)
  // ---------------------------------------------------------------------------
  int     desc_index;
  int     desc_limit;
  int     desc_events_done;
  bit     desc_offered;
  longint desc_transfer_cycle [MAX_DESC];
  int     beat_index;
  int     beat_ctu;
  longint last_beat_cycle;
  int     record_index;
  int     record_limit;
  longint record_cycle [MAX_RECORDS];
  int     last_beat_probe [MAX_DESC];
  int     release_probe [MAX_DESC];
  int     entry_next [MAX_DESC];
  bit     start_timed [MAX_DESC];
  longint entry_start [MAX_DESC];
  longint search_start [MAX_DESC];
  longint ctu_last_beat_cycle [MAX_DESC];
  longint ctu_record_cycle [MAX_DESC];
  int     record_desc [MAX_RECORDS];
  int     segment;
  int     event_desc_ptr;
  int     event_beat_ptr;
  int     event_record_ptr;

  bit     core_resetting;
  int     core_reset_count;
  int     core_reset_length;
  int     core_restart;
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint core_fall_cycle_last;
  bit     core_configured;
  bit     checks_on;

  bit     prev_dec_valid;
  bit     prev_dec_ready;
  logic [63:0] prev_dec_data;
  bit     prev_frame_start;
  logic [1:0]  stat_tag_hold;
  logic [15:0] stat_skips_hold;
  logic [15:0] stat_checks_hold;
  logic [15:0] stat_misses_hold;
  logic [15:0] stat_threshold_hold;

  int     dec_stall_left;
  longint progress_cycle;
  bit     finishing;
  longint finish_cycle;

  int     pool_frame   [MAX_POOL];
  logic [1:0] pool_tag [MAX_POOL];
  bit     pool_miss    [MAX_POOL];
  longint pool_release [MAX_POOL];
  bit     pool_used    [MAX_POOL];
  int     pool_count;
  int     chk_slot;
  bit     chk_spurious;
  int     spurious_sent;
  int     checks_sent;

  int     stat_events;
  int     frame_start_events;
  int     same_cycle_starts;
  int     same_cycle_changes;
  int     pix_beat_shown;
  logic [1:0] spurious_tag;
  bit     started;

  // ---------------------------------------------------------------------------
  // Event dispatch
  // ---------------------------------------------------------------------------
  function automatic int event_trigger(input int e);
    return int'(event_mem[e][95:92]);
  endfunction

  function automatic int event_index(input int e);
    return int'(event_mem[e][91:72]);
  endfunction

  task automatic dispatch_event(input int e);
    int          action;
    int          param;
    int          param2;
    logic [31:0] data;
    apb_op_t     op;
    action = int'(event_mem[e][71:64]);
    param  = int'(event_mem[e][63:56]);
    param2 = int'(event_mem[e][55:48]);
    data   = event_mem[e][31:0];
    case (action)
      ACTION_APB_WRITE, ACTION_APB_READ, ACTION_APB_RESET, ACTION_STATUS_RESET, ACTION_CORE_STATUS: begin
        op.action   = action;
        op.address  = param[7:0];
        op.data     = data;
        op.cycles   = param;
        op.blocking = event_trigger(e) == TRIGGER_DESC;
        if (op.blocking) begin
          apb_blocking++;
        end
        if (action != ACTION_APB_READ && action != ACTION_CORE_STATUS) begin
          apb_config_busy++;
        end
        apb_q.push_back(op);
      end
      ACTION_KNOB: begin
        knob[param] = int'(data);
      end
      ACTION_SPLIT_STEP: begin
        step_desc_q.push_back(desc_index);
        step_value_q.push_back(data);
        if (step_desc < 0) begin
          step_next();
        end
      end
      ACTION_CORE_RESET: begin
        core_reset_length = param;
        core_restart      = int'(data);
        core_resetting    = 1'b1;
        core_reset_count  = 0;
        segment           = param2;
      end
      default: fail($sformatf("unknown event action %0d", action));
    endcase
  endtask

  function automatic int next_segment_limit(input int from_event);
    for (int e = 0; e < n_events; e++) begin
      if (event_trigger(e) == TRIGGER_BEAT && int'(event_mem[e][71:64]) == ACTION_CORE_RESET
          && int'(event_mem[e][31:0]) > from_event) begin
        return int'(event_mem[e][31:0]);
      end
    end
    return n_desc;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors, scoreboard and drivers on the core clock
  // ---------------------------------------------------------------------------
  function automatic bit frame_start_allowed();
    return apb_config_busy == 0 && $time >= config_quiet_after && (step_desc < 0 || step_desc == desc_index);
  endfunction

  function automatic bit descriptor_is_frame_start(input int k);
    return desc_mem[k][16];
  endfunction

  task automatic flush_for_core_reset();
    offered_q.delete();
    uneval_q.delete();
    for (int f = 0; f < n_frames; f++) begin
      fr_offered[f] = 1'b0;
    end
    for (int i = 0; i < MAX_POOL; i++) begin
      pool_used[i] = 1'b0;
    end
    pool_count     = 0;
    chk_slot       = -1;
    chk_spurious   = 1'b0;
    frames_started = 0;
    frames_evaluated = 0;
    desc_index     = core_restart;
    desc_limit     = next_segment_limit(core_restart);
    desc_events_done = -1;
    desc_offered   = 1'b0;
    pix_beat_shown = -1;
    beat_index     = beat_start[core_restart];
    beat_ctu       = core_restart;
    record_index   = segment_first_record[segment];
    record_limit   = segment_first_record[segment + 1];
    next_start_frame = segment_first_frame[segment];
    knob[KNOB_DEC_STALL] = 0;
    dec_stall_left = 0;
    epoch++;
    core_configured = 1'b0;
    stat_tag_hold       = 2'h0;
    stat_skips_hold     = 16'h0;
    stat_checks_hold    = 16'h0;
    stat_misses_hold    = 16'h0;
    stat_threshold_hold = 16'h0;
    apb_first_access_request = 1'b1;
  endtask

  task automatic start_frame(input bit evaluated_now, input int pending_before);
    int f;
    if (offered_q.size() == 0) begin
      fail("rc_frame_start with no frame-start descriptor offered");
      return;
    end
    f = offered_q.pop_front();
    if (desc_transfer_cycle[frame_first_desc[f]] < 0) begin
      fail($sformatf("frame %0d started before its first descriptor was accepted", f));
    end
    if (beat_index < beat_start[frame_first_desc[f] + 1]) begin
      fail($sformatf("frame %0d started before its first CTU's beats were all accepted", f));
    end
    if (uneval_q.size() > 1) begin
      fail($sformatf("frame %0d started while frame %0d, two before it, is not evaluated", f,
                     uneval_q[0]));
    end
    fr_started[f] = 1'b1;
    fr_tag[f]     = frames_started[1:0];
    if (step_desc >= 0 && f == step_frame) begin
      step_rise = $time - longint'(clk_high_ps + clk_low_ps);
      if (step_edge < 0 || step_time - step_rise <= 0 || step_time - step_rise > 4 * longint'(clk_high_ps + clk_low_ps)) begin
        fail($sformatf("split step: frame %0d started at %0t ps, not 1 to 4 core cycles before the write at %0t ps",
                       f, step_rise, step_time));
      end
    end
    frames_started++;
    frame_start_events++;
    if (fr_snap_written[f]) begin
      pending_threshold = fr_snap_skip[f];
      epoch++;
    end
    fr_epoch[f] = epoch;

    // An evaluation in the rc_frame_start cycle is already in pending_threshold
    fr_skip[f] = pending_threshold;
    if (evaluated_now) begin
      same_cycle_starts++;
      if (!fr_snap_written[f] && pending_before != pending_threshold) begin
        same_cycle_changes++;
      end
    end
    if (frame_racing(f)) begin
      race_window(f);
    end
    fr_scale[f] = frame_random_scale(f) ? int'(rc_scale) : frame_scale(f);
    if (rc_scale !== frame_scale(f) && !frame_random_scale(f)) begin
      fail($sformatf("frame %0d sampled while rc_scale is %03h, not %03h", f, rc_scale, frame_scale(f)));
    end
    $display("frame %0d starts at cycle %0d: tag %0d, skip threshold %0d, scale %03h, evaluation in the same cycle %0d",
             f, cycle, fr_tag[f], fr_skip[f], fr_scale[f], evaluated_now);
    uneval_q.push_back(f);
    last_started_frame = f;
    next_start_frame   = f + 1;
    set_status(fr_skip[f], pending_threshold, 1'b1);
    if (frame_ordered(f) && fr_skip[f] != int'(frame_mem[f][111:96])) begin
      fail($sformatf("frame %0d: skip threshold %0d differs from the model's %0d", f, fr_skip[f],
                     frame_mem[f][111:96]));
    end
  endtask

  // SPLIT_THRESHOLD values that a racing frame may use: the last one written at
  // least 20 pclk cycles before rc_frame_start rose, and every later one
  // written before it rose. rc_frame_start is seen one edge after it rose.
  task automatic race_window(input int f);
    longint rise;
    int     span;
    rise = $time - longint'(clk_high_ps + clk_low_ps);
    fr_race_last[f] = race_count - 1;
    while (fr_race_last[f] >= 0 && race_time[fr_race_last[f]] > rise) begin
      fr_race_last[f]--;
    end
    fr_race_first[f] = fr_race_last[f];
    while (fr_race_first[f] >= 0 && race_time[fr_race_first[f]] > rise - 20 * PCLK_PS) begin
      fr_race_first[f]--;
    end
    span = fr_race_last[f] - fr_race_first[f] + 1;
    if (span >= RACE_VALUES) begin
      fail($sformatf("frame %0d: %0d split threshold writes in the window, too many to tell apart", f, span));
    end
    fr_race_fits[f] = 32'((64'd1 << span) - 1);
    $display("frame %0d: SPLIT_THRESHOLD writes %0d to %0d (%0d to %0d) are in its window, write %0d follows",
             f, fr_race_first[f], fr_race_last[f], race_value(fr_race_first[f]),
             race_value(fr_race_last[f]), fr_race_last[f] + 1);
  endtask

  // A racing frame's records must all fit one value of its window
  function automatic logic [63:0] race_record(input int r, input int f, output bit skip,
                                              output bit check);
    logic [63:0] expected;
    logic [63:0] candidate;
    logic [31:0] fits;
    fits = 32'h0;
    for (int k = fr_race_first[f]; k <= fr_race_last[f]; k++) begin
      candidate = expected_record(r, fr_skip[f], race_value(k), f, skip, check);
      if (k == fr_race_last[f]) begin
        expected = candidate;
      end
      if (dec_data === candidate) begin
        fits[k - fr_race_first[f]] = 1'b1;
      end
    end
    if ((fits & fr_race_fits[f]) == 32'h0) begin
      fail($sformatf("record %0d of frame %0d: classes fit no SPLIT_THRESHOLD value written by the frame start (%0d to %0d)",
                     r, f, race_value(fr_race_first[f]), race_value(fr_race_last[f])));
      return expected;
    end
    fr_race_fits[f] &= fits;
    return dec_data;
  endfunction

  task automatic evaluate_frame();
    int f;
    int threshold;
    if (uneval_q.size() == 0) begin
      fail("rc_stat_valid with no frame to evaluate");
      return;
    end
    f = uneval_q.pop_front();
    if (!fr_end_issued[f] || fr_outstanding[f] != 0 || fr_ready_cycle[f] < 0) begin
      fail($sformatf("frame %0d evaluated before its conditions held (end %0d, outstanding %0d)", f,
                     fr_end_issued[f], fr_outstanding[f]));
    end
    if (fr_epoch[f] == epoch) begin
      pending_threshold = adjusted(pending_threshold, fr_misses[f], fr_limit[f], fr_ceiling[f]);
    end
    threshold = pending_threshold;
    if (rc_stat_tag !== fr_tag[f]
        || rc_stat_skips !== saturated(fr_skips[f])
        || rc_stat_checks !== saturated(fr_checks[f])
        || rc_stat_misses !== saturated(fr_misses[f])
        || rc_stat_threshold !== threshold) begin
      fail($sformatf("evaluation of frame %0d: tag %0d skips %0d checks %0d misses %0d threshold %0d, expected %0d %0d %0d %0d %0d",
                     f, rc_stat_tag, rc_stat_skips, rc_stat_checks, rc_stat_misses, rc_stat_threshold,
                     fr_tag[f], fr_skips[f], fr_checks[f], fr_misses[f], threshold));
    end
    if (frame_ordered(f) && frame_miss_mode(f) != MISS_RANDOM
        && (fr_skips[f] != int'(frame_mem[f][63:48]) || fr_checks[f] != int'(frame_mem[f][79:64])
            || fr_misses[f] != int'(frame_mem[f][95:80]) || threshold != int'(frame_mem[f][47:32]))) begin
      fail($sformatf("frame %0d: counts %0d %0d %0d threshold %0d differ from the model's %0d %0d %0d %0d",
                     f, fr_skips[f], fr_checks[f], fr_misses[f], threshold, frame_mem[f][63:48],
                     frame_mem[f][79:64], frame_mem[f][95:80], frame_mem[f][47:32]));
    end
    $display("frame %0d evaluated at cycle %0d: %0d skips, %0d checks, %0d misses, threshold %0d", f,
             cycle, rc_stat_skips, rc_stat_checks, rc_stat_misses, rc_stat_threshold);
    if (frame_racing(f)) begin
      $display("frame %0d: its records fit SPLIT_THRESHOLD writes %b of its window", f, fr_race_fits[f]);
    end
    fr_evaluated[f] = 1'b1;
    frames_evaluated++;
    stat_events++;
    stat_tag_hold       = fr_tag[f];
    stat_skips_hold     = 16'(saturated(fr_skips[f]));
    stat_checks_hold    = 16'(saturated(fr_checks[f]));
    stat_misses_hold    = 16'(saturated(fr_misses[f]));
    stat_threshold_hold = rc_stat_threshold;
    pending_threshold   = int'(rc_stat_threshold);
    status_frame_now  = {1'b1, 13'h0, fr_tag[f], 16'(frames_evaluated)};
    status_frame_mask = 32'hFFFF_FFFF;
    set_status(int'(status_threshold_now[15:0]), pending_threshold,
               status_threshold_mask[15:0] == 16'hFFFF);
  endtask

  // ---------------------------------------------------------------------------
  // Boundary flags
  // ---------------------------------------------------------------------------
  int fr_rows          [MAX_FRAMES];
  int fr_width         [MAX_FRAMES];
  int fr_starts_seen   [MAX_FRAMES];
  int fr_row_ends_seen [MAX_FRAMES];

  // frame_start and row_end of a record, taken from the descriptor that the
  // bench drove for its CTU: {row_end, frame_start}
  function automatic logic [1:0] descriptor_flags(input int r);
    int d;
    d = record_desc[r];
    return d < 0 ? 2'b00 : {desc_mem[d][19], desc_mem[d][16]};
  endfunction

  task automatic check_boundary_flags(input int f);
    int         d;
    logic [1:0] flags;
    d     = record_desc[record_index];
    flags = descriptor_flags(record_index);
    if (d < 0) begin
      fail($sformatf("record %0d of frame %0d: no descriptor for its CTU, got %s", record_index, f,
                     record_text(dec_data)));
    end else if (dec_data[15] !== flags[0] || dec_data[22] !== flags[1]) begin
      fail($sformatf("record %0d: frame_start %b row_end %b, descriptor %0d of CTU (%0d,%0d) gives %b %b; got %s",
                     record_index, dec_data[15], dec_data[22], d, desc_mem[d][6:0], desc_mem[d][14:8],
                     flags[0], flags[1], record_text(dec_data)));
    end
    if (dec_data[15] === 1'b1) begin
      fr_starts_seen[f]++;
    end
    if (dec_data[22] === 1'b1) begin
      fr_row_ends_seen[f]++;
    end
    if (segment > 0 && record_index == segment_first_record[segment]) begin
      $display("first record after the core reset, of frame %0d: %s", f, record_text(dec_data));
    end

    // One frame start per frame and one row end per row, by its geometry
    if (record_mem[record_index][19]) begin
      $display("frame %0d: rows %0d, CTUs per row %0d, records with frame_start %0d, with row_end %0d", f,
               fr_rows[f], fr_width[f], fr_starts_seen[f], fr_row_ends_seen[f]);
      if (fr_starts_seen[f] != 1 || fr_row_ends_seen[f] != fr_rows[f]) begin
        fail($sformatf("frame %0d ends with %0d records with frame_start and %0d with row_end, not 1 and %0d",
                       f, fr_starts_seen[f], fr_row_ends_seen[f], fr_rows[f]));
      end
    end
  endtask

  task automatic check_record();
    int          f;
    bit          skip;
    bit          check;
    logic [63:0] expected;
    logic [63:0] model;
    if (record_index >= record_limit) begin
      fail($sformatf("unexpected decision record %s", record_text(dec_data)));
      return;
    end
    f = int'(record_mem[record_index][183:176]);
    if (!fr_started[f]) begin
      fail($sformatf("record %s of frame %0d before its frame started", record_text(dec_data), f));
    end
    check_boundary_flags(f);
    if (frame_racing(f)) begin
      expected = race_record(record_index, f, skip, check);
    end else begin
      expected = expected_record(record_index, fr_skip[f], fr_split[f], f, skip, check);
    end
    if (dec_data !== expected) begin
      fail($sformatf("record %0d: got %s", record_index, record_text(dec_data)));
      $display("            expected %s (skip threshold %0d, scaled %0d, split %0d, scale %03h)",
               record_text(expected), fr_skip[f], scaled(fr_skip[f], fr_scale[f]),
               scaled(fr_split[f], fr_scale[f]), fr_scale[f]);
    end
    model = record_mem[record_index][63:0];
    if (frame_ordered(f) && dec_data !== model) begin
      fail($sformatf("record %0d: got %s, the model gives %s", record_index, record_text(dec_data),
                     record_text(model)));
    end
    if (skip) begin
      fr_skips[f]++;
    end
    if (check) begin
      fr_checks[f]++;
      fr_outstanding[f]++;
      schedule_check(f);
    end
    if (record_mem[record_index][19]) begin
      fr_end_issued[f] = 1'b1;
    end
    record_cycle[record_index] = cycle;
    check_start_interval();
    while (event_record_ptr < n_events && event_trigger(event_record_ptr) == TRIGGER_RECORD
           && event_index(event_record_ptr) <= record_index) begin
      if (event_index(event_record_ptr) == record_index) begin
        dispatch_event(event_record_ptr);
      end
      event_record_ptr++;
    end
    record_index++;
    progress_cycle = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Search start
  // ---------------------------------------------------------------------------
  // A stepped frame's last beat leaves at the one edge from which
  // rc_frame_start rises 1.5 to 2.5 core cycles before the write completes
  function automatic bit step_held();
    longint period;
    longint rise;
    if (step_desc < 0 || step_released || beat_index != beat_start[step_desc + 1] - 1) begin
      return 1'b0;
    end
    step_holding = 1'b1;
    if (step_edge < 0) begin
      return 1'b1;
    end
    period = longint'(clk_high_ps + clk_low_ps);
    rise   = $time + (1 + STEP_LATENCY) * period;
    if (step_time - rise >= period + period / 2 && step_time - rise < 2 * period + period / 2) begin
      step_released = 1'b1;
      return 1'b0;
    end
    if (step_time - rise < period + period / 2) begin
      fail($sformatf("split step: last beat of CTU %0d still held past its release", step_desc));
      step_released = 1'b1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // KNOB_LAST_BEAT holds a CTU's last beat, and KNOB_RELEASE holds its
  // record, until that many cycles after the start of the search before the
  // CTU named. For the record that CTU is the next one on its decision entry.
  function automatic bit last_beat_held();
    if (beat_index != beat_start[beat_ctu + 1] - 1 || last_beat_probe[beat_ctu] == 0
        || beat_ctu == 0 || search_start[beat_ctu - 1] < 0) begin
      return 1'b0;
    end
    return cycle + 1 < search_start[beat_ctu - 1] + last_beat_probe[beat_ctu];
  endfunction

  function automatic bit record_held();
    int d;
    int k;
    if (record_index >= record_limit) begin
      return 1'b0;
    end
    d = record_desc[record_index];
    if (d < 0 || release_probe[d] == 0 || entry_next[d] <= 0) begin
      return 1'b0;
    end
    k = entry_next[d];
    return search_start[k - 1] < 0 || cycle + 1 < search_start[k - 1] + release_probe[d];
  endfunction

  // The first row of a search is read in the latest of the cycle after the
  // previous search's last row, the second cycle after the last beat and
  // the third after the transfer of the entry's previous record. The frame
  // gate is left out, so only CTUs that a knob times are checked.
  task automatic time_search_start(input int k);
    longint start;
    ctu_last_beat_cycle[k] = cycle;
    start = cycle + 2;
    if (last_beat_probe[k] != 0) begin
      start_timed[k] = 1'b1;
      if (k == 0 || search_start[k - 1] < 0) begin
        fail($sformatf("CTU %0d has its last beat timed but no search before it", k));
      end else if (cycle != search_start[k - 1] + last_beat_probe[k]) begin
        fail($sformatf("last beat of CTU %0d accepted %0d cycles after the previous search start, not %0d",
                       k, cycle - search_start[k - 1], last_beat_probe[k]));
      end
    end
    if (k > 0 && search_start[k - 1] >= 0 && search_start[k - 1] + SEARCH > start) begin
      start = search_start[k - 1] + SEARCH;
    end
    if (entry_start[k] > start) begin
      start = entry_start[k];
    end
    search_start[k] = start;
  endtask

  // Records that leave as soon as they are written keep the interval of
  // their searches' starts.
  task automatic check_start_interval();
    int     d;
    int     k;
    longint interval;
    longint expected;
    string  entry_text;
    d = record_desc[record_index];
    if (d < 0) begin
      return;
    end
    ctu_record_cycle[d] = cycle;

    // Entry release
    if (release_probe[d] != 0 && entry_next[d] > 0) begin
      k = entry_next[d];
      start_timed[k] = 1'b1;
      if (cycle != search_start[k - 1] + release_probe[d]) begin
        fail($sformatf("record of CTU %0d taken %0d cycles after the start of the search before CTU %0d, not %0d",
                       d, cycle - search_start[k - 1], k, release_probe[d]));
      end
      entry_start[k] = cycle + 3;
      if (search_start[k] >= 0 && search_start[k] < entry_start[k]) begin
        search_start[k] = entry_start[k];
      end
    end

    // Start interval
    if (!start_timed[d]) begin
      return;
    end
    if (d == 0 || ctu_record_cycle[d - 1] < 0) begin
      fail($sformatf("record of CTU %0d leaves before the record of the CTU searched before it", d));
      return;
    end
    interval = cycle - ctu_record_cycle[d - 1];
    expected = search_start[d] - search_start[d - 1];
    entry_text = entry_start[d] < 0 ? "none" : $sformatf("%0d", entry_start[d] - 3 - search_start[d - 1]);
    $display("CTU %0d: last beat %0d, previous record of its entry %s, in cycles from the previous search start; record %0d cycles after the previous one, %0d expected",
             d, ctu_last_beat_cycle[d] - search_start[d - 1], entry_text, interval, expected);
    if (interval != expected) begin
      fail($sformatf("record of CTU %0d leaves %0d cycles after the previous record, not %0d",
                     d, interval, expected));
    end
  endtask

  task automatic schedule_check(input int f);
    int  slot;
    bit  miss;
    int  span;
    slot = -1;
    for (int i = 0; i < MAX_POOL; i++) begin
      if (!pool_used[i]) begin
        slot = i;
        break;
      end
    end
    if (slot < 0) begin
      fail("check result pool full");
      return;
    end
    case (frame_miss_mode(f))
      MISS_ALL:    miss = 1'b1;
      MISS_RANDOM: miss = random_clk() % 2 == 1;
      MISS_FIRST:  miss = fr_checks[f] <= frame_miss_count(f);
      default:     miss = 1'b0;
    endcase
    span = knob[KNOB_CHK_MAX] - knob[KNOB_CHK_MIN] + 1;
    pool_used[slot]    = 1'b1;
    pool_frame[slot]   = f;
    pool_tag[slot]     = fr_tag[f];
    pool_miss[slot]    = miss;
    pool_release[slot] = cycle + knob[KNOB_CHK_MIN] + (span > 0 ? random_clk() % span : 0);
    pool_count++;
  endtask

  function automatic bit result_released(input int slot);
    int f;
    f = pool_frame[slot];
    if (cycle < pool_release[slot]) begin
      return 1'b0;
    end
    if (!frame_late(f)) begin
      return 1'b1;
    end
    if (frame_held(f) && f + 2 < n_frames && frame_segment(f + 2) == frame_segment(f)) begin
      if (beat_index < beat_start[frame_first_desc[f + 2] + 1]) begin
        return 1'b0;
      end
      if (fr_hold_since[f] < 0) begin
        fr_hold_since[f] = cycle;
      end
      return cycle >= fr_hold_since[f] + 1000;
    end
    return next_start_frame > f + 1 || desc_index >= n_desc;
  endfunction

  function automatic int free_tag();
    bit busy [4];
    for (int t = 0; t < 4; t++) begin
      busy[t] = 1'b0;
    end
    foreach (uneval_q[i]) begin
      busy[fr_tag[uneval_q[i]]] = 1'b1;
    end
    busy[frames_started % 4] = 1'b1;
    for (int t = 0; t < 4; t++) begin
      if (!busy[t]) begin
        return t;
      end
    end
    return -1;
  endfunction

  // Drivers run after the monitors on every edge and use nonblocking updates
  task automatic drive_inputs();
    int f;

    // Decision ready
    if (dec_stall_left > 0) begin
      dec_stall_left--;
    end else if (knob[KNOB_DEC_BURST] != 0 && random_clk() % 1500 == 0) begin
      dec_stall_left = 200 + random_clk() % 2800;
    end
    dec_ready <= knob[KNOB_DEC_STALL] == 0 && dec_stall_left == 0 && !record_held()
                 && roll(knob[KNOB_DEC_READY]);

    // Descriptors
    if (!desc_offered && desc_index < desc_limit) begin
      if (desc_events_done != desc_index) begin
        while (event_desc_ptr < n_events && event_trigger(event_desc_ptr) == TRIGGER_DESC
               && event_index(event_desc_ptr) <= desc_index) begin
          if (event_index(event_desc_ptr) == desc_index) begin
            dispatch_event(event_desc_ptr);
          end
          event_desc_ptr++;
        end
        desc_events_done = desc_index;
      end
      if (apb_blocking == 0 && !core_resetting
          && (!descriptor_is_frame_start(desc_index) || frame_start_allowed())
          && !roll(knob[KNOB_DESC_GAP])) begin
        desc_offered = 1'b1;
        last_beat_probe[desc_index] = knob[KNOB_LAST_BEAT];
        release_probe[desc_index]   = knob[KNOB_RELEASE];
        if (descriptor_is_frame_start(desc_index)) begin
          f = desc_frame[desc_index];
          fr_offered[f]      = 1'b1;
          fr_snap_written[f] = reg_skip_written;
          fr_snap_skip[f]    = int'(reg_skip);
          fr_split[f]        = int'(reg_split);
          fr_ceiling[f]      = int'(reg_ceiling);
          fr_limit[f]        = int'(reg_limit);
          fr_interval[f]     = int'(reg_interval);
          reg_skip_written   = 1'b0;
          offered_q.push_back(f);
        end
      end
    end
    desc_valid <= desc_offered;
    desc_data  <= desc_offered ? desc_mem[desc_index] : {random_clk(), random_clk()};

    // Pixel beats
    if (pix_beat_shown != beat_index) begin
      if (beat_index < beat_start[desc_limit] && !core_resetting
          && (knob[KNOB_EARLY_BEATS] != 0 || desc_transfer_cycle[beat_ctu] >= 0)
          && !last_beat_held() && !step_held() && !roll(knob[KNOB_PIX_GAP])) begin
        pix_tvalid     <= 1'b1;
        pix_tdata      <= beat_mem[beat_index];
        pix_tlast      <= knob[KNOB_TLAST_NOISE] != 0 ? random_clk() % 8 == 0
                                                   : beat_index == beat_start[beat_ctu + 1] - 1;
        pix_beat_shown  = beat_index;
      end else begin
        pix_tvalid     <= 1'b0;
        pix_tdata      <= {random_clk(), random_clk(), random_clk(), random_clk()};
        pix_tlast      <= random_clk() % 2 == 0;
        pix_beat_shown  = -1;
      end
    end

    // Check results
    if (chk_slot < 0 && !chk_spurious && !core_resetting) begin
      int candidates [$];
      for (int i = 0; i < MAX_POOL; i++) begin
        if (pool_used[i] && result_released(i)) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() != 0) begin
        chk_slot = candidates[random_clk() % candidates.size()];
      end else if (random_clk() % 10000 < knob[KNOB_SPURIOUS] && free_tag() >= 0) begin
        chk_spurious = 1'b1;
        spurious_tag = 2'(free_tag());
      end
    end
    if (chk_slot >= 0) begin
      chk_valid <= 1'b1;
      chk_data  <= {13'h1ABC ^ 13'(chk_slot), pool_tag[chk_slot], pool_miss[chk_slot]};
    end else if (chk_spurious) begin
      chk_valid <= 1'b1;
      chk_data  <= {13'h0F0F, spurious_tag, 1'b1};
    end else begin
      chk_valid <= 1'b0;
      chk_data  <= 16'(random_clk());
    end

    // Rate-control scale for the next frame start
    if (next_start_frame < n_frames && frame_random_scale(next_start_frame)) begin
      rc_scale <= random_clk() % 16 == 0 ? 12'(random_clk())
                                                 : 12'(12'h080 + random_clk() % 256);
    end else if (next_start_frame < n_frames) begin
      rc_scale <= 12'(frame_scale(next_start_frame));
    end
  endtask

  // Outputs that the specification holds low in reset
  task automatic check_reset_outputs(input string where);
    if (pix_tready !== 1'b0 || desc_ready !== 1'b0 || chk_ready !== 1'b0 || dec_valid !== 1'b0
        || rc_frame_start !== 1'b0 || rc_stat_valid !== 1'b0 || rc_stat_tag !== 2'h0
        || rc_stat_skips !== 16'h0 || rc_stat_checks !== 16'h0 || rc_stat_misses !== 16'h0
        || rc_stat_threshold !== 16'h0) begin
      fail($sformatf("%s: ready %b%b%b dec_valid %b rc %b%b %0h %0h %0h %0h %0h", where, pix_tready,
                     desc_ready, chk_ready, dec_valid, rc_frame_start, rc_stat_valid, rc_stat_tag,
                     rc_stat_skips, rc_stat_checks, rc_stat_misses, rc_stat_threshold));
    end
  endtask

  task automatic core_edge();
    bit     in_reset_window;
    bit     desc_xfer;
    bit     beat_xfer;
    bit     dec_xfer;
    bit     chk_xfer;
    bit     stat_now;
    bit     start_now;
    int     pending_before;
    int     f;

    cycle++;
    if (cycle == 20 && !core_resetting && core_rise_cycle < 0) begin
      rst_n <= 1'b1;
      core_rise_time = $time;
    end

    // Reset windows
    if (rst_n === 1'b0) begin
      if (core_fall_cycle < 0) begin
        core_fall_cycle = cycle;
        core_fall_cycle_last = cycle;
      end
      core_rise_cycle = -1;
    end else if (core_rise_cycle < 0) begin
      core_rise_cycle = cycle;
      core_fall_cycle = -1;
    end
    in_reset_window = (rst_n === 1'b0 && cycle >= core_fall_cycle + 4)
                   || (rst_n === 1'b1 && cycle <= core_rise_cycle + 2);
    if (in_reset_window) begin
      check_reset_outputs("core reset");
    end
    if (cycle == core_rise_cycle + 2 && core_fall_cycle_last > 1) begin
      status_threshold_mask = 32'h0;
      status_frame_mask     = 32'h0;
      push_status();
    end
    if (rst_n === 1'b0 || cycle <= core_rise_cycle + 2) begin
      prev_dec_valid = 1'b0;
      prev_frame_start = 1'b0;
      drive_inputs_during_reset();
      return;
    end
    if (!checks_on) begin
      checks_on = 1'b1;
    end

    // Unknown control outputs
    if ($isunknown({pix_tready, desc_ready, chk_ready, dec_valid, rc_frame_start, rc_stat_valid})) begin
      fail($sformatf("unknown control output: ready %b%b%b dec_valid %b rc %b%b", pix_tready,
                     desc_ready, chk_ready, dec_valid, rc_frame_start, rc_stat_valid));
    end
    if (cycle >= core_rise_cycle + 6 && chk_ready !== 1'b1) begin
      fail("chk_ready is low out of reset");
    end

    // No configuration copy can leave a register file in reset
    if (!core_configured && apb_in_reset && desc_ready === 1'b1) begin
      fail("desc_ready raised while the register file is still in reset");
    end
    if (!core_configured && desc_ready === 1'b1) begin
      core_configured = 1'b1;
      pending_threshold = int'(reg_skip);
      status_threshold_now  = {reg_skip, reg_skip};
      status_threshold_mask = 32'hFFFF_FFFF;
      status_frame_now      = 32'h8000_0000;
      status_frame_mask     = 32'hFFFC_FFFF;
      push_status();
    end

    desc_xfer = desc_valid === 1'b1 && desc_ready === 1'b1;
    beat_xfer = pix_tvalid === 1'b1 && pix_tready === 1'b1;
    dec_xfer  = dec_valid === 1'b1 && dec_ready === 1'b1;
    chk_xfer  = chk_valid === 1'b1 && chk_ready === 1'b1;
    stat_now  = rc_stat_valid === 1'b1;
    start_now = rc_frame_start === 1'b1;

    // Decision port rules
    if (prev_dec_valid && !prev_dec_ready) begin
      if (dec_valid !== 1'b1 || dec_data !== prev_dec_data) begin
        fail($sformatf("dec_valid/dec_data changed before the transfer: %b %s, held %s", dec_valid,
                       record_text(dec_data), record_text(prev_dec_data)));
      end
    end
    prev_dec_valid = dec_valid === 1'b1;
    prev_dec_ready = dec_ready === 1'b1;
    prev_dec_data  = dec_data;

    // Rate-control outputs
    if (start_now && prev_frame_start) begin
      fail("rc_frame_start high in two consecutive cycles");
    end
    prev_frame_start = start_now;
    if (!stat_now && (rc_stat_tag !== stat_tag_hold || rc_stat_skips !== stat_skips_hold
                      || rc_stat_checks !== stat_checks_hold || rc_stat_misses !== stat_misses_hold
                      || rc_stat_threshold !== stat_threshold_hold)) begin
      fail($sformatf("rc_stat data changed without rc_stat_valid: %0h %0h %0h %0h %0h", rc_stat_tag,
                     rc_stat_skips, rc_stat_checks, rc_stat_misses, rc_stat_threshold));
      stat_tag_hold       = rc_stat_tag;
      stat_skips_hold     = rc_stat_skips;
      stat_checks_hold    = rc_stat_checks;
      stat_misses_hold    = rc_stat_misses;
      stat_threshold_hold = rc_stat_threshold;
    end

    // Evaluations and frame starts, which reflect earlier cycles' transfers
    pending_before = pending_threshold;
    if (stat_now) begin
      evaluate_frame();
    end
    if (start_now) begin
      start_frame(stat_now, pending_before);
    end

    // Transfers
    if (desc_xfer) begin
      if (!desc_offered) begin
        fail("descriptor accepted while the bench offered none");
      end else begin
        if (beat_index < beat_start[desc_index]) begin
          fail($sformatf("descriptor %0d accepted before the last beat of the previous CTU", desc_index));
        end
        desc_transfer_cycle[desc_index] = cycle;
        desc_index++;
        desc_offered = 1'b0;
        progress_cycle = cycle;
      end
    end
    if (beat_xfer) begin
      if (desc_transfer_cycle[beat_ctu] < 0 || desc_transfer_cycle[beat_ctu] == cycle) begin
        fail($sformatf("beat %0d accepted before descriptor %0d", beat_index, beat_ctu));
      end
      if (pix_tdata !== beat_mem[beat_index]) begin
        fail("bench drove the wrong beat");
      end
      last_beat_cycle = cycle;
      if (beat_index == beat_start[beat_ctu + 1] - 1) begin
        time_search_start(beat_ctu);
      end
      while (event_beat_ptr < n_events && event_trigger(event_beat_ptr) == TRIGGER_BEAT
             && event_index(event_beat_ptr) <= beat_index) begin
        if (event_index(event_beat_ptr) == beat_index) begin
          dispatch_event(event_beat_ptr);
        end
        event_beat_ptr++;
      end
      beat_index++;
      if (beat_index == beat_start[beat_ctu + 1]) begin
        beat_ctu++;
      end
      progress_cycle = cycle;
    end
    if (dec_xfer) begin
      check_record();
    end
    if (chk_xfer) begin
      if (chk_slot >= 0) begin
        f = pool_frame[chk_slot];
        fr_outstanding[f]--;
        fr_returned[f]++;
        if (pool_miss[chk_slot]) begin
          fr_misses[f]++;
        end
        pool_used[chk_slot] = 1'b0;
        pool_count--;
        checks_sent++;
        chk_slot = -1;
      end else if (chk_spurious) begin
        chk_spurious = 1'b0;
        spurious_sent++;
      end
    end

    // Evaluation deadline for the oldest frame
    if (uneval_q.size() != 0) begin
      f = uneval_q[0];
      if (fr_end_issued[f] && fr_outstanding[f] == 0) begin
        if (fr_ready_cycle[f] < 0) begin
          fr_ready_cycle[f] = cycle;
        end else if (cycle - fr_ready_cycle[f] > EVAL_LATENCY) begin
          fail($sformatf("frame %0d not evaluated %0d cycles after its last record and check result",
                         f, EVAL_LATENCY));
          fr_ready_cycle[f] = cycle;
        end
      end
    end

    // Core reset requested by an event
    if (core_resetting) begin
      $display("core reset at cycle %0d: %0d records checked, dec_valid %b, %0d check results outstanding",
               cycle, record_index, dec_valid, pool_count);
      rst_n        <= 1'b0;
      core_fall_time = $time;
      desc_valid   <= 1'b0;
      pix_tvalid   <= 1'b0;
      chk_valid    <= 1'b0;
      dec_ready    <= 1'b0;
      flush_for_core_reset();
      return;
    end

    drive_inputs();
  endtask

  // During a core reset the bench drives nothing but the reset itself, and
  // offers a transfer on every port in the cycle in which rst_n rises.
  task automatic drive_inputs_during_reset();
    if (!core_resetting) begin
      return;
    end
    core_reset_count++;
    if (core_reset_count == core_reset_length) begin
      rst_n <= 1'b1;
      core_resetting = 1'b0;
      core_rise_time = $time;
      drive_inputs();
      dec_ready <= 1'b1;
      if (!chk_spurious && chk_slot < 0) begin
        chk_spurious = 1'b1;
        spurious_tag = 2'h0;
        chk_valid <= 1'b1;
        chk_data  <= {13'h0F0F, 2'h0, 1'b1};
      end
      apb_first_access_request = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (started) begin
      core_edge();
      if (!finishing && cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles (record %0d of %0d, beat %0d of %0d)", STALL_LIMIT,
                       record_index, n_records, beat_index, n_beats));
        $finish;
      end
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Set-up, the initial reset and the end of the run
  // ---------------------------------------------------------------------------
  function automatic bit run_complete();
    if (desc_limit != n_desc || record_index != n_records || pool_count != 0 || chk_slot >= 0
        || chk_spurious || apb_q.size() != 0 || uneval_q.size() != 0) begin
      return 1'b0;
    end
    for (int f = segment_first_frame[segment]; f < n_frames; f++) begin
      if (!fr_evaluated[f]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string folder;
    folder = "tests/cases/top";
    void'($value$plusargs("vectors=%s", folder));
    folder = {folder, "/", test_name, "/"};
    $readmemh({folder, "header.hex"}, header_mem);
    n_desc    = int'(header_mem[0]);
    n_beats   = int'(header_mem[1]);
    n_records = int'(header_mem[2]);
    n_frames  = int'(header_mem[3]);
    n_events  = int'(header_mem[4]);
    watchdog_cycles = longint'(header_mem[5]);
    if (n_desc == 0 || n_desc > MAX_DESC || n_beats > MAX_BEATS || n_records > MAX_RECORDS
        || n_frames > MAX_FRAMES - 1 || n_events > MAX_EVENTS) begin
      $display("BENCH FAIL: vectors of %s are missing or too large", test_name);
      $finish;
    end
    if (header_mem[7] != 32'(skip_pkg::CANDIDATES)) begin
      $display("BENCH FAIL: vectors of %s are for CANDIDATES = %0d, the design has %0d", test_name,
               header_mem[7], skip_pkg::CANDIDATES);
      $finish;
    end
    $readmemh({folder, "desc.hex"}, desc_mem, 0, n_desc - 1);
    $readmemh({folder, "beats.hex"}, beat_mem, 0, n_beats - 1);
    $readmemh({folder, "records.hex"}, record_mem, 0, n_records - 1);
    $readmemh({folder, "frames.hex"}, frame_mem, 0, n_frames - 1);
    $readmemh({folder, "events.hex"}, event_mem, 0, n_events > 0 ? n_events - 1 : 0);
  endtask

  task automatic index_vectors();
    int f;
    beat_start[0] = 0;
    f = -1;
    for (int k = 0; k < n_desc; k++) begin
      beat_start[k + 1] = beat_start[k] + (desc_mem[k][17] ? ROW_START_BEATS : SLIDE_BEATS);
      if (desc_mem[k][16]) begin
        f++;
        frame_first_desc[f] = k;
      end
      desc_frame[k] = f;
      desc_transfer_cycle[k] = -1;
      last_beat_probe[k] = 0;
      release_probe[k] = 0;
      start_timed[k] = 1'b0;
      entry_start[k] = -1;
      search_start[k] = -1;
      ctu_last_beat_cycle[k] = -1;
      ctu_record_cycle[k] = -1;
    end
    if (beat_start[n_desc] != n_beats || f + 1 != n_frames) begin
      $display("BENCH FAIL: vectors of %s are inconsistent", test_name);
      $finish;
    end
    for (int s = 0; s < MAX_FRAMES; s++) begin
      segment_first_record[s] = n_records;
      segment_first_frame[s]  = n_frames;
    end
    for (int r = n_records - 1; r >= 0; r--) begin
      segment_first_record[int'(record_mem[r][191:184])] = r;
    end
    for (int g = n_frames - 1; g >= 0; g--) begin
      segment_first_frame[frame_segment(g)] = g;
    end
    for (int s = MAX_FRAMES - 2; s >= 0; s--) begin
      if (segment_first_record[s] == n_records && segment_first_record[s + 1] < n_records) begin
        segment_first_record[s] = segment_first_record[s + 1];
      end
    end
    for (int g = 0; g < MAX_FRAMES; g++) begin
      fr_offered[g]     = 1'b0;
      fr_started[g]     = 1'b0;
      fr_evaluated[g]   = 1'b0;
      fr_end_issued[g]  = 1'b0;
      fr_skips[g]       = 0;
      fr_checks[g]      = 0;
      fr_misses[g]      = 0;
      fr_returned[g]    = 0;
      fr_outstanding[g] = 0;
      fr_ready_cycle[g] = -1;
      fr_hold_since[g]  = -1;
      fr_race_first[g]  = -1;
      fr_race_last[g]   = -1;
      fr_race_fits[g]   = 32'h0;
      fr_skip[g]        = 0;
      fr_scale[g]       = 256;
      fr_interval[g]    = 16;
      fr_split[g]       = 0;
    end
    for (int r = 0; r < MAX_RECORDS; r++) begin
      record_cycle[r] = -1;
    end

    // Next CTU on each decision entry, and the CTU of each record
    for (int k = 0; k < n_desc; k++) begin
      entry_next[k] = -1;
      for (int j = k + 1; j < n_desc; j++) begin
        if (desc_mem[j][8] == desc_mem[k][8] && desc_mem[j][6:0] == desc_mem[k][6:0]) begin
          entry_next[k] = j;
          break;
        end
      end
    end
    for (int r = 0; r < n_records; r++) begin
      record_desc[r] = -1;
      f = int'(record_mem[r][183:176]);
      for (int d = frame_first_desc[f]; d < n_desc && desc_frame[d] == f; d++) begin
        if (desc_mem[d][14:8] == record_mem[r][14:8] && desc_mem[d][6:0] == record_mem[r][6:0]) begin
          record_desc[r] = d;
          break;
        end
      end
    end

    // Rows and width of each frame
    for (int g = 0; g < MAX_FRAMES; g++) begin
      fr_rows[g]          = 0;
      fr_width[g]         = 0;
      fr_starts_seen[g]   = 0;
      fr_row_ends_seen[g] = 0;
    end
    for (int k = 0; k < n_desc; k++) begin
      f = desc_frame[k];
      if (int'(desc_mem[k][14:8]) >= fr_rows[f]) begin
        fr_rows[f] = int'(desc_mem[k][14:8]) + 1;
      end
      if (int'(desc_mem[k][6:0]) >= fr_width[f]) begin
        fr_width[f] = int'(desc_mem[k][6:0]) + 1;
      end
    end
  endtask

  task automatic print_figures();
    int a;
    int b;
    if (header_mem[8] != 32'hFFFF_FFFF) begin
      // Mean cycles per CTU over 40 CTUs that include a row start: from the
      // transfer of the record of CTU (23, 1) to that of CTU (19, 2), both rows'
      // records leaving as soon as they are written.
      a = int'(header_mem[8]);
      b = int'(header_mem[9]);
      $display("FIGURE cycles_per_ctu %0.2f", real'(record_cycle[b] - record_cycle[a]) / 40.0);
    end
    if (header_mem[10] != 32'hFFFF_FFFF) begin
      // Mean interval between the records of CTUs 2 and 42 of row 1
      a = int'(header_mem[10]);
      b = int'(header_mem[11]);
      $display("FIGURE cycles_per_ctu_in_row %0.2f", real'(record_cycle[b] - record_cycle[a]) / 40.0);
      if (record_cycle[b] - record_cycle[a] > 40 * SEARCH + 2) begin
        fail("CTUs of a row are not searched back to back at the full stream rate");
      end
    end
    if (header_mem[12] != 32'hFFFF_FFFF) begin
      // Gap between the records of the last CTU of row 1 and the first of row 2,
      // less the 1,024 cycles of that CTU's own search
      a = int'(header_mem[12]);
      b = int'(header_mem[13]);
      $display("FIGURE preload_cycles %0d", record_cycle[b] - record_cycle[a] - SEARCH);
      if (record_cycle[b] - record_cycle[a] - SEARCH >= PRELOAD_LIMIT) begin
        fail($sformatf("row-start preload of %0d cycles, not under %0d", record_cycle[b] - record_cycle[a] - SEARCH,
                       PRELOAD_LIMIT));
      end
    end
  endtask

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_clk = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(seed);
    rng_apb = 64'hC2B2_AE3D_27D4_EB4F ^ (longint'(seed) << 24);
    void'(random_clk());
    void'(random_apb());

    load_vectors();
    index_vectors();

    for (int k = 0; k < KNOBS; k++) begin
      knob[k] = 0;
    end
    knob[KNOB_DEC_READY]   = 100;
    knob[KNOB_CHK_MIN]     = 10;
    knob[KNOB_CHK_MAX]     = 150;
    knob[KNOB_EARLY_BEATS] = 1;

    registers_to_reset();
    reg_skip_written = 1'b0;
    errors = 0;
    cycle = 0;
    started = 1'b0;
    segment = 0;
    desc_index = 0;
    desc_limit = next_segment_limit(-1);
    desc_events_done = -1;
    desc_offered = 1'b0;
    beat_index = 0;
    beat_ctu = 0;
    pix_beat_shown = -1;
    record_index = 0;
    record_limit = segment_first_record[1];
    event_desc_ptr = 0;
    while (event_desc_ptr < n_events && event_trigger(event_desc_ptr) != TRIGGER_DESC) begin
      event_desc_ptr++;
    end
    event_beat_ptr = 0;
    while (event_beat_ptr < n_events && event_trigger(event_beat_ptr) != TRIGGER_BEAT) begin
      event_beat_ptr++;
    end
    event_record_ptr = 0;
    while (event_record_ptr < n_events && event_trigger(event_record_ptr) != TRIGGER_RECORD) begin
      event_record_ptr++;
    end
    core_resetting = 1'b0;
    core_fall_cycle = -1;
    core_fall_cycle_last = -1;
    core_rise_cycle = -1;
    core_configured = 1'b0;
    checks_on = 1'b0;
    pool_count = 0;
    for (int i = 0; i < MAX_POOL; i++) begin
      pool_used[i] = 1'b0;
    end
    chk_slot = -1;
    chk_spurious = 1'b0;
    spurious_tag = 2'h0;
    spurious_sent = 0;
    checks_sent = 0;
    frames_started = 0;
    frames_evaluated = 0;
    next_start_frame = 0;
    last_started_frame = -1;
    pending_threshold = 16'h0400;
    epoch = 0;
    apb_blocking = 0;
    apb_config_busy = 0;
    config_quiet_after = 0;
    apb_first_access_request = 1'b0;
    apb_reads = 0;
    apb_writes = 0;
    race_count = 0;
    race_split_before = 0;
    dec_stall_left = 0;
    progress_cycle = 0;
    finishing = 1'b0;
    stat_events = 0;
    frame_start_events = 0;
    same_cycle_starts = 0;
    same_cycle_changes = 0;
    prev_dec_valid = 1'b0;
    prev_dec_ready = 1'b0;
    prev_frame_start = 1'b0;
    stat_tag_hold = 2'h0;
    stat_skips_hold = 16'h0;
    stat_checks_hold = 16'h0;
    stat_misses_hold = 16'h0;
    stat_threshold_hold = 16'h0;
    hist_count = 0;
    status_zero_until = 0;
    status_after_apb_reset = 1'b0;
    status_threshold_now = 32'h0;
    status_frame_now = 32'h0;
    status_threshold_mask = 32'h0;
    status_frame_mask = 32'h0;
    push_status();

    rst_n      = 1'b0;
    pix_tdata  = 128'h0;
    pix_tvalid = 1'b0;
    pix_tlast  = 1'b0;
    desc_data  = 64'h0;
    desc_valid = 1'b0;
    dec_ready  = 1'b0;
    chk_data   = 16'h0;
    chk_valid  = 1'b0;
    rc_scale   = 12'h100;
    scan_en    = 1'b0;
    scan_in    = 17'h0;

    $display("run %s seed %0d: %0d CTUs, %0d beats, %0d records, %0d frames, %0d events", test_name,
             seed, n_desc, n_beats, n_records, n_frames, n_events);

    started = 1'b1;

    while (!run_complete()) begin
      @(posedge clk);
    end
    finishing = 1'b1;
    finish_cycle = cycle;
    repeat (300) begin
      @(posedge clk);
      if (dec_valid !== 1'b0) begin
        fail($sformatf("decision record after the last expected one: %s", record_text(dec_data)));
        break;
      end
    end
    while (apb_q.size() != 0) begin
      @(posedge pclk);
    end
    repeat (30) @(posedge pclk);
    begin
      apb_op_t op;
      op.action = ACTION_APB_READ;
      op.blocking = 1'b0;
      op.data = 32'h0;
      op.cycles = 0;
      op.address = ADDR_THRESHOLD_STATUS;
      apb_q.push_back(op);
      op.address = ADDR_FRAME_STATUS;
      apb_q.push_back(op);
      op.address = ADDR_SKIP_THRESHOLD;
      apb_q.push_back(op);
    end
    while (apb_q.size() != 0) begin
      @(posedge pclk);
    end
    repeat (10) @(posedge pclk);

    print_figures();
    $display("run %s: %0d records, %0d frame starts, %0d evaluations, %0d check results, %0d dropped results, %0d APB reads, %0d APB writes, %0d cycles",
             test_name, n_records, frame_start_events, stat_events, checks_sent, spurious_sent,
             apb_reads, apb_writes, cycle);
    $display("run %s: %0d frame starts in the cycle of an evaluation, %0d of them after a change of the pending threshold",
             test_name, same_cycle_starts, same_cycle_changes);
    if (errors == 0) begin
      $display("BENCH PASS");
      passed = 1'b1;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
