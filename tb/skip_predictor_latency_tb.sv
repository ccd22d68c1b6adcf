// ----------------------------------------------------------------------------
// skip_predictor_latency_tb.sv
// Cycles from each CTU's last row read to its record
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module skip_predictor_latency_tb;
  import skip_pkg::*;

  localparam int MAX_DESC        = 4096;
  localparam int MAX_BEATS       = 65536;
  localparam int CLK_HIGH_PS     = 471;
  localparam int CLK_LOW_PS      = 472;
  localparam int PCLK_HALF_PS    = 2500;
  localparam int RESET_CYCLES    = 8;
  localparam int IDLE_LIMIT      = 20000;
  localparam int MAX_ERRORS      = 10;
  localparam int LAST_ROW        = ROUNDS + BLOCK_ROWS - 2;
  localparam int ROW_START_BEATS = WINDOW_COLUMNS * WINDOW_ROWS + BLOCK_ROWS;
  localparam int SLIDE_BEATS     = WINDOW_ROWS + BLOCK_ROWS;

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
  // Case vectors and options
  // ---------------------------------------------------------------------------
  logic [31:0]  header      [16];
  logic [63:0]  descriptors [MAX_DESC];
  logic [127:0] beats       [MAX_BEATS];
  string        folder;
  int           desc_count;
  int           beat_count;
  int           bound;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("LATENCY FAIL: no +case folder");
      $finish;
    end
    if (!$value$plusargs("bound=%d", bound)) bound = 16;
    $readmemh({folder, "/header.hex"}, header);
    desc_count = int'(header[0]);
    beat_count = int'(header[1]);
    if (desc_count < 1 || desc_count > MAX_DESC || beat_count < 1 || beat_count > MAX_BEATS) begin
      $display("LATENCY FAIL: %s holds %0d descriptors and %0d beats", folder, desc_count, beat_count);
      $finish;
    end
    $readmemh({folder, "/desc.hex"}, descriptors, 0, desc_count - 1);
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
  end

  function automatic int ctu_beats(input logic [63:0] descriptor);
    return descriptor[17] ? ROW_START_BEATS : SLIDE_BEATS;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_PS);
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1300;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_PS);
      pclk = 1'b0;
      #(PCLK_HALF_PS);
    end
  end

  longint cycle;
  bit     running;

  initial begin
    rst_n      = 1'b0;
    presetn    = 1'b0;
    running    = 1'b0;
    pix_tdata  = '0;
    pix_tvalid = 1'b0;
    pix_tlast  = 1'b0;
    desc_data  = '0;
    desc_valid = 1'b0;
    dec_ready  = 1'b1;
    chk_data   = '0;
    chk_valid  = 1'b0;
    rc_scale   = 12'h100;
    paddr      = '0;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    pwdata     = '0;
    scan_en    = 1'b0;
    scan_in    = '0;
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    running = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial cycle = 0;

  // ---------------------------------------------------------------------------
  // Stream driver
  // ---------------------------------------------------------------------------
  // One descriptor, then its beats at full rate, then the next descriptor
  int desc_index;
  int beat_index;
  int beats_left;

  initial begin
    desc_index = 0;
    beat_index = 0;
    beats_left = 0;
  end

  task automatic offer_beat();
    pix_tvalid <= 1'b1;
    pix_tdata  <= beats[beat_index];
    pix_tlast  <= beats_left == 1;
  endtask

  task automatic offer_descriptor();
    if (desc_index < desc_count) begin
      desc_valid <= 1'b1;
      desc_data  <= descriptors[desc_index];
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      if (desc_valid && desc_ready) begin
        beats_left = ctu_beats(descriptors[desc_index]);
        desc_index++;
        desc_valid <= 1'b0;
        offer_beat();
      end else if (pix_tvalid && pix_tready) begin
        beat_index++;
        beats_left--;
        if (beats_left > 0) begin
          offer_beat();
        end else begin
          pix_tvalid <= 1'b0;
          pix_tlast  <= 1'b0;
          offer_descriptor();
        end
      end else if (!desc_valid && !pix_tvalid && beats_left == 0) begin
        offer_descriptor();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Probes inside the design
  // ---------------------------------------------------------------------------
  // The read of window row 78 is the last read of a CTU: round 63 reads rows
  // 63 to 78, and row 79 is never read.
  logic [WINDOW_BANKS-1:0] last_row_read;

  for (genvar b = 0; b < WINDOW_BANKS; b++) begin : gen_probe
    assign last_row_read[b] = dut.u_window_buffer.gen_bank[b].u_bank.u_ram.ce_in
                            & !dut.u_window_buffer.gen_bank[b].u_bank.u_ram.we_in
                            & (dut.u_window_buffer.gen_bank[b].u_bank.u_ram.addr_in == 8'(LAST_ROW));
  end

  logic        record_write;
  logic [7:0]  record_address;
  logic [63:0] record_data;

  assign record_write   = dut.u_skip_control.u_wavefront_scheduler.u_decision_ram.u_macro.ce_in
                        & dut.u_skip_control.u_wavefront_scheduler.u_decision_ram.u_macro.we_in;
  assign record_address = dut.u_skip_control.u_wavefront_scheduler.u_decision_ram.u_macro.addr_in;
  assign record_data    = dut.u_skip_control.u_wavefront_scheduler.u_decision_ram.u_macro.wd_in;

  // ---------------------------------------------------------------------------
  // Measurement
  // ---------------------------------------------------------------------------
  // Each event is dated by the rising edge on which its SRAM takes it. The
  // count includes the read's cycle and the write's, as the latency budget
  // counts the bank read as its first cycle and the decision write as its last.
  longint read_cycles [$];
  int     measured;
  int     longest;
  int     shortest;
  int     longest_ctu;
  int     errors;
  longint progress_cycle;

  initial begin
    measured       = 0;
    longest        = 0;
    shortest       = 0;
    longest_ctu    = -1;
    errors         = 0;
    progress_cycle = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("LATENCY FAIL: cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    if (running && |last_row_read) begin
      if ($countones(last_row_read) != WINDOW_COLUMNS) begin
        fail($sformatf("%0d banks read the last row, not %0d", $countones(last_row_read), WINDOW_COLUMNS));
      end
      read_cycles.push_back(cycle);
      progress_cycle <= cycle;
    end

    if (running && record_write) begin
      logic [63:0] descriptor;
      int          latency;
      descriptor = descriptors[measured];
      if (read_cycles.size() == 0) begin
        fail($sformatf("record for (%0d,%0d) written with no last row read before it", record_data[6:0],
                       record_data[14:8]));
      end else if (measured >= desc_count) begin
        fail("more records than descriptors");
      end else begin
        latency = int'(cycle - read_cycles.pop_front()) + 1;
        if (record_data[6:0] != descriptor[6:0] || record_data[14:8] != descriptor[14:8]
            || record_address != {descriptor[8], descriptor[6:0]}) begin
          fail($sformatf("record %0d is for (%0d,%0d) at entry %0d, the CTU read was (%0d,%0d)", measured,
                         record_data[6:0], record_data[14:8], record_address, descriptor[6:0],
                         descriptor[14:8]));
        end
        if (measured == 0 || latency > longest) begin
          longest     = latency;
          longest_ctu = measured;
        end
        if (measured == 0 || latency < shortest) begin
          shortest = latency;
        end
        measured++;
      end
      progress_cycle <= cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  initial begin
    wait (running);
    while (measured < desc_count && cycle < progress_cycle + IDLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (measured < desc_count) begin
      fail($sformatf("%0d of %0d CTUs measured, nothing for %0d cycles", measured, desc_count, IDLE_LIMIT));
    end
    if (measured == 0) begin
      fail("no CTU was measured");
    end else if (longest > bound) begin
      fail($sformatf("CTU %0d took %0d cycles, above the bound of %0d", longest_ctu, longest, bound));
    end
    if (read_cycles.size() != 0) begin
      fail($sformatf("%0d last row reads without a record", read_cycles.size()));
    end
    $display("latency: %0d CTUs measured in %0d cycles, maximum %0d cycles (CTU %0d), minimum %0d, bound %0d",
             measured, cycle, longest, longest_ctu, shortest, bound);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
