// ----------------------------------------------------------------------------
// decision_ram.sv
// Two CTU rows of decision records
// ----------------------------------------------------------------------------

module decision_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic       chip_enable;
  logic [7:0] address;

  // A write takes the port over a read in the same cycle
  assign chip_enable = write_enable | read_enable;
  assign address     = write_enable ? write_address : read_address;

  // The SRAM's clock runs only in the cycles that it is enabled, and in the
  // shift mode: its clock pin draws energy at every edge, enabled or not.
  logic ram_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
