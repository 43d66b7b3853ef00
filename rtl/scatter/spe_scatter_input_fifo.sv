module spe_scatter_input_fifo #(
  parameter int WIDTH = 514
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  output logic             credit_return
);

  // the head register is one of the entries, so the store holds one fewer
  localparam int STORE = spe_pkg::FIFO_DEPTH - 1;
  localparam int PTR_BITS = $clog2(STORE);

  logic [PTR_BITS-1:0]           write_ptr;
  logic [PTR_BITS-1:0]           read_ptr;
  logic [PTR_BITS:0]             count;
  logic [STORE-1:0][WIDTH-1:0]   entry;
  logic [STORE-1:0]              entry_clk;
  logic                          head_free;
  logic                          store_push;
  logic                          store_pop;

  assign head_free = pop || !head_valid;
  assign store_pop = head_free && (count != '0);
  assign store_push = push && !(head_free && count == '0);

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    spe_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (store_push && write_ptr == PTR_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= (count != '0) ? entry[read_ptr] : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (store_push) begin
        write_ptr <= (write_ptr == PTR_BITS'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (store_pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(store_push) - (PTR_BITS + 1)'(store_pop);
      if (head_free) begin
        head_valid <= (count != '0) || push;
      end
      credit_return <= pop;
    end
  end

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

  property p_no_overflow;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      store_push |-> (count != (PTR_BITS + 1)'(STORE)) || store_pop;
  endproperty
  assert property (p_no_overflow);

  property p_no_underflow;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      pop |-> head_valid;
  endproperty
  assert property (p_no_underflow);

`endif

endmodule
