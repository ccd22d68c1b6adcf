// ----------------------------------------------------------------------------
// skip_predictor_reset_tb.sv
// Control outputs of the top netlist known after each reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module skip_predictor_reset_tb;

  localparam real CLK_HALF_NS  = 0.4715;
  localparam real PCLK_HALF_NS = 2.5;
  localparam int  WINDOW       = 400;
  localparam int  MAX_ERRORS   = 10;
  localparam int  OUTPUTS      = 8;

  // ---------------------------------------------------------------------------
  // Pins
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
  // Clocks and idle inputs
  // ---------------------------------------------------------------------------

  // Every flop starts unknown. Data, addresses, rc_scale and the scan inputs
  // stay unknown throughout, so only the valids, selects and resets can make
  // the control outputs known.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    fork
      forever #(CLK_HALF_NS) clk = ~clk;
      begin
        #1.3;
        forever #(PCLK_HALF_NS) pclk = ~pclk;
      end
    join
  end

  initial begin
    pix_tdata  = 'x;
    pix_tvalid = 1'b0;
    pix_tlast  = 1'bx;
    desc_data  = 'x;
    desc_valid = 1'b0;
    dec_ready  = 1'b1;
    chk_data   = 'x;
    chk_valid  = 1'b0;
    rc_scale   = 'x;
    paddr      = 'x;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'bx;
    pwdata     = 'x;
    scan_en    = 1'b0;
    scan_in    = 'x;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic [OUTPUTS-1:0] control;
  string              names [OUTPUTS] = '{"pix_tready", "desc_ready", "dec_valid", "chk_ready",
                                           "rc_frame_start", "rc_stat_valid", "pready", "pslverr"};

  assign control = {pslverr, pready, rc_stat_valid, rc_frame_start, chk_ready, dec_valid, desc_ready, pix_tready};

  string phase;
  bit    checking;
  int    errors;
  int    checked;
  int    unknown [OUTPUTS];

  initial begin
    phase    = "power-up";
    checking = 1'b0;
    errors   = 0;
    checked  = 0;
    for (int k = 0; k < OUTPUTS; k++) unknown[k] = 0;
  end

  // Sampled at every falling edge of clk, which also sees each pclk cycle
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int k = 0; k < OUTPUTS; k++) begin
        if ($isunknown(control[k])) begin
          unknown[k]++;
          errors++;
          if (errors <= MAX_ERRORS) begin
            $display("RESET FAIL: %s, %0.3f ns: %s is %b", phase, $realtime, names[k], control[k]);
          end
        end
      end
    end
  end

  task automatic report(input string name);
    $display("%s: %0d samples, desc_ready %b, pready %b at the end", name, checked, desc_ready, pready);
    checked = 0;
  endtask

  // A read of FRAME_STATUS, so that pready and pslverr are seen in an access
  task automatic apb_read();
    @(posedge pclk);
    #0.1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 8'h1C;
    @(posedge pclk);
    #0.1;
    penable = 1'b1;
    for (int wait_count = 0; wait_count < 20; wait_count++) begin
      @(posedge pclk);
      if (pready === 1'b1) break;
    end
    #0.1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'bx;
    paddr   = 'x;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each reset is held for +reset_cycles rising edges of its clock (default
  // 8; 0 applies no reset at all). Outputs are checked from the release of
  // both resets on, and through the later reset of each domain alone.
  int reset_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    rst_n   = reset_cycles == 0;
    presetn = reset_cycles == 0;

    // Both resets from power-up
    repeat (reset_cycles) @(posedge pclk);
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    phase    = "both resets";
    checking = 1'b1;
    repeat (WINDOW) @(negedge clk);
    apb_read();
    report(phase);

    // Core reset alone, with an access on the register file during it
    phase = "rst_n alone";
    @(negedge clk);
    rst_n = reset_cycles == 0;
    fork
      repeat (reset_cycles) @(posedge clk);
      apb_read();
    join
    @(negedge clk);
    rst_n = 1'b1;
    repeat (WINDOW) @(negedge clk);
    report(phase);

    // Register file reset alone, the core running
    phase = "presetn alone";
    @(negedge pclk);
    presetn = reset_cycles == 0;
    repeat (reset_cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (WINDOW) @(negedge clk);
    apb_read();
    report(phase);

    checking = 1'b0;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown[k] != 0) $display("%s unknown in %0d samples", names[k], unknown[k]);
    end
    if (errors == 0) begin
      $display("RESET PASS: %0d control outputs known after both resets and after each alone, %0d-cycle resets",
               OUTPUTS, reset_cycles);
    end else begin
      $error("RESET FAIL: %0d unknown samples of the control outputs", errors);
    end
    $finish;
  end

endmodule
