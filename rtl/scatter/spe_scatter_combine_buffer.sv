module spe_scatter_combine_buffer (
  input  logic            clk,

  input  logic [7:0]      write,
  input  logic [7:0][6:0] write_slot,
  input  logic [7:0][7:0] write_strobe,
  input  logic [7:0][63:0] write_data,

  input  logic            read,
  input  logic [6:0]      read_slot,
  output logic [511:0]    read_data
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [63:0] bit_mask;

    for (genvar i = 0; i < 8; i++) begin : g_byte
      assign bit_mask[8*i +: 8] = {8{write_strobe[b][i]}};
    end

    spe_rf_128x64 u_bank (
      .clk           (clk),
      .write         (write[b]),
      .write_address (write_slot[b]),
      .write_data    (write_data[b]),
      .write_mask    (bit_mask),
      .read          (read),
      .read_address  (read_slot),
      .read_data     (read_data[64*b +: 64])
    );
  end

endmodule
