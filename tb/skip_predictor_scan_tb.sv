// ----------------------------------------------------------------------------
// skip_predictor_scan_tb.sv
// Scan shift through every chain of the top netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module skip_predictor_scan_tb;

  localparam int CHAINS      = 17;
  localparam int CORE_CHAINS = 16;
  localparam int MAX_LENGTH  = 8192;
  localparam int EXTRA_BITS  = 64;
  localparam int MAX_ERRORS  = 10;
  localparam real HALF_NS    = 5.0;
  localparam real PCLK_LAG   = 2.5;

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
  // Chains under test
  // ---------------------------------------------------------------------------

  // Each chain's length and whether it passes its input inverted come from
  // the stitching reports of the top and the tile, as plusargs.
  int length   [CHAINS];
  bit inverted [CHAINS];
  bit sent     [CHAINS][MAX_LENGTH * 2 + EXTRA_BITS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: no usable +length%0d", chain);
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) begin
        $fatal(1, "SCAN FAIL: no +inverted%0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // ---------------------------------------------------------------------------
  // Shift clocks and idle functional inputs
  // ---------------------------------------------------------------------------
  // Both clocks shift at 100 MHz, pclk a quarter period behind clk, since the
  // two have no fixed phase.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    fork
      forever #(HALF_NS) clk = ~clk;
      begin
        #(PCLK_LAG);
        forever #(HALF_NS) pclk = ~pclk;
      end
    join
  end

  initial begin
    rst_n      = 1'b0;
    presetn    = 1'b0;
    pix_tdata  = '0;
    pix_tvalid = 1'b0;
    pix_tlast  = 1'b0;
    desc_data  = '0;
    desc_valid = 1'b0;
    dec_ready  = 1'b0;
    chk_data   = '0;
    chk_valid  = 1'b0;
    rc_scale   = '0;
    paddr      = '0;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    pwdata     = '0;
    scan_en    = 1'b1;
    scan_in    = '0;
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // A bit driven before rising edge t leaves the chain's end after edge
  // t + length - 1, where it is sampled on the falling edge of its clock.
  logic [31:0] state [CHAINS];
  int          errors;
  int          compared [CHAINS];
  int          wrong    [CHAINS];
  bit          done [2];

  function automatic void shift_edge(input int chain, input int edge_count);
    int first;
    first = edge_count - length[chain];
    if (first >= 0) begin
      logic expected;
      expected = sent[chain][first] ^ inverted[chain];
      if (scan_out[chain] !== expected) begin
        errors++;
        wrong[chain]++;
        if (errors <= MAX_ERRORS) begin
          $display("SCAN FAIL: chain %0d bit %0d: scan_out %b, expected %b", chain, first, scan_out[chain],
                   expected);
        end
      end
      compared[chain]++;
    end

    // Next bit, from a 32-bit xorshift per chain
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    sent[chain][edge_count] = state[chain][0];
    scan_in[chain] = state[chain][0];
  endfunction

  initial begin
    errors = 0;
    done   = '{1'b0, 1'b0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]    = 32'h1234_5678 + 32'h0101_0101 * chain;
      compared[chain] = 0;
      wrong[chain]    = 0;
    end
  end

  // Core clock chains
  initial begin
    #1;
    for (int edge_count = 0; edge_count < 2 * longest + EXTRA_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        shift_edge(chain, edge_count);
      end
    end
    done[0] = 1'b1;
  end

  // Configuration clock chain
  initial begin
    #1;
    for (int edge_count = 0; edge_count < 2 * longest + EXTRA_BITS; edge_count++) begin
      @(negedge pclk);
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
        shift_edge(chain, edge_count);
      end
    end
    done[1] = 1'b1;
  end

  initial begin
    wait (done[0] && done[1]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %s, %0d bits compared, %0d wrong", chain, length[chain],
               chain < CORE_CHAINS ? "clk" : "pclk", inverted[chain] ? "inverted" : "not inverted",
               compared[chain], wrong[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
