module spe_status_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  put_done,
  input  logic [3:0]  error_protocol,
  input  logic [3:0]  error_generation,
  input  logic [3:0]  error_alignment,
  input  logic [3:0]  error_overrun,
  input  logic        error_empty,
  input  logic        error_length,
  input  logic        error_response,
  input  logic        line_written,
  input  logic        packet_taken,

  input  logic [3:0]  index,
  output logic [31:0] value
);

  localparam int COUNTERS = 10;
  localparam int FIRST_INDEX = 4;

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // the events arrive from registers across the die, so they are registered again before they are added
  logic [4:0][3:0] partition_event_q;
  logic [4:0]      top_event_q;
  logic [4:0][2:0] partition_increment_q;
  logic [4:0]      top_increment_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      partition_event_q <= '0;
      top_event_q <= '0;
      partition_increment_q <= '0;
      top_increment_q <= '0;
    end else begin
      partition_event_q <= {error_overrun, error_alignment, error_generation, error_protocol, put_done};
      top_event_q <= {packet_taken, line_written, error_response, error_length, error_empty};
      top_increment_q <= top_event_q;
      for (int kind = 0; kind < 5; kind++) begin
        partition_increment_q[kind] <= 3'(partition_event_q[kind][0])
                                     + 3'(partition_event_q[kind][1])
                                     + 3'(partition_event_q[kind][2])
                                     + 3'(partition_event_q[kind][3]);
      end
    end
  end

  // counters in register map order, PUTS_DONE first and PACKETS last
  logic [COUNTERS-1:0][31:0] count_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      count_q <= '0;
    end else begin
      for (int kind = 0; kind < 5; kind++) begin
        count_q[kind] <= count_q[kind] + 32'(partition_increment_q[kind]);
        count_q[5 + kind] <= count_q[5 + kind] + 32'(top_increment_q[kind]);
      end
    end
  end

  // the selected counter is registered, so the host port's read capture sees no index decode
  logic [31:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (index == 4'(FIRST_INDEX + counter)) begin
        value_q <= count_q[counter];
      end
    end
  end

  assign value = value_q;

endmodule
