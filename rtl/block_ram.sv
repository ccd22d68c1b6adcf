// ----------------------------------------------------------------------------
// block_ram.sv
// Current block store, a 64x256 SRAM
// ----------------------------------------------------------------------------

module block_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic ram_clk;

  // The SRAM's clock runs only in the cycles that it is enabled, and in the
  // shift mode: its clock pin draws energy at every edge, enabled or not.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
