// ----------------------------------------------------------------------------
// reset_synchronizer.sv
// Reset pin brought into one clock domain
// ----------------------------------------------------------------------------

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // Both edges of the pin pass the two stages, so the logic behind is reset
  // synchronously and leaves reset on the third rising edge after the pin rises.
  sync_cell u_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (reset_n_in),
    .q       (reset_n_out)
  );

endmodule
