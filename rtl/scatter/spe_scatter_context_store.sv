module spe_scatter_context_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   lookup_index,
  output logic         lookup_active,

  input  logic         active_set,
  input  logic         active_clear,
  input  logic [7:0]   active_index,

  input  logic         read_slot,
  input  logic         read,
  output logic [255:0] read_data,

  input  logic         write,
  input  logic [7:0]   write_index,
  input  logic [255:0] write_data
);

  // put state, reset to free, since the banks hold no reset value
  logic [255:0] context_active;

  assign lookup_active = context_active[lookup_index];

  // the update lands one cycle late, which is safe because a packet has at least one
  // payload beat between two descriptors
  logic       update_set;
  logic       update_clear;
  logic [7:0] update_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_set <= 1'b0;
      update_clear <= 1'b0;
    end else begin
      update_set <= active_set;
      update_clear <= active_clear;
    end
  end

  always_ff @(posedge clk) begin
    update_index <= active_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_active <= '0;
    end else if (update_set) begin
      context_active[update_index] <= 1'b1;
    end else if (update_clear) begin
      context_active[update_index] <= 1'b0;
    end
  end

  // write-back buffer
  logic         writeback_valid;
  logic [7:0]   writeback_index;
  logic [255:0] writeback_data;
  logic         writeback_hit;
  logic         retire;

  assign writeback_hit = writeback_valid && (writeback_index == lookup_index);
  assign retire = writeback_valid && !read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else if (write) begin
      writeback_valid <= 1'b1;
    end else if (retire) begin
      writeback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      writeback_index <= write_index;
      writeback_data <= write_data;
    end
  end

  // banks
  logic         bank_enable;
  logic [7:0]   bank_address;
  logic [255:0] bank_read_data;

  // every descriptor cycle enables the banks, read needed or not, to keep the late read
  // decision off the macro pins
  assign bank_enable = read_slot || retire;
  assign bank_address = read_slot ? lookup_index : writeback_index;

  for (genvar c = 0; c < 4; c++) begin : g_bank
    spe_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (!read_slot),
      .address    (bank_address),
      .write_data (writeback_data[64*c +: 64]),
      .read_data  (bank_read_data[64*c +: 64])
    );
  end

  // read request and data registers
  logic         read_request_q;
  logic         read_buffered_q;
  logic [255:0] ctx_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request_q <= 1'b0;
    end else begin
      read_request_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_buffered_q <= writeback_hit;
    end
    if (read_request_q) begin
      ctx_data_q <= read_buffered_q ? writeback_data : bank_read_data;
    end
  end

  assign read_data = ctx_data_q;

  // a second write-back never arrives before the first has retired
`ifndef SYNTHESIS
  // checks start once rst_n has been low for 8 edges, by which the logic behind it is reset too: a random
  // start state can hold rst_n high, or low for a few edges, before the first reset
  logic reset_seen = 1'b0;
  logic [3:0] reset_low_q = '0;
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_low_q <= '0;
    end else if (reset_low_q != 4'd8) begin
      reset_low_q <= reset_low_q + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  property p_writeback_retired;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      write |-> !writeback_valid || retire || (writeback_index == write_index);
  endproperty
  assert property (p_writeback_retired);

`endif

endmodule
