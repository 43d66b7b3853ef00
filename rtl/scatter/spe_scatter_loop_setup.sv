module spe_scatter_loop_setup #(
  parameter int LANES = spe_pkg::LANES_DEFAULT
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [1:0]            depth,
  input  logic [3:0][15:0]      counts,
  input  logic [3:0][31:0]      strides,
  output logic                  ready,
  output logic [LANES:0][47:0]  lane_offset,
  output logic [31:0]           row_count,
  output logic [3:1][15:0]      outer_count,
  output logic [3:1][47:0]      wrap_step
);

  // counts of loops at or above the depth are taken as one iteration
  logic [3:0][15:0] active_count;
  logic [3:0][47:0] stride_wide;
  logic [16:0]      row_iterations;
  logic [16:0]      next_iterations;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      active_count[k] = (k <= int'(depth)) ? counts[k] : 16'd0;
      stride_wide[k] = {{16{strides[k][31]}}, strides[k]};
    end
    row_iterations = {1'b0, active_count[0]} + 17'd1;
    next_iterations = {1'b0, active_count[1]} + 17'd1;
  end

  // stage 1: products of four-bit digits, and lane offsets
  logic [2:0][3:0][47:0] product_digit;
  logic [3:0][33:0]      iterations_digit;
  logic [3:0][47:0] stride_q1;
  logic [3:0][15:0] count_q1;
  logic             two_loops_q1;
  logic             valid_q1;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 3; k++) begin
        for (int d = 0; d < 4; d++) begin
          product_digit[k][d] <= stride_wide[k] * {44'd0, active_count[k][4*d +: 4]};
        end
      end
      iterations_digit[0] <= {17'd0, row_iterations} * {29'd0, next_iterations[4:0]};
      for (int d = 1; d < 4; d++) begin
        iterations_digit[d] <= {17'd0, row_iterations} * {30'd0, next_iterations[4*d + 1 +: 4]};
      end
      stride_q1 <= stride_wide;
      count_q1 <= active_count;
      two_loops_q1 <= (depth != 2'd0);
      for (int k = 0; k <= LANES; k++) begin
        lane_offset[k] <= stride_wide[0] * 48'(k);
      end
    end
  end

  // stage 2: products, mod 2^48
  logic [2:0][47:0] product;
  logic [33:0]      iterations;
  logic [3:0][47:0] stride_q2;
  logic [3:0][15:0] count_q2;
  logic             two_loops_q2;
  logic             valid_q2;

  always_ff @(posedge clk) begin
    if (valid_q1) begin
      for (int k = 0; k < 3; k++) begin
        product[k] <= product_digit[k][0] + (product_digit[k][1] << 4) + (product_digit[k][2] << 8) + (product_digit[k][3] << 12);
      end
      iterations <= iterations_digit[0] + (iterations_digit[1] << 5) + (iterations_digit[2] << 9) + (iterations_digit[3] << 13);
      stride_q2 <= stride_q1;
      count_q2 <= count_q1;
      two_loops_q2 <= two_loops_q1;
    end
  end

  // stage 3: sums of the inner products, and the stride that would continue loop 0
  logic [3:1][47:0] inner_sum;
  logic [47:0]      continued_stride;
  logic [3:0][47:0] stride_q3;
  logic [3:0][15:0] count_q3;
  logic [31:0]      folded_count;
  logic             two_loops_q3;
  logic             valid_q3;

  always_ff @(posedge clk) begin
    if (valid_q2) begin
      inner_sum[1] <= product[0];
      inner_sum[2] <= product[0] + product[1];
      inner_sum[3] <= product[0] + product[1] + product[2];
      continued_stride <= product[0] + stride_q2[0];
      stride_q3 <= stride_q2;
      count_q3 <= count_q2;
      folded_count <= 32'(iterations - 34'd1);
      two_loops_q3 <= two_loops_q2;
    end
  end

  // stage 4: steps between iterations, and the first two loops folded into one when
  // the outer stride continues the inner loop (stride1 = count0 x stride0)
  logic [3:1][47:0] step;
  logic             fold;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      step[k] = stride_q3[k] - inner_sum[k];
    end
    fold = two_loops_q3 && (stride_q3[1] == continued_stride);
  end

  always_ff @(posedge clk) begin
    if (valid_q3) begin
      if (fold) begin
        row_count <= folded_count;
        outer_count <= {16'd0, count_q3[3], count_q3[2]};
        wrap_step <= {step[3], step[3], step[2]};
      end else begin
        row_count <= {16'd0, count_q3[0]};
        outer_count <= {count_q3[3], count_q3[2], count_q3[1]};
        wrap_step <= step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q1 <= 1'b0;
      valid_q2 <= 1'b0;
      valid_q3 <= 1'b0;
      ready <= 1'b0;
    end else begin
      valid_q1 <= start;
      valid_q2 <= valid_q1 && !start;
      valid_q3 <= valid_q2 && !start;
      if (start) begin
        ready <= 1'b0;
      end else if (valid_q3) begin
        ready <= 1'b1;
      end
    end
  end

endmodule
