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
  logic stage_second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= d;
      stage_second <= stage_first;
    end
  end

  assign q = stage_second;

endmodule
