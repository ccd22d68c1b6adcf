// ----------------------------------------------------------------------------
// block_buffer.sv
// Two current blocks, two rows to a word
// ----------------------------------------------------------------------------

module block_buffer (
  input  logic         clk,
  input  logic         scan_en,

  // Search reads, first row of each pair
  input  logic         read,
  input  logic [3:0]   read_address,
  input  logic         row_valid,
  input  logic         row_upper,

  // Intake writes, in the cycles without a read
  input  logic         write_request,
  input  logic [3:0]   write_address,
  input  logic [255:0] write_data,
  output logic         write_done,

  // Block row in step with the window row
  output logic [127:0] block_row
);

  logic [255:0] ram_data;
  logic [127:0] upper_row;
  logic         upper_clk;

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------
  assign write_done = write_request & ~read;

  block_ram u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read | write_request),
    .write      (write_done),
    .address    ({2'b00, read ? read_address : write_address}),
    .write_data (write_data),
    .read_data  (ram_data)
  );

  // ---------------------------------------------------------------------------
  // Second row of the pair
  // ---------------------------------------------------------------------------
  // The SRAM output is valid only in the cycle after the read, so the odd
  // row is held here for the next cycle.
  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (row_valid & ~row_upper),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_row <= ram_data[255:128];
  end

  assign block_row = row_upper ? upper_row : ram_data[127:0];

endmodule
