module spe_template_table (
  input  logic            clk,
  input  logic [3:0][3:0] bank_enable,
  input  logic [3:0]      row_write,
  input  logic [7:0]      address,
  input  logic [255:0]    write_data,
  input  logic [1:0]      read_row,
  output logic [255:0]    read_data,
  input  logic [1:0]      host_row,
  input  logic [2:0]      host_word,
  output logic [31:0]     host_word_data
);

  logic [3:0][255:0] row_data;

  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar col = 0; col < 4; col++) begin : g_col
      spe_sram_256x64 u_bank (
        .clk        (clk),
        .enable     (bank_enable[row][col]),
        .write      (row_write[row]),
        .address    (address),
        .write_data (write_data[64*col +: 64]),
        .read_data  (row_data[row][64*col +: 64])
      );
    end
  end

  // row select, the only logic between the banks and the template register
  assign read_data = row_data[read_row];

  // host reads select their word with registers of their own, away from the template register's row select
  // Each pair of bank columns faces its own pin channel, so each pair selects its word there and only the
  // last choice between the two pairs crosses the banks.
  logic [31:0] host_low_word;
  logic [31:0] host_high_word;

  assign host_low_word = row_data[host_row][32*host_word[1:0] +: 32];
  assign host_high_word = row_data[host_row][128 + 32*host_word[1:0] +: 32];
  assign host_word_data = host_word[2] ? host_high_word : host_low_word;

endmodule
