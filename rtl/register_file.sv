// ----------------------------------------------------------------------------
// register_file.sv
// APB3 configuration and status registers
// ----------------------------------------------------------------------------

module register_file
  import skip_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_reset_n,

  // APB3 slave
  input  logic [7:0]  paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Configuration towards the core
  output logic [15:0] skip_threshold,
  output logic [15:0] split_threshold,
  output logic [15:0] threshold_ceiling,
  output logic [15:0] miss_limit,
  output logic [6:0]  check_interval,
  output logic        skip_written,
  input  logic        config_launch,

  // Status from the core
  input  logic [15:0] status_active,
  input  logic [15:0] status_pending,
  input  logic [15:0] status_frames,
  input  logic [1:0]  status_tag,
  input  logic        status_configured
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [2:0]  INDEX_ID               = 3'd0;
  localparam logic [2:0]  INDEX_SKIP_THRESHOLD   = 3'd1;
  localparam logic [2:0]  INDEX_SPLIT_THRESHOLD  = 3'd2;
  localparam logic [2:0]  INDEX_CEILING          = 3'd3;
  localparam logic [2:0]  INDEX_MISS_LIMIT       = 3'd4;
  localparam logic [2:0]  INDEX_CHECK_INTERVAL   = 3'd5;
  localparam logic [2:0]  INDEX_THRESHOLD_STATUS = 3'd6;
  localparam logic [2:0]  INDEX_FRAME_STATUS     = 3'd7;

  localparam logic [31:0] ID_VALUE               = {16'd1, 8'(WINDOW_BANKS), 8'(CANDIDATES)};
  localparam logic [15:0] SKIP_RESET             = 16'h0400;
  localparam logic [15:0] SPLIT_RESET            = 16'h1000;
  localparam logic [15:0] CEILING_RESET          = 16'h2000;
  localparam logic [15:0] MISS_LIMIT_RESET       = 16'h0002;
  localparam logic [6:0]  INTERVAL_RESET         = 7'd16;
  localparam logic [6:0]  INTERVAL_MIN           = 7'd8;
  localparam logic [6:0]  INTERVAL_MAX           = 7'd64;

  logic        ready;
  logic        access;
  logic [31:0] read_value;
  logic [2:0]  index;
  logic        mapped;
  logic        read_only;
  logic        interval_valid;
  logic        error;
  logic        write;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  assign access         = psel & penable & ready;
  assign index          = paddr[4:2];
  assign mapped         = (paddr[7:5] == 3'b000);
  assign read_only      = (index == INDEX_ID) | (index == INDEX_THRESHOLD_STATUS) | (index == INDEX_FRAME_STATUS);
  assign interval_valid = (pwdata[31:7] == 25'd0) & (pwdata[6:0] >= INTERVAL_MIN) & (pwdata[6:0] <= INTERVAL_MAX);
  assign error          = !mapped | (pwrite & read_only) | (pwrite & (index == INDEX_CHECK_INTERVAL) & !interval_valid);
  assign write          = access & pwrite & !error;

  assign pready = ready;

  // ---------------------------------------------------------------------------
  // Read-write registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      ready             <= 1'b0;
      skip_threshold    <= SKIP_RESET;
      split_threshold   <= SPLIT_RESET;
      threshold_ceiling <= CEILING_RESET;
      miss_limit        <= MISS_LIMIT_RESET;
      check_interval    <= INTERVAL_RESET;
    end else begin
      ready <= 1'b1;
      if (write && index == INDEX_SKIP_THRESHOLD) begin
        skip_threshold <= pwdata[15:0];
      end
      if (write && index == INDEX_SPLIT_THRESHOLD) begin
        split_threshold <= pwdata[15:0];
      end
      if (write && index == INDEX_CEILING) begin
        threshold_ceiling <= pwdata[15:0];
      end
      if (write && index == INDEX_MISS_LIMIT) begin
        miss_limit <= pwdata[15:0];
      end
      if (write && index == INDEX_CHECK_INTERVAL) begin
        check_interval <= pwdata[6:0];
      end
    end
  end

  // Written skip threshold
  // The flag stays set until a bundle has been launched with it, and a reset
  // sets it, so that the core replaces its pending threshold at the next frame start.
  always_ff @(posedge pclk) begin
    skip_written <= !apb_reset_n | (write & (index == INDEX_SKIP_THRESHOLD)) | (skip_written & !config_launch);
  end

  // ---------------------------------------------------------------------------
  // Read data and error
  // ---------------------------------------------------------------------------
  // Both are registered in every cycle with psel high, so they are ready in the
  // access phase and leave the port budgets to the wires. The address and
  // direction hold still from the setup phase on.
  always_comb begin
    case (index)
      INDEX_ID:               read_value = ID_VALUE;
      INDEX_SKIP_THRESHOLD:   read_value = {16'd0, skip_threshold};
      INDEX_SPLIT_THRESHOLD:  read_value = {16'd0, split_threshold};
      INDEX_CEILING:          read_value = {16'd0, threshold_ceiling};
      INDEX_MISS_LIMIT:       read_value = {16'd0, miss_limit};
      INDEX_CHECK_INTERVAL:   read_value = {25'd0, check_interval};
      INDEX_THRESHOLD_STATUS: read_value = {status_pending, status_active};
      default:                read_value = {status_configured, 13'd0, status_tag, status_frames};
    endcase
  end

  always_ff @(posedge pclk) begin
    prdata  <= (psel & mapped & !pwrite) ? read_value : 32'd0;
    pslverr <= psel & error;
  end

endmodule
