// ----------------------------------------------------------------------------
// sad_tile_tb.sv
// Self-checking bench of the SAD tile
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sad_tile_tb;
  import skip_pkg::*;

  localparam int C            = CANDIDATES;
  localparam int SLICE        = C + BLOCK_PIXELS - 1;
  localparam int ROWS         = ROUNDS * BLOCK_ROWS;
  localparam int WINDOW       = ROUNDS + BLOCK_ROWS;
  localparam int LATENCY      = 7;
  localparam int RESET_CYCLES = 8;
  localparam int JUDGE_AFTER  = 3;
  localparam int RESET_LAG    = 1;
  localparam int LAST_DROP    = ROWS + 4;
  localparam int FIRST_KEEP   = ROWS + LATENCY;
  localparam int TAIL_MIN     = 16;
  localparam int MAX_ERRORS   = 10;
  localparam int NO_RESET     = -1;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic                              clk;
  logic                              rst_n;
  logic                              op_valid;
  logic                              op_row_first;
  logic                              op_row_last;
  logic                              op_ctu_first;
  logic                              op_ctu_last;
  logic [8*SLICE-1:0]                op_ref;
  logic [8*BLOCK_PIXELS-1:0]         op_cur;
  logic                              pred_valid;
  logic [CANDIDATE_BITS-1:0]         pred_candidate;
  logic [ROUND_BITS-1:0]             pred_round;
  logic                              res_valid;
  logic [SAD_BITS-1:0]               res_best_sad;
  logic [CANDIDATE_BITS-1:0]         res_best_candidate;
  logic [ROUND_BITS-1:0]             res_best_round;
  logic [4*QUAD_SAD_BITS-1:0]        res_quad_sad;
  logic [4*CANDIDATE_BITS-1:0]       res_quad_candidate;
  logic [4*ROUND_BITS-1:0]           res_quad_round;
  logic                              res_pred_valid;
  logic [4*QUAD_SAD_BITS-1:0]        res_pred_sad;
  logic                              scan_en;
  logic [3:0]                        scan_in;
  logic [3:0]                        scan_out;

  sad_tile dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .op_valid           (op_valid),
    .op_row_first       (op_row_first),
    .op_row_last        (op_row_last),
    .op_ctu_first       (op_ctu_first),
    .op_ctu_last        (op_ctu_last),
    .op_ref             (op_ref),
    .op_cur             (op_cur),
    .pred_valid         (pred_valid),
    .pred_candidate     (pred_candidate),
    .pred_round         (pred_round),
    .res_valid          (res_valid),
    .res_best_sad       (res_best_sad),
    .res_best_candidate (res_best_candidate),
    .res_best_round     (res_best_round),
    .res_quad_sad       (res_quad_sad),
    .res_quad_candidate (res_quad_candidate),
    .res_quad_round     (res_quad_round),
    .res_pred_valid     (res_pred_valid),
    .res_pred_sad       (res_pred_sad),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case contents
  // ---------------------------------------------------------------------------
  typedef struct packed {
    int                          gap;
    int                          pred_valid;
    int                          pred_candidate;
    int                          pred_round;
    int                          reset_at;
    int                          reset_cycles;
    int                          reset_rows;
    logic [SAD_BITS-1:0]         best_sad;
    logic [CANDIDATE_BITS-1:0]   best_candidate;
    logic [ROUND_BITS-1:0]       best_round;
    logic [4*QUAD_SAD_BITS-1:0]  quad_sad;
    logic [4*CANDIDATE_BITS-1:0] quad_candidate;
    logic [4*ROUND_BITS-1:0]     quad_round;
    logic                        res_pred_valid;
    logic [4*QUAD_SAD_BITS-1:0]  pred_sad;
  } ctu_t;

  ctu_t                      ctus[$];
  logic [8*SLICE-1:0]        ref_rows[$];
  logic [8*BLOCK_PIXELS-1:0] cur_rows[$];
  int                        tail_cycles = TAIL_MIN;
  bit                        idle_noise  = 1'b0;
  string                     case_name;
  string                     case_dir;

  // Results due: CTU index and the cycle of its res_valid
  int                        due_ctu[$];
  int                        due_cycle[$];

  // Cycles in which a round result reaches the best registers, the only ones in which they may change
  int                        round_cycle[$];
  localparam int BEST_BITS = SAD_BITS + CANDIDATE_BITS + ROUND_BITS
                             + 4 * (QUAD_SAD_BITS + CANDIDATE_BITS + ROUND_BITS);
  logic [BEST_BITS-1:0]      best_seen;
  bit                        best_seen_valid = 1'b0;

  int                        cycle       = 0;
  int                        cycle_limit = 200000;
  int                        errors      = 0;
  int                        checked     = 0;
  bit                        judging     = 1'b0;
  int                        reset_left  = 0;
  real                       period_ns   = 0.943;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  initial begin : clock
    int period_ps;
    int high_ps;
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $fatal(1, "tile bench failed");
    end
  endtask

  task automatic fail_now(string message);
    $display("BENCH FAIL: %s", message);
    $fatal(1, "tile bench failed");
  endtask

  // ---------------------------------------------------------------------------
  // Case file
  // ---------------------------------------------------------------------------
  function automatic bit hex_word(string line, int digits, output logic [255:0] word);
    string key;
    string text;
    word = '0;
    if ($sscanf(line, "%s %s", key, text) != 2 || text.len() != digits)
      return 1'b0;
    for (int i = 0; i < digits; i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f")))
        return 1'b0;
    return $sscanf(text, "%h", word) == 1;
  endfunction

  task automatic read_case(string path);
    int     fd;
    int     line_number;
    int     fields;
    int     value[7];
    int     refs;
    int     curs;
    int     quads;
    bit     have_best;
    bit     have_pred;
    bit     ended;
    string  line;
    string  key;
    ctu_t   ctu;
    logic [255:0]              word;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail_now($sformatf("cannot open %s", path));
    line_number = 0;
    ended       = 1'b0;
    refs        = WINDOW;
    curs        = BLOCK_ROWS;
    quads       = 4;
    have_best   = 1'b1;
    have_pred   = 1'b1;
    ctu         = '0;

    while (!ended && $fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      key = "";
      if ($sscanf(line, "%s", key) != 1)
        continue;

      // Each CTU's record must be complete before the next one starts
      if (key == "ctu" || key == "tail" || key == "end") begin
        if (refs != WINDOW || curs != BLOCK_ROWS || quads != 4 || !have_best || !have_pred)
          fail_now($sformatf("%s:%0d: incomplete CTU record before this line", path, line_number));
        if (ctus.size() > 0)
          ctus[ctus.size() - 1] = ctu;
      end

      if (key == "candidates") begin
        fields = $sscanf(line, "candidates %d", value[0]);
        if (fields != 1 || value[0] != C)
          fail_now($sformatf("%s holds cases for %0d candidates, the package sets %0d: rerun tests/gen_tile_cases.py",
                             path, value[0], C));
      end else if (key == "ctu") begin
        fields = $sscanf(line, "ctu %d %d %d %d %d %d %d", value[0], value[1], value[2], value[3], value[4],
                         value[5], value[6]);
        if (fields != 7)
          fail_now($sformatf("%s:%0d: unparsed line", path, line_number));
        ctu                = '0;
        ctu.gap            = value[0];
        ctu.pred_valid     = value[1];
        ctu.pred_candidate = value[2];
        ctu.pred_round     = value[3];
        ctu.reset_at       = value[4];
        ctu.reset_cycles   = value[5];
        ctu.reset_rows     = value[6];
        ctus.push_back(ctu);
        refs      = 0;
        curs      = 0;
        quads     = 0;
        have_best = 1'b0;
        have_pred = 1'b0;
      end else if (key == "ref") begin
        if (!hex_word(line, 2 * SLICE, word) || refs >= WINDOW)
          fail_now($sformatf("%s:%0d: unparsed line", path, line_number));
        ref_rows.push_back(word[8*SLICE-1:0]);
        refs++;
      end else if (key == "cur") begin
        if (!hex_word(line, 2 * BLOCK_PIXELS, word) || curs >= BLOCK_ROWS)
          fail_now($sformatf("%s:%0d: unparsed line", path, line_number));
        cur_rows.push_back(word[8*BLOCK_PIXELS-1:0]);
        curs++;
      end else if (key == "best") begin
        if ($sscanf(line, "best %d %d %d", value[0], value[1], value[2]) != 3)
          fail_now($sformatf("%s:%0d: unparsed line", path, line_number));
        ctu.best_sad       = value[0][SAD_BITS-1:0];
        ctu.best_candidate = value[1][CANDIDATE_BITS-1:0];
        ctu.best_round     = value[2][ROUND_BITS-1:0];
        have_best = 1'b1;
      end else if (key == "quad") begin
        if ($sscanf(line, "quad %d %d %d %d", value[0], value[1], value[2], value[3]) != 4 || value[0] != quads)
          fail_now($sformatf("%s:%0d: unparsed line", path, line_number));
        ctu.quad_sad[QUAD_SAD_BITS*quads +: QUAD_SAD_BITS]         = value[1][QUAD_SAD_BITS-1:0];
        ctu.quad_candidate[CANDIDATE_BITS*quads +: CANDIDATE_BITS] = value[2][CANDIDATE_BITS-1:0];
        ctu.quad_round[ROUND_BITS*quads +: ROUND_BITS]             = value[3][ROUND_BITS-1:0];
        quads++;
      end else if (key == "pred") begin
        if ($sscanf(line, "pred %d %d %d %d %d", value[0], value[1], value[2], value[3], value[4]) != 5)
          fail_now($sformatf("%s:%0d: unparsed line", path, line_number));
        ctu.res_pred_valid = value[0][0];
        for (int q = 0; q < 4; q++)
          ctu.pred_sad[QUAD_SAD_BITS*q +: QUAD_SAD_BITS] = value[q + 1][QUAD_SAD_BITS-1:0];
        have_pred = 1'b1;
      end else if (key == "idle") begin
        key = "";
        void'($sscanf(line, "idle %s", key));
        if (key != "zero" && key != "noise")
          fail_now($sformatf("%s:%0d: unparsed line", path, line_number));
        idle_noise = (key == "noise");
      end else if (key == "tail") begin
        if ($sscanf(line, "tail %d", value[0]) != 1)
          fail_now($sformatf("%s:%0d: unparsed line", path, line_number));
        tail_cycles = (value[0] > TAIL_MIN) ? value[0] : TAIL_MIN;
      end else if (key == "end") begin
        ended = 1'b1;
      end else begin
        fail_now($sformatf("%s:%0d: unparsed line", path, line_number));
      end
    end
    $fclose(fd);

    if (!ended)
      fail_now($sformatf("%s ends without its end line", path));
    if (ctus.size() == 0)
      fail_now($sformatf("%s holds no CTU", path));
    // The tile registers rst_n, so a row in the first cycle with rst_n high still meets the reset
    foreach (ctus[n]) begin
      if ((n == 0 || ctus[n - 1].reset_at != NO_RESET) && ctus[n].gap < RESET_LAG)
        fail_now($sformatf("%s: ctu %0d starts while the tile is still in reset", path, n));
      if (ctus[n].pred_valid != 0 && (ctus[n].pred_candidate >= C || ctus[n].pred_round >= ROUNDS))
        fail_now($sformatf("%s: ctu %0d has a predictor outside the tile", path, n));
      // A reset drops a CTU up to a few cycles after its last row and keeps one whose result is out
      if (ctus[n].reset_at != NO_RESET && (ctus[n].reset_at < 0 || ctus[n].reset_cycles < 4
                                           || (ctus[n].reset_at > LAST_DROP && ctus[n].reset_at < FIRST_KEEP)
                                           || ctus[n].reset_rows < 0 || ctus[n].reset_rows > ctus[n].reset_cycles))
        fail_now($sformatf("%s: ctu %0d has a reset the bench cannot play", path, n));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic scramble_data();
    for (int i = 0; i < SLICE; i++)
      op_ref[8*i +: 8] = 8'($urandom);
    for (int i = 0; i < BLOCK_PIXELS; i++)
      op_cur[8*i +: 8] = 8'($urandom);
  endtask

  // Predictor pins are sampled only with the first row, so they carry noise otherwise
  task automatic scramble_predictor();
    pred_valid     = 1'($urandom);
    pred_candidate = CANDIDATE_BITS'($urandom);
    pred_round     = ROUND_BITS'($urandom);
  endtask

  // Row markers describe the row that op_valid announces, so without one they may carry anything
  task automatic scramble_markers();
    op_row_first = 1'($urandom);
    op_row_last  = 1'($urandom);
    op_ctu_first = 1'($urandom);
    op_ctu_last  = 1'($urandom);
  endtask

  task automatic next_cycle();
    @(negedge clk);
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    scan_in = 4'($urandom);
  endtask

  task automatic drive_idle();
    op_valid     = 1'b0;
    op_row_first = 1'b0;
    op_row_last  = 1'b0;
    op_ctu_first = 1'b0;
    op_ctu_last  = 1'b0;
    if (idle_noise)
      scramble_markers();
    scramble_data();
    scramble_predictor();
  endtask

  task automatic drive_row(int n, int k);
    int round_;
    int row;
    round_       = k / BLOCK_ROWS;
    row          = k % BLOCK_ROWS;
    op_valid     = 1'b1;
    op_row_first = (row == 0);
    op_row_last  = (row == BLOCK_ROWS - 1);
    op_ctu_first = (k == 0);
    op_ctu_last  = (k == ROWS - 1);
    op_ref       = ref_rows[n*WINDOW + round_ + row];
    op_cur       = cur_rows[n*BLOCK_ROWS + row];
    if (op_row_last)
      round_cycle.push_back(cycle + LATENCY);
    if (k == 0) begin
      pred_valid     = (ctus[n].pred_valid != 0);
      pred_candidate = CANDIDATE_BITS'(ctus[n].pred_candidate);
      pred_round     = ROUND_BITS'(ctus[n].pred_round);
    end else begin
      scramble_predictor();
    end
  endtask

  // A reset drops every result still in the tile, so the cases place none there
  task automatic check_nothing_due(int n);
    if (due_ctu.size() != 0)
      fail_now($sformatf("ctu %0d: the case resets the tile before the result of ctu %0d", n, due_ctu[0]));
  endtask

  task automatic play_ctu(int n);
    int reset_at;
    int rows;
    int cycles;
    reset_at = ctus[n].reset_at;
    rows     = ROWS;
    cycles   = ROWS;
    if (reset_at != NO_RESET) begin
      if (reset_at + ctus[n].reset_rows < ROWS)
        rows = reset_at + ctus[n].reset_rows;
      cycles = reset_at + ctus[n].reset_cycles;
      if (cycles < rows)
        cycles = rows;
    end

    for (int t = 0; t < cycles; t++) begin
      if (t == reset_at)
        reset_left = ctus[n].reset_cycles;
      next_cycle();
      if (t == reset_at)
        check_nothing_due(n);
      if (t < rows)
        drive_row(n, t);
      else
        drive_idle();
      if (t == ROWS - 1 && (reset_at == NO_RESET || reset_at >= FIRST_KEEP)) begin
        due_ctu.push_back(n);
        due_cycle.push_back(cycle + LATENCY);
      end
    end
  endtask

  initial begin : stimulus
    int total;
    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    op_valid       = 1'b0;
    op_row_first   = 1'b0;
    op_row_last    = 1'b0;
    op_ctu_first   = 1'b0;
    op_ctu_last    = 1'b0;
    op_ref         = '0;
    op_cur         = '0;
    pred_valid     = 1'b0;
    pred_candidate = '0;
    pred_round     = '0;

    if (!$value$plusargs("case=%s", case_name))
      fail_now("no +case=NAME given");
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases/tile";
    read_case({case_dir, "/", case_name, ".txt"});

    total = RESET_CYCLES + tail_cycles + 100;
    foreach (ctus[n]) begin
      total += ctus[n].gap + ROWS + ctus[n].reset_cycles + LATENCY;
      if (ctus[n].reset_at > 0)
        total += ctus[n].reset_at;
    end
    cycle_limit = total;

    // Outputs are judged only once the reset has reached every control register
    reset_left = RESET_CYCLES;
    for (int t = 0; t < RESET_CYCLES; t++) begin
      next_cycle();
      drive_idle();
      if (t == 0)
        $display("tile bench: case %s, %0d CTUs, %0d candidates, clock %0.3f ns, idle markers %s", case_name,
                 ctus.size(), C, period_ns, idle_noise ? "noise" : "zero");
      if (t == JUDGE_AFTER)
        judging = 1'b1;
    end

    foreach (ctus[n]) begin
      for (int t = 0; t < ctus[n].gap; t++) begin
        next_cycle();
        drive_idle();
      end
      play_ctu(n);
    end

    for (int t = 0; t < tail_cycles; t++) begin
      next_cycle();
      drive_idle();
    end

    @(negedge clk);
    if (due_ctu.size() != 0)
      fail($sformatf("the result of ctu %0d never came", due_ctu[0]));
    if (errors != 0)
      fail_now($sformatf("%0d errors", errors));
    $display("tile bench: %0d results checked in %0d cycles", checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  task automatic expect_field(int n, string name, logic [63:0] got, logic [63:0] want);
    if (got !== want)
      fail($sformatf("ctu %0d: %s is %0d, expected %0d", n, name, got, want));
  endtask

  task automatic compare_result(int n);
    ctu_t want;
    want = ctus[n];
    expect_field(n, "res_best_sad", 64'(res_best_sad), 64'(want.best_sad));
    expect_field(n, "res_best_candidate", 64'(res_best_candidate), 64'(want.best_candidate));
    expect_field(n, "res_best_round", 64'(res_best_round), 64'(want.best_round));
    for (int q = 0; q < 4; q++) begin
      expect_field(n, $sformatf("res_quad_sad[q%0d]", q),
                   64'(res_quad_sad[QUAD_SAD_BITS*q +: QUAD_SAD_BITS]),
                   64'(want.quad_sad[QUAD_SAD_BITS*q +: QUAD_SAD_BITS]));
      expect_field(n, $sformatf("res_quad_candidate[q%0d]", q),
                   64'(res_quad_candidate[CANDIDATE_BITS*q +: CANDIDATE_BITS]),
                   64'(want.quad_candidate[CANDIDATE_BITS*q +: CANDIDATE_BITS]));
      expect_field(n, $sformatf("res_quad_round[q%0d]", q),
                   64'(res_quad_round[ROUND_BITS*q +: ROUND_BITS]),
                   64'(want.quad_round[ROUND_BITS*q +: ROUND_BITS]));
    end
    expect_field(n, "res_pred_valid", 64'(res_pred_valid), 64'(want.res_pred_valid));
    if (want.res_pred_valid)
      for (int q = 0; q < 4; q++)
        expect_field(n, $sformatf("res_pred_sad[q%0d]", q),
                     64'(res_pred_sad[QUAD_SAD_BITS*q +: QUAD_SAD_BITS]),
                     64'(want.pred_sad[QUAD_SAD_BITS*q +: QUAD_SAD_BITS]));
    checked++;
  endtask

  // Best registers are gated by the valid of their stage, so they hold while no round result arrives
  function automatic logic [BEST_BITS-1:0] best_outputs();
    return {res_best_sad, res_best_candidate, res_best_round, res_quad_sad, res_quad_candidate, res_quad_round};
  endfunction

  task automatic check_best_hold();
    bit arriving;
    while (round_cycle.size() != 0 && round_cycle[0] < cycle)
      void'(round_cycle.pop_front());
    arriving = round_cycle.size() != 0 && round_cycle[0] == cycle;
    if (best_seen_valid && !arriving && best_outputs() !== best_seen)
      fail("res_best_* or res_quad_* changed in a cycle in which no round result arrived");
    best_seen       = best_outputs();
    best_seen_valid = 1'b1;
  endtask

  // res_valid is high exactly in the cycle each result is due and low in every other
  always @(negedge clk) begin
    if (cycle > cycle_limit)
      fail_now($sformatf("watchdog: no end after %0d cycles", cycle_limit));
    if (judging) begin
      check_best_hold();
      if (due_cycle.size() != 0 && due_cycle[0] == cycle) begin
        if (res_valid !== 1'b1)
          fail($sformatf("ctu %0d: res_valid is %b in the cycle its result is due", due_ctu[0], res_valid));
        else
          compare_result(due_ctu[0]);
        void'(due_ctu.pop_front());
        void'(due_cycle.pop_front());
      end else if (res_valid !== 1'b0) begin
        if (due_cycle.size() != 0)
          fail($sformatf("res_valid is %b, next result (ctu %0d) due in cycle %0d", res_valid, due_ctu[0],
                         due_cycle[0]));
        else
          fail($sformatf("res_valid is %b with no result due", res_valid));
      end
    end
  end

endmodule
