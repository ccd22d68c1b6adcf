// ----------------------------------------------------------------------------
// config_crossing.sv
// Configuration bundle handshake from pclk to clk
// ----------------------------------------------------------------------------

module config_crossing #(
  parameter int WIDTH = 72
) (
  // Configuration clock side
  input  logic             pclk,
  input  logic             apb_reset_n,
  input  logic [WIDTH-1:0] register_values,
  output logic             launch,

  // Core clock side
  input  logic             clk,
  input  logic             core_reset_n,
  output logic [WIDTH-1:0] bundle,
  output logic             update,
  output logic             settled
);

  logic             request;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held;
  logic             request_synced;
  logic             acknowledge;
  logic             capture;
  logic             taken;

  // ---------------------------------------------------------------------------
  // Source, configuration clock
  // ---------------------------------------------------------------------------
  // A new bundle is launched as soon as the previous handshake has closed, so
  // the registers are re-sent continuously. The held bundle has no reset and
  // changes only at a launch. A register file reset drops the request but
  // lasts at least four pclk cycles, longer than the three core cycles in
  // which the core may still take the held bundle.
  assign launch = apb_reset_n & !request & !acknowledge_synced;

  always_ff @(posedge pclk) begin
    request <= apb_reset_n & (launch | (request & !acknowledge_synced));
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      held <= register_values;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_synced)
  );

  // ---------------------------------------------------------------------------
  // Destination, core clock
  // ---------------------------------------------------------------------------
  sync_cell u_request_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (request),
    .q       (request_synced)
  );

  // A core reset clears the acknowledge, so a request still high afterwards
  // delivers its bundle again. That bundle may have been launched before or
  // during the reset, so it is taken but not announced: only bundles from the
  // second capture on are launched after the reset ended and count as updates.
  assign capture = request_synced & !acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= core_reset_n & request_synced;
    taken       <= core_reset_n & (taken | capture);
    update      <= core_reset_n & capture & taken;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      bundle <= held;
    end
  end

  // First update since the core reset
  // It arrives at least five pclk cycles after the reset ended, later than the
  // status crossing's destination may still take a request that the reset
  // dropped, so the status source waits for it before its first launch.
  always_ff @(posedge clk) begin
    settled <= core_reset_n & (settled | update);
  end

endmodule
