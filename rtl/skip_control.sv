// ----------------------------------------------------------------------------
// skip_control.sv
// Classification, decision issue, threshold control and registers
// ----------------------------------------------------------------------------

module skip_control (
  input  logic        clk,
  input  logic        pclk,
  input  logic        scan_en,
  input  logic        core_reset_n,
  input  logic        apb_reset_n,

  // APB3
  input  logic [7:0]  paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Decision and check ports
  output logic [63:0] dec_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  input  logic [15:0] chk_data,
  input  logic        chk_valid,
  output logic        chk_ready,

  // Rate control
  input  logic [11:0] rc_scale,
  output logic        rc_frame_start,
  output logic        rc_stat_valid,
  output logic [1:0]  rc_stat_tag,
  output logic [15:0] rc_stat_skips,
  output logic [15:0] rc_stat_checks,
  output logic [15:0] rc_stat_misses,
  output logic [15:0] rc_stat_threshold,

  // Search start
  output logic        core_ready,
  input  logic        start_request,
  input  logic [6:0]  start_x,
  input  logic [6:0]  start_y,
  input  logic        start_frame_start,
  input  logic        start_row_start,
  input  logic        start_row_end,
  input  logic        start_last_row,
  output logic        start_grant,
  output logic [1:0]  start_tag,

  // Reduced result
  input  logic        result_valid,
  input  logic [6:0]  result_x,
  input  logic [6:0]  result_y,
  input  logic [1:0]  result_tag,
  input  logic        result_frame_start,
  input  logic        result_row_start,
  input  logic        result_row_end,
  input  logic        result_last_row,
  input  logic [15:0] result_best_sad,
  input  logic [6:0]  result_best_dx,
  input  logic [5:0]  result_best_dy,
  input  logic [55:0] result_quad_sad,
  input  logic        result_pred_valid,
  input  logic [55:0] result_pred_sad
);

  localparam int CONFIG_WIDTH = 72;
  localparam int STATUS_WIDTH = 51;

  // Register file outputs
  logic [15:0] register_skip;
  logic [15:0] register_split;
  logic [15:0] register_ceiling;
  logic [15:0] register_miss_limit;
  logic [6:0]  register_interval;
  logic        register_skip_written;
  logic        config_launch;

  // Configuration in the core
  logic [CONFIG_WIDTH-1:0] config_bundle;
  logic                    config_update;
  logic                    config_settled;
  logic [15:0]             config_skip;
  logic [15:0]             config_split;
  logic [15:0]             config_ceiling;
  logic [15:0]             config_miss_limit;
  logic [6:0]              config_interval;
  logic                    config_skip_written;

  // Status
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic [STATUS_WIDTH-1:0] status_received;
  logic [15:0]             active_threshold;
  logic [15:0]             pending_threshold;
  logic [15:0]             frames_evaluated;

  // Core control
  logic        frame_begin;
  logic        frame_gate;
  logic        frame_slot;
  logic [15:0] split_threshold;
  logic        record_valid;
  logic [7:0]  record_address;
  logic [63:0] record_data;
  logic        issue_valid;
  logic        issue_slot;
  logic        issue_skip;
  logic        issue_check;
  logic        issue_frame_end;

  // ---------------------------------------------------------------------------
  // Register file and crossings
  // ---------------------------------------------------------------------------
  register_file u_register_file (
    .pclk              (pclk),
    .apb_reset_n       (apb_reset_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .skip_threshold    (register_skip),
    .split_threshold   (register_split),
    .threshold_ceiling (register_ceiling),
    .miss_limit        (register_miss_limit),
    .check_interval    (register_interval),
    .skip_written      (register_skip_written),
    .config_launch     (config_launch),
    .status_active     (status_received[15:0]),
    .status_pending    (status_received[31:16]),
    .status_frames     (status_received[47:32]),
    .status_tag        (status_received[49:48]),
    .status_configured (status_received[50])
  );

  config_crossing #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_crossing (
    .pclk            (pclk),
    .apb_reset_n     (apb_reset_n),
    .register_values ({register_skip_written, register_interval, register_miss_limit,
                       register_ceiling, register_split, register_skip}),
    .launch          (config_launch),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .bundle          (config_bundle),
    .update          (config_update),
    .settled         (config_settled)
  );

  assign config_skip         = config_bundle[15:0];
  assign config_split        = config_bundle[31:16];
  assign config_ceiling      = config_bundle[47:32];
  assign config_miss_limit   = config_bundle[63:48];
  assign config_interval     = config_bundle[70:64];
  assign config_skip_written = config_bundle[71];

  assign status_snapshot = {core_ready, rc_stat_tag, frames_evaluated, pending_threshold, active_threshold};

  status_crossing #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_crossing (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .enable       (config_settled),
    .snapshot     (status_snapshot),
    .pclk         (pclk),
    .apb_reset_n  (apb_reset_n),
    .status       (status_received)
  );

  // ---------------------------------------------------------------------------
  // Threshold control
  // ---------------------------------------------------------------------------
  threshold_controller u_threshold_controller (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .config_update          (config_update),
    .config_skip_threshold  (config_skip),
    .config_split_threshold (config_split),
    .config_ceiling         (config_ceiling),
    .config_miss_limit      (config_miss_limit),
    .config_skip_written    (config_skip_written),
    .core_ready             (core_ready),
    .start_frame_start      (start_frame_start),
    .frame_begin            (frame_begin),
    .start_tag              (start_tag),
    .frame_gate             (frame_gate),
    .frame_slot             (frame_slot),
    .active_threshold       (active_threshold),
    .split_threshold        (split_threshold),
    .issue_valid            (issue_valid),
    .issue_slot             (issue_slot),
    .issue_skip             (issue_skip),
    .issue_check            (issue_check),
    .issue_frame_end        (issue_frame_end),
    .chk_data               (chk_data),
    .chk_valid              (chk_valid),
    .chk_ready              (chk_ready),
    .rc_frame_start         (rc_frame_start),
    .rc_stat_valid          (rc_stat_valid),
    .rc_stat_tag            (rc_stat_tag),
    .rc_stat_skips          (rc_stat_skips),
    .rc_stat_checks         (rc_stat_checks),
    .rc_stat_misses         (rc_stat_misses),
    .rc_stat_threshold      (rc_stat_threshold),
    .pending_threshold      (pending_threshold),
    .frames_evaluated       (frames_evaluated)
  );

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------
  skip_classifier u_skip_classifier (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scale_sample       (rc_frame_start),
    .rc_scale           (rc_scale),
    .frame_slot         (frame_slot),
    .skip_threshold     (active_threshold),
    .split_threshold    (split_threshold),
    .result_valid       (result_valid),
    .result_x           (result_x),
    .result_y           (result_y),
    .result_tag         (result_tag),
    .result_frame_start (result_frame_start),
    .result_row_end     (result_row_end),
    .result_last_row    (result_last_row),
    .result_best_sad    (result_best_sad),
    .result_best_dx     (result_best_dx),
    .result_best_dy     (result_best_dy),
    .result_quad_sad    (result_quad_sad),
    .result_pred_valid  (result_pred_valid),
    .result_pred_sad    (result_pred_sad),
    .record_valid       (record_valid),
    .record_address     (record_address),
    .record_data        (record_data)
  );

  // ---------------------------------------------------------------------------
  // Decision issue
  // ---------------------------------------------------------------------------
  wavefront_scheduler u_wavefront_scheduler (
    .clk               (clk),
    .scan_en           (scan_en),
    .core_reset_n      (core_reset_n),
    .start_request     (start_request),
    .start_x           (start_x),
    .start_y           (start_y),
    .start_frame_start (start_frame_start),
    .frame_gate        (frame_gate),
    .core_ready        (core_ready),
    .start_grant       (start_grant),
    .frame_begin       (frame_begin),
    .frame_starting    (rc_frame_start),
    .frame_slot        (frame_slot),
    .check_interval    (config_interval),
    .record_valid      (record_valid),
    .record_address    (record_address),
    .record_data       (record_data),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_skip        (issue_skip),
    .issue_check       (issue_check),
    .issue_frame_end   (issue_frame_end)
  );

endmodule
