// ----------------------------------------------------------------------------
// sync_cell.sv
// Two-stage synchronizer for one asynchronous bit
// ----------------------------------------------------------------------------

module sync_cell (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_second_n;

  // The second stage holds the complement, because the kit's flip-flops have
  // an inverted output only. The first stage then drives the second with no
  // cell between them, and the second stage drives q directly.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_first    <= 1'b0;
      stage_second_n <= 1'b1;
    end else begin
      stage_first    <= d;
      stage_second_n <= !stage_first;
    end
  end

  assign q = !stage_second_n;

endmodule
