// ----------------------------------------------------------------------------
// skip_predictor.sv
// Early-skip predictor top level
// ----------------------------------------------------------------------------

module skip_predictor
  import skip_pkg::*;
#(
  localparam int BANK_BITS   = $clog2(WINDOW_BANKS),
  localparam int COLUMN_BITS = 5,
  localparam int LEG_TILES   = TILES / 2,
  localparam int LEG_PIXELS  = LEG_TILES * CANDIDATES + BLOCK_PIXELS - 1
) (
  // Clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // Pixel stream
  input  logic [127:0]  pix_tdata,
  input  logic          pix_tvalid,
  output logic          pix_tready,
  input  logic          pix_tlast,

  // CTU descriptors
  input  logic [63:0]   desc_data,
  input  logic          desc_valid,
  output logic          desc_ready,

  // Decisions
  output logic [63:0]   dec_data,
  output logic          dec_valid,
  input  logic          dec_ready,

  // Check results
  input  logic [15:0]   chk_data,
  input  logic          chk_valid,
  output logic          chk_ready,

  // Rate control
  input  logic [11:0]   rc_scale,
  output logic          rc_frame_start,
  output logic          rc_stat_valid,
  output logic [1:0]    rc_stat_tag,
  output logic [15:0]   rc_stat_skips,
  output logic [15:0]   rc_stat_checks,
  output logic [15:0]   rc_stat_misses,
  output logic [15:0]   rc_stat_threshold,

  // APB3 register file
  input  logic [7:0]    paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // Scan, stitched after synthesis
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  logic                                     core_reset_n;
  logic                                     apb_reset_n;
  logic                                     core_ready;

  logic                                     window_write_valid;
  logic [WINDOW_BANKS-1:0]                  window_write_bank;
  logic [6:0]                               window_write_row;
  logic [127:0]                             window_write_data;
  logic                                     block_write_request;
  logic [3:0]                               block_write_address;
  logic [255:0]                             block_write_data;
  logic                                     block_write_done;

  logic                                     head_present;
  logic                                     head_valid;
  logic                                     head_completing;
  logic [6:0]                               head_x;
  logic [6:0]                               head_y;
  logic                                     head_frame_start;
  logic                                     head_row_start;
  logic                                     head_row_end;
  logic                                     head_last_row;
  logic signed [14:0]                       head_pred_x;
  logic signed [14:0]                       head_pred_y;
  logic [BANK_BITS-1:0]                     head_base_bank;
  logic [COLUMN_BITS-1:0]                   head_base_column;
  logic                                     head_slot;

  logic                                     start_request;
  logic [6:0]                               start_x;
  logic [6:0]                               start_y;
  logic                                     start_frame_start;
  logic                                     start_row_start;
  logic                                     start_row_end;
  logic                                     start_last_row;
  logic                                     start_grant;
  logic [1:0]                               start_tag;

  logic                                     search_active;
  logic                                     search_ending;
  logic [COLUMN_BITS-1:0]                   search_base_column;
  logic                                     search_done;
  logic                                     search_slot;
  logic                                     read_valid;
  logic [6:0]                               read_row;
  logic [WINDOW_BANKS-1:0]                  read_set;
  logic                                     block_read;
  logic [3:0]                               block_read_address;

  logic                                     operand_valid;
  logic                                     operand_row_first;
  logic                                     operand_row_last;
  logic                                     operand_ctu_first;
  logic                                     operand_ctu_last;
  logic                                     operand_upper;
  logic [WINDOW_COLUMNS*WINDOW_BANKS-1:0]   rotation_north;
  logic [WINDOW_COLUMNS*WINDOW_BANKS-1:0]   rotation_east;
  logic [TILES-1:0]                         pred_valid;
  logic [CANDIDATE_BITS-1:0]                pred_candidate;
  logic [ROUND_BITS-1:0]                    pred_round;
  logic [8*WINDOW_PIXELS-1:0]               window_north;
  logic [8*WINDOW_PIXELS-1:0]               window_east;
  logic [127:0]                             block_row;

  logic                                     north_valid;
  logic                                     north_row_first;
  logic                                     north_row_last;
  logic                                     north_ctu_first;
  logic                                     north_ctu_last;
  logic [8*LEG_PIXELS-1:0]                  north_ref;
  logic [127:0]                             north_cur;
  logic [LEG_TILES-1:0]                     north_pred_valid;
  logic [CANDIDATE_BITS-1:0]                north_pred_candidate;
  logic [ROUND_BITS-1:0]                    north_pred_round;
  logic                                     east_valid;
  logic                                     east_row_first;
  logic                                     east_row_last;
  logic                                     east_ctu_first;
  logic                                     east_ctu_last;
  logic [8*LEG_PIXELS-1:0]                  east_ref;
  logic [127:0]                             east_cur;
  logic [LEG_TILES-1:0]                     east_pred_valid;
  logic [CANDIDATE_BITS-1:0]                east_pred_candidate;
  logic [ROUND_BITS-1:0]                    east_pred_round;

  logic [TILES-1:0]                         res_valid;
  logic [TILES*SAD_BITS-1:0]                res_best_sad;
  logic [TILES*CANDIDATE_BITS-1:0]          res_best_candidate;
  logic [TILES*ROUND_BITS-1:0]              res_best_round;
  logic [TILES*4*QUAD_SAD_BITS-1:0]         res_quad_sad;
  logic [TILES-1:0]                         res_pred_valid;
  logic [TILES*4*QUAD_SAD_BITS-1:0]         res_pred_sad;

  logic                                     result_valid;
  logic [6:0]                               result_x;
  logic [6:0]                               result_y;
  logic [1:0]                               result_tag;
  logic                                     result_frame_start;
  logic                                     result_row_start;
  logic                                     result_row_end;
  logic                                     result_last_row;
  logic [SAD_BITS-1:0]                      result_best_sad;
  logic [6:0]                               result_best_dx;
  logic [5:0]                               result_best_dy;
  logic [4*QUAD_SAD_BITS-1:0]               result_quad_sad;
  logic                                     result_pred_valid;
  logic [4*QUAD_SAD_BITS-1:0]               result_pred_sad;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .reset_n_out (apb_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Stream intake
  // ---------------------------------------------------------------------------
  stream_intake u_stream_intake (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .desc_data           (desc_data),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .pix_tdata           (pix_tdata),
    .pix_tvalid          (pix_tvalid),
    .pix_tready          (pix_tready),
    .window_write_valid  (window_write_valid),
    .window_write_bank   (window_write_bank),
    .window_write_row    (window_write_row),
    .window_write_data   (window_write_data),
    .block_write_request (block_write_request),
    .block_write_address (block_write_address),
    .block_write_data    (block_write_data),
    .block_write_done    (block_write_done),
    .head_present        (head_present),
    .head_valid          (head_valid),
    .head_completing     (head_completing),
    .head_x              (head_x),
    .head_y              (head_y),
    .head_frame_start    (head_frame_start),
    .head_row_start      (head_row_start),
    .head_row_end        (head_row_end),
    .head_last_row       (head_last_row),
    .head_pred_x         (head_pred_x),
    .head_pred_y         (head_pred_y),
    .head_base_bank      (head_base_bank),
    .head_base_column    (head_base_column),
    .head_slot           (head_slot),
    .head_taken          (start_grant),
    .search_active       (search_active),
    .search_ending       (search_ending),
    .search_base_column  (search_base_column),
    .search_done         (search_done),
    .search_slot         (search_slot)
  );

  // ---------------------------------------------------------------------------
  // Window and block buffers
  // ---------------------------------------------------------------------------
  window_buffer u_window_buffer (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_set       (read_set),
    .rotation_north (rotation_north),
    .rotation_east  (rotation_east),
    .write_valid    (window_write_valid),
    .write_bank     (window_write_bank),
    .write_row      (window_write_row),
    .write_data     (window_write_data),
    .window_north   (window_north),
    .window_east    (window_east)
  );

  block_buffer u_block_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          (block_read),
    .read_address  (block_read_address),
    .row_valid     (operand_valid),
    .row_upper     (operand_upper),
    .write_request (block_write_request),
    .write_address (block_write_address),
    .write_data    (block_write_data),
    .write_done    (block_write_done),
    .block_row     (block_row)
  );

  // ---------------------------------------------------------------------------
  // Search sequencer
  // ---------------------------------------------------------------------------
  search_sequencer u_search_sequencer (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .head_present       (head_present),
    .head_valid         (head_valid),
    .head_completing    (head_completing),
    .head_x             (head_x),
    .head_y             (head_y),
    .head_frame_start   (head_frame_start),
    .head_row_start     (head_row_start),
    .head_row_end       (head_row_end),
    .head_last_row      (head_last_row),
    .head_pred_x        (head_pred_x),
    .head_pred_y        (head_pred_y),
    .head_base_bank     (head_base_bank),
    .head_base_column   (head_base_column),
    .head_slot          (head_slot),
    .start_request      (start_request),
    .start_x            (start_x),
    .start_y            (start_y),
    .start_frame_start  (start_frame_start),
    .start_row_start    (start_row_start),
    .start_row_end      (start_row_end),
    .start_last_row     (start_last_row),
    .start_grant        (start_grant),
    .start_tag          (start_tag),
    .search_active      (search_active),
    .search_ending      (search_ending),
    .search_base_column (search_base_column),
    .search_done        (search_done),
    .search_slot        (search_slot),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .read_set           (read_set),
    .block_read         (block_read),
    .block_read_address (block_read_address),
    .operand_valid      (operand_valid),
    .operand_row_first  (operand_row_first),
    .operand_row_last   (operand_row_last),
    .operand_ctu_first  (operand_ctu_first),
    .operand_ctu_last   (operand_ctu_last),
    .operand_upper      (operand_upper),
    .rotation_north     (rotation_north),
    .rotation_east      (rotation_east),
    .pred_valid         (pred_valid),
    .pred_candidate     (pred_candidate),
    .pred_round         (pred_round),
    .result_x           (result_x),
    .result_y           (result_y),
    .result_tag         (result_tag),
    .result_frame_start (result_frame_start),
    .result_row_start   (result_row_start),
    .result_row_end     (result_row_end),
    .result_last_row    (result_last_row)
  );

  // ---------------------------------------------------------------------------
  // Operand broadcast
  // ---------------------------------------------------------------------------
  operand_broadcast u_operand_broadcast (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .in_valid             (operand_valid),
    .in_row_first         (operand_row_first),
    .in_row_last          (operand_row_last),
    .in_ctu_first         (operand_ctu_first),
    .in_ctu_last          (operand_ctu_last),
    .in_window_north      (window_north),
    .in_window_east       (window_east),
    .in_block             (block_row),
    .in_pred_valid        (pred_valid),
    .in_pred_candidate    (pred_candidate),
    .in_pred_round        (pred_round),
    .north_valid          (north_valid),
    .north_row_first      (north_row_first),
    .north_row_last       (north_row_last),
    .north_ctu_first      (north_ctu_first),
    .north_ctu_last       (north_ctu_last),
    .north_ref            (north_ref),
    .north_cur            (north_cur),
    .north_pred_valid     (north_pred_valid),
    .north_pred_candidate (north_pred_candidate),
    .north_pred_round     (north_pred_round),
    .east_valid           (east_valid),
    .east_row_first       (east_row_first),
    .east_row_last        (east_row_last),
    .east_ctu_first       (east_ctu_first),
    .east_ctu_last        (east_ctu_last),
    .east_ref             (east_ref),
    .east_cur             (east_cur),
    .east_pred_valid      (east_pred_valid),
    .east_pred_candidate  (east_pred_candidate),
    .east_pred_round      (east_pred_round)
  );

  // ---------------------------------------------------------------------------
  // SAD tiles, north leg 0 to 5, east leg 6 to 11
  // ---------------------------------------------------------------------------
  sad_tile u_tile_0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (north_valid),
    .op_row_first       (north_row_first),
    .op_row_last        (north_row_last),
    .op_ctu_first       (north_ctu_first),
    .op_ctu_last        (north_ctu_last),
    .op_ref             (north_ref[8*CANDIDATES*0 +: 8*SLICE_PIXELS]),
    .op_cur             (north_cur),
    .pred_valid         (north_pred_valid[0]),
    .pred_candidate     (north_pred_candidate),
    .pred_round         (north_pred_round),
    .res_valid          (res_valid[0]),
    .res_best_sad       (res_best_sad[SAD_BITS*0 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*0 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*0 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*0 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[0]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*0 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (north_valid),
    .op_row_first       (north_row_first),
    .op_row_last        (north_row_last),
    .op_ctu_first       (north_ctu_first),
    .op_ctu_last        (north_ctu_last),
    .op_ref             (north_ref[8*CANDIDATES*1 +: 8*SLICE_PIXELS]),
    .op_cur             (north_cur),
    .pred_valid         (north_pred_valid[1]),
    .pred_candidate     (north_pred_candidate),
    .pred_round         (north_pred_round),
    .res_valid          (res_valid[1]),
    .res_best_sad       (res_best_sad[SAD_BITS*1 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*1 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*1 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*1 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[1]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*1 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_2 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (north_valid),
    .op_row_first       (north_row_first),
    .op_row_last        (north_row_last),
    .op_ctu_first       (north_ctu_first),
    .op_ctu_last        (north_ctu_last),
    .op_ref             (north_ref[8*CANDIDATES*2 +: 8*SLICE_PIXELS]),
    .op_cur             (north_cur),
    .pred_valid         (north_pred_valid[2]),
    .pred_candidate     (north_pred_candidate),
    .pred_round         (north_pred_round),
    .res_valid          (res_valid[2]),
    .res_best_sad       (res_best_sad[SAD_BITS*2 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*2 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*2 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*2 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[2]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*2 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_3 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (north_valid),
    .op_row_first       (north_row_first),
    .op_row_last        (north_row_last),
    .op_ctu_first       (north_ctu_first),
    .op_ctu_last        (north_ctu_last),
    .op_ref             (north_ref[8*CANDIDATES*3 +: 8*SLICE_PIXELS]),
    .op_cur             (north_cur),
    .pred_valid         (north_pred_valid[3]),
    .pred_candidate     (north_pred_candidate),
    .pred_round         (north_pred_round),
    .res_valid          (res_valid[3]),
    .res_best_sad       (res_best_sad[SAD_BITS*3 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*3 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*3 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*3 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[3]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*3 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_4 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (north_valid),
    .op_row_first       (north_row_first),
    .op_row_last        (north_row_last),
    .op_ctu_first       (north_ctu_first),
    .op_ctu_last        (north_ctu_last),
    .op_ref             (north_ref[8*CANDIDATES*4 +: 8*SLICE_PIXELS]),
    .op_cur             (north_cur),
    .pred_valid         (north_pred_valid[4]),
    .pred_candidate     (north_pred_candidate),
    .pred_round         (north_pred_round),
    .res_valid          (res_valid[4]),
    .res_best_sad       (res_best_sad[SAD_BITS*4 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*4 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*4 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*4 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[4]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*4 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_5 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (north_valid),
    .op_row_first       (north_row_first),
    .op_row_last        (north_row_last),
    .op_ctu_first       (north_ctu_first),
    .op_ctu_last        (north_ctu_last),
    .op_ref             (north_ref[8*CANDIDATES*5 +: 8*SLICE_PIXELS]),
    .op_cur             (north_cur),
    .pred_valid         (north_pred_valid[5]),
    .pred_candidate     (north_pred_candidate),
    .pred_round         (north_pred_round),
    .res_valid          (res_valid[5]),
    .res_best_sad       (res_best_sad[SAD_BITS*5 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*5 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*5 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*5 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[5]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*5 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_6 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (east_valid),
    .op_row_first       (east_row_first),
    .op_row_last        (east_row_last),
    .op_ctu_first       (east_ctu_first),
    .op_ctu_last        (east_ctu_last),
    .op_ref             (east_ref[8*CANDIDATES*0 +: 8*SLICE_PIXELS]),
    .op_cur             (east_cur),
    .pred_valid         (east_pred_valid[0]),
    .pred_candidate     (east_pred_candidate),
    .pred_round         (east_pred_round),
    .res_valid          (res_valid[6]),
    .res_best_sad       (res_best_sad[SAD_BITS*6 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*6 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*6 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*6 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[6]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*6 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_7 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (east_valid),
    .op_row_first       (east_row_first),
    .op_row_last        (east_row_last),
    .op_ctu_first       (east_ctu_first),
    .op_ctu_last        (east_ctu_last),
    .op_ref             (east_ref[8*CANDIDATES*1 +: 8*SLICE_PIXELS]),
    .op_cur             (east_cur),
    .pred_valid         (east_pred_valid[1]),
    .pred_candidate     (east_pred_candidate),
    .pred_round         (east_pred_round),
    .res_valid          (res_valid[7]),
    .res_best_sad       (res_best_sad[SAD_BITS*7 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*7 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*7 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*7 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[7]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*7 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_8 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (east_valid),
    .op_row_first       (east_row_first),
    .op_row_last        (east_row_last),
    .op_ctu_first       (east_ctu_first),
    .op_ctu_last        (east_ctu_last),
    .op_ref             (east_ref[8*CANDIDATES*2 +: 8*SLICE_PIXELS]),
    .op_cur             (east_cur),
    .pred_valid         (east_pred_valid[2]),
    .pred_candidate     (east_pred_candidate),
    .pred_round         (east_pred_round),
    .res_valid          (res_valid[8]),
    .res_best_sad       (res_best_sad[SAD_BITS*8 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*8 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*8 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*8 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[8]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*8 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_9 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (east_valid),
    .op_row_first       (east_row_first),
    .op_row_last        (east_row_last),
    .op_ctu_first       (east_ctu_first),
    .op_ctu_last        (east_ctu_last),
    .op_ref             (east_ref[8*CANDIDATES*3 +: 8*SLICE_PIXELS]),
    .op_cur             (east_cur),
    .pred_valid         (east_pred_valid[3]),
    .pred_candidate     (east_pred_candidate),
    .pred_round         (east_pred_round),
    .res_valid          (res_valid[9]),
    .res_best_sad       (res_best_sad[SAD_BITS*9 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*9 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*9 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*9 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[9]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*9 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_10 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (east_valid),
    .op_row_first       (east_row_first),
    .op_row_last        (east_row_last),
    .op_ctu_first       (east_ctu_first),
    .op_ctu_last        (east_ctu_last),
    .op_ref             (east_ref[8*CANDIDATES*4 +: 8*SLICE_PIXELS]),
    .op_cur             (east_cur),
    .pred_valid         (east_pred_valid[4]),
    .pred_candidate     (east_pred_candidate),
    .pred_round         (east_pred_round),
    .res_valid          (res_valid[10]),
    .res_best_sad       (res_best_sad[SAD_BITS*10 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*10 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*10 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*10 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[10]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*10 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  sad_tile u_tile_11 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .op_valid           (east_valid),
    .op_row_first       (east_row_first),
    .op_row_last        (east_row_last),
    .op_ctu_first       (east_ctu_first),
    .op_ctu_last        (east_ctu_last),
    .op_ref             (east_ref[8*CANDIDATES*5 +: 8*SLICE_PIXELS]),
    .op_cur             (east_cur),
    .pred_valid         (east_pred_valid[5]),
    .pred_candidate     (east_pred_candidate),
    .pred_round         (east_pred_round),
    .res_valid          (res_valid[11]),
    .res_best_sad       (res_best_sad[SAD_BITS*11 +: SAD_BITS]),
    .res_best_candidate (res_best_candidate[CANDIDATE_BITS*11 +: CANDIDATE_BITS]),
    .res_best_round     (res_best_round[ROUND_BITS*11 +: ROUND_BITS]),
    .res_quad_sad       (res_quad_sad[4*QUAD_SAD_BITS*11 +: 4*QUAD_SAD_BITS]),
    .res_quad_candidate (),
    .res_quad_round     (),
    .res_pred_valid     (res_pred_valid[11]),
    .res_pred_sad       (res_pred_sad[4*QUAD_SAD_BITS*11 +: 4*QUAD_SAD_BITS]),
    .scan_en            (scan_en),
    .scan_in            (4'b0000),
    .scan_out           ()
  );

  // ---------------------------------------------------------------------------
  // Result reduction
  // ---------------------------------------------------------------------------
  result_reduction u_result_reduction (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .res_valid          (res_valid),
    .res_best_sad       (res_best_sad),
    .res_best_candidate (res_best_candidate),
    .res_best_round     (res_best_round),
    .res_quad_sad       (res_quad_sad),
    .res_pred_valid     (res_pred_valid),
    .res_pred_sad       (res_pred_sad),
    .result_valid       (result_valid),
    .result_best_sad    (result_best_sad),
    .result_best_dx     (result_best_dx),
    .result_best_dy     (result_best_dy),
    .result_quad_sad    (result_quad_sad),
    .result_pred_valid  (result_pred_valid),
    .result_pred_sad    (result_pred_sad)
  );

  // ---------------------------------------------------------------------------
  // Classification, decisions and registers
  // ---------------------------------------------------------------------------
  skip_control u_skip_control (
    .clk                (clk),
    .pclk               (pclk),
    .scan_en            (scan_en),
    .core_reset_n       (core_reset_n),
    .apb_reset_n        (apb_reset_n),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .chk_data           (chk_data),
    .chk_valid          (chk_valid),
    .chk_ready          (chk_ready),
    .rc_scale           (rc_scale),
    .rc_frame_start     (rc_frame_start),
    .rc_stat_valid      (rc_stat_valid),
    .rc_stat_tag        (rc_stat_tag),
    .rc_stat_skips      (rc_stat_skips),
    .rc_stat_checks     (rc_stat_checks),
    .rc_stat_misses     (rc_stat_misses),
    .rc_stat_threshold  (rc_stat_threshold),
    .core_ready         (core_ready),
    .start_request      (start_request),
    .start_x            (start_x),
    .start_y            (start_y),
    .start_frame_start  (start_frame_start),
    .start_row_start    (start_row_start),
    .start_row_end      (start_row_end),
    .start_last_row     (start_last_row),
    .start_grant        (start_grant),
    .start_tag          (start_tag),
    .result_valid       (result_valid),
    .result_x           (result_x),
    .result_y           (result_y),
    .result_tag         (result_tag),
    .result_frame_start (result_frame_start),
    .result_row_start   (result_row_start),
    .result_row_end     (result_row_end),
    .result_last_row    (result_last_row),
    .result_best_sad    (result_best_sad),
    .result_best_dx     (result_best_dx),
    .result_best_dy     (result_best_dy),
    .result_quad_sad    (result_quad_sad),
    .result_pred_valid  (result_pred_valid),
    .result_pred_sad    (result_pred_sad)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
