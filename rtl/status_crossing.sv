// ----------------------------------------------------------------------------
// status_crossing.sv
// Core status snapshot handshake from clk to pclk
// ----------------------------------------------------------------------------

module status_crossing #(
  parameter int WIDTH = 51
) (
  // Core clock side
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] snapshot,

  // Configuration clock side
  input  logic             pclk,
  input  logic             apb_reset_n,
  output logic [WIDTH-1:0] status
);

  logic             launch;
  logic             request;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held;
  logic             request_synced;
  logic             acknowledge;
  logic             capture;
  logic             taken;

  // ---------------------------------------------------------------------------
  // Source, core clock
  // ---------------------------------------------------------------------------
  // After a core reset the first launch waits for enable. A request dropped by
  // the reset can still be taken in pclk for up to three of its cycles, and
  // the held snapshot, which has no reset, must not change before then.
  assign launch = core_reset_n & enable & !request & !acknowledge_synced;

  always_ff @(posedge clk) begin
    request <= core_reset_n & (launch | (request & !acknowledge_synced));
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      held <= snapshot;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_synced)
  );

  // ---------------------------------------------------------------------------
  // Destination, configuration clock
  // ---------------------------------------------------------------------------
  sync_cell u_request_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (request),
    .q       (request_synced)
  );

  // A register file reset clears the acknowledge while the core runs on, so a
  // request still high afterwards delivers a snapshot launched before or
  // during the reset. That first capture is taken but not shown: the status
  // registers load from the second capture on, whose snapshot was launched
  // after the reset ended, and read 0 until then.
  assign capture = request_synced & !acknowledge;

  always_ff @(posedge pclk) begin
    acknowledge <= apb_reset_n & request_synced;
    taken       <= apb_reset_n & (taken | capture);
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      status <= '0;
    end else if (capture && taken) begin
      status <= held;
    end
  end

endmodule
