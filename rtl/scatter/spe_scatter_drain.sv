module spe_scatter_drain #(
  parameter int DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic [1:0]        close_space,
  input  logic [1:0]        close_valid,
  input  logic [1:0][41:0]  close_line,
  input  logic [1:0][6:0]   close_slot,
  input  logic [1:0][63:0]  close_strobe,

  output logic [6:0]        query_slot,
  input  logic              query_pending,

  input  logic              grant,
  output logic              announce,
  output logic              announce_now,

  output logic              buffer_read,
  output logic [6:0]        buffer_slot,
  input  logic [511:0]      buffer_data,

  output logic              release_valid,
  output logic [6:0]        release_slot,

  output logic              line_valid,
  output logic [41:0]       line_addr,
  output logic [511:0]      line_data,
  output logic [63:0]       line_strb
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // closed lines in close order
  logic [PTR_BITS:0]             write_ptr;
  logic [PTR_BITS:0]             announce_ptr;
  logic [PTR_BITS:0]             read_ptr;
  logic [DEPTH-1:0][41:0]        queue_line;
  logic [DEPTH-1:0][6:0]         queue_slot;
  logic [DEPTH-1:0][63:0]        queue_strobe;
  logic [PTR_BITS:0]             used;
  logic [DEPTH-1:0]              queue_clk;
  logic [PTR_BITS-1:0]           second_ptr;

  // closed lines are registered on entry, so the moves still in that register count as used
  logic [1:0]       moved_valid;
  logic [1:0][41:0] moved_line;
  logic [1:0][6:0]  moved_slot;
  logic [1:0][63:0] moved_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_valid <= '0;
    end else begin
      moved_valid <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    moved_line <= close_line;
    moved_slot <= close_slot;
    moved_strobe <= close_strobe;
  end

  assign used = write_ptr - read_ptr + (PTR_BITS + 1)'(moved_valid[0]) + (PTR_BITS + 1)'(moved_valid[1]);
  assign second_ptr = write_ptr[PTR_BITS-1:0] + 1'b1;

  logic [PTR_BITS:0] next_used;

  assign next_used = used + (PTR_BITS + 1)'(close_valid[0]) + (PTR_BITS + 1)'(close_valid[1]) - (PTR_BITS + 1)'(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_space <= 2'd2;
    end else if (next_used <= (PTR_BITS + 1)'(DEPTH - 2)) begin
      close_space <= 2'd2;
    end else if (next_used == (PTR_BITS + 1)'(DEPTH - 1)) begin
      close_space <= 2'd1;
    end else begin
      close_space <= 2'd0;
    end
  end

  for (genvar q = 0; q < DEPTH; q++) begin : g_queue
    logic take_first;
    logic take_second;

    assign take_first = moved_valid[0] && write_ptr[PTR_BITS-1:0] == PTR_BITS'(q);
    assign take_second = moved_valid[1] && second_ptr == PTR_BITS'(q);

    spe_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (take_first || take_second),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[q])
    );

    logic [41:0] stored_line;
    logic [6:0]  stored_slot;
    logic [63:0] stored_strobe;

    always_ff @(posedge queue_clk[q]) begin
      stored_line <= take_first ? moved_line[0] : moved_line[1];
      stored_slot <= take_first ? moved_slot[0] : moved_slot[1];
      stored_strobe <= take_first ? moved_strobe[0] : moved_strobe[1];
    end

    assign queue_line[q] = stored_line;
    assign queue_slot[q] = stored_slot;
    assign queue_strobe[q] = stored_strobe;
  end

  // announce a line once its bank writes have landed
  logic announce_ready;

  assign query_slot = queue_slot[announce_ptr[PTR_BITS-1:0]];
  assign announce_ready = (announce_ptr != write_ptr) && !query_pending;
  assign announce_now = announce_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      announce_ptr <= '0;
      read_ptr <= '0;
      announce <= 1'b0;
    end else begin
      write_ptr <= write_ptr + (PTR_BITS + 1)'(moved_valid[0]) + (PTR_BITS + 1)'(moved_valid[1]);
      if (announce_ready) begin
        announce_ptr <= announce_ptr + 1'b1;
      end
      announce <= announce_ready;
      if (grant) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // granted line: bank read, then the output registers
  logic        drain_read_q;
  logic [6:0]  drain_slot_q;
  logic [41:0] drain_line_q;
  logic [63:0] drain_strobe_q;
  logic        drain_data_q;
  logic [41:0] data_line_q;
  logic [63:0] data_strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read_q <= 1'b0;
      drain_data_q <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      drain_read_q <= grant;
      drain_data_q <= drain_read_q;
      line_valid <= drain_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      drain_slot_q <= queue_slot[read_ptr[PTR_BITS-1:0]];
      drain_line_q <= queue_line[read_ptr[PTR_BITS-1:0]];
      drain_strobe_q <= queue_strobe[read_ptr[PTR_BITS-1:0]];
    end
    if (drain_read_q) begin
      data_line_q <= drain_line_q;
      data_strobe_q <= drain_strobe_q;
    end
    if (drain_data_q) begin
      line_addr <= data_line_q;
      line_strb <= data_strobe_q;
      for (int i = 0; i < 64; i++) begin
        line_data[8*i +: 8] <= data_strobe_q[i] ? buffer_data[8*i +: 8] : 8'd0;
      end
    end
  end

  assign buffer_read = drain_read_q;
  assign buffer_slot = drain_slot_q;
  assign release_valid = drain_read_q;
  assign release_slot = drain_slot_q;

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

  property p_grant_announced;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      grant |-> (read_ptr != announce_ptr);
  endproperty
  assert property (p_grant_announced);

`endif

endmodule
