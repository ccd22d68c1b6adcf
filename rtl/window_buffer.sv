// ----------------------------------------------------------------------------
// window_buffer.sv
// Window column banks and the rotation to window order
// ----------------------------------------------------------------------------

module window_buffer
  import skip_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,

  // Search reads
  input  logic                                     read_valid,
  input  logic [6:0]                               read_row,
  input  logic [WINDOW_BANKS-1:0]                  read_set,
  input  logic [WINDOW_COLUMNS*WINDOW_BANKS-1:0]   rotation_north,
  input  logic [WINDOW_COLUMNS*WINDOW_BANKS-1:0]   rotation_east,

  // Column refill
  input  logic                                     write_valid,
  input  logic [WINDOW_BANKS-1:0]                  write_bank,
  input  logic [6:0]                               write_row,
  input  logic [127:0]                             write_data,

  // Window row in pixel order, once for each leg
  output logic [8*WINDOW_PIXELS-1:0]               window_north,
  output logic [8*WINDOW_PIXELS-1:0]               window_east
);

  logic [WINDOW_BANKS-1:0]                 bank_write;
  logic [WINDOW_BANKS-1:0]                 bank_enable;
  logic [127:0]                            bank_data [WINDOW_BANKS];
  logic [WINDOW_COLUMNS*128-1:0]           columns_north;
  logic [WINDOW_COLUMNS*128-1:0]           columns_east;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < WINDOW_BANKS; b++) begin : gen_bank
    logic [7:0] address;

    assign bank_write[b]  = write_valid & write_bank[b];
    assign bank_enable[b] = bank_write[b] | (read_valid & read_set[b]);
    assign address        = {1'b0, bank_write[b] ? write_row : read_row};

    window_bank u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------
  // One-hot select per window column, so that the bank outputs see one
  // AND-OR level and nothing else before the leg registers. Each leg selects
  // with its own copy of the rotation; the columns that a leg does not take
  // have no load.
  always_comb begin
    columns_north = '0;
    columns_east  = '0;
    for (int k = 0; k < WINDOW_COLUMNS; k++) begin
      for (int b = 0; b < WINDOW_BANKS; b++) begin
        columns_north[128*k +: 128] = columns_north[128*k +: 128] |
                                      ({128{rotation_north[WINDOW_BANKS*k + b]}} & bank_data[b]);
        columns_east[128*k +: 128]  = columns_east[128*k +: 128] |
                                      ({128{rotation_east[WINDOW_BANKS*k + b]}} & bank_data[b]);
      end
    end
  end

  assign window_north = columns_north[8*WINDOW_PIXELS-1:0];
  assign window_east  = columns_east[8*WINDOW_PIXELS-1:0];

endmodule
