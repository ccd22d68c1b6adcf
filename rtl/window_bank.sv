// ----------------------------------------------------------------------------
// window_bank.sv
// One window column bank, a 256x128 SRAM
// ----------------------------------------------------------------------------

module window_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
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

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
