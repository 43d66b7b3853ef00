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
  output logic [3:1][47:0]      wrap_step,
  output logic [3:0]            row_length,
  output logic                  row_long,
  output logic                  row_high,
  output logic [3:1]            outer_zero,
  output logic [3:1][15:0]      outer_less_one
);

  // set-up stages in flight
  localparam int STAGES = 8;
  logic [STAGES-1:1] valid;

  // stage 0: counts of loops at or above the depth are taken as one iteration
  logic [3:0][15:0] active_count;
  logic [3:0][47:0] stride_wide;
  logic [2:0][47:0] stride_triple;
  logic [16:0]      row_iterations;
  logic [16:0]      next_iterations;
  logic             two_loops_q0;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 4; k++) begin
        active_count[k] <= (k <= int'(depth)) ? counts[k] : 16'd0;
        stride_wide[k] <= {{16{strides[k][31]}}, strides[k]};
      end
      for (int k = 0; k < 3; k++) begin
        stride_triple[k] <= {{16{strides[k][31]}}, strides[k]} * 48'd3;
      end
      row_iterations <= {1'b0, counts[0]} + 17'd1;
      next_iterations <= (depth != 2'd0) ? {1'b0, counts[1]} + 17'd1 : 17'd1;
      two_loops_q0 <= (depth != 2'd0);
    end
  end

  // stage 1: products of four-bit digits, each two picks of 0, 1, 2 or 3 times the stride, and lane offsets
  function automatic logic [47:0] stride_times(input logic [47:0] single, input logic [47:0] triple, input logic [1:0] digit);
    case (digit)
      2'd0: return '0;
      2'd1: return single;
      2'd2: return single << 1;
      default: return triple;
    endcase
  endfunction

  logic [2:0][3:0][47:0] product_digit;
  logic [3:0][33:0]      iterations_digit;
  logic [3:0][47:0] stride_q1;
  logic [3:0][15:0] count_q1;
  logic             two_loops_q1;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int k = 0; k < 3; k++) begin
        for (int d = 0; d < 4; d++) begin
          product_digit[k][d] <= stride_times(stride_wide[k], stride_triple[k], active_count[k][4*d +: 2])
                               + (stride_times(stride_wide[k], stride_triple[k], active_count[k][4*d + 2 +: 2]) << 2);
        end
      end
      iterations_digit[0] <= {17'd0, row_iterations} * {29'd0, next_iterations[4:0]};
      for (int d = 1; d < 4; d++) begin
        iterations_digit[d] <= {17'd0, row_iterations} * {30'd0, next_iterations[4*d + 1 +: 4]};
      end
      stride_q1 <= stride_wide;
      count_q1 <= active_count;
      two_loops_q1 <= two_loops_q0;
      for (int k = 0; k <= LANES; k++) begin
        lane_offset[k] <= stride_wide[0] * 48'(k);
      end
    end
  end

  // stage 2: pairs of digit products
  logic [2:0][1:0][47:0] product_pair;
  logic [1:0][33:0]      iterations_pair;
  logic [3:0][47:0]      stride_q2;
  logic [3:0][15:0]      count_q2;
  logic                  two_loops_q2;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      for (int k = 0; k < 3; k++) begin
        product_pair[k][0] <= product_digit[k][0] + (product_digit[k][1] << 4);
        product_pair[k][1] <= (product_digit[k][2] << 8) + (product_digit[k][3] << 12);
      end
      iterations_pair[0] <= iterations_digit[0] + (iterations_digit[1] << 5);
      iterations_pair[1] <= (iterations_digit[2] << 9) + (iterations_digit[3] << 13);
      stride_q2 <= stride_q1;
      count_q2 <= count_q1;
      two_loops_q2 <= two_loops_q1;
    end
  end

  // stage 3: products, mod 2^48
  logic [2:0][47:0] product;
  logic [33:0]      iterations;
  logic [3:0][47:0] stride_q3;
  logic [3:0][15:0] count_q3;
  logic             two_loops_q3;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      for (int k = 0; k < 3; k++) begin
        product[k] <= product_pair[k][0] + product_pair[k][1];
      end
      iterations <= iterations_pair[0] + iterations_pair[1];
      stride_q3 <= stride_q2;
      count_q3 <= count_q2;
      two_loops_q3 <= two_loops_q2;
    end
  end

  // stage 4: first sums of the inner products, and the stride that would continue loop 0
  logic [1:0][47:0] partial_sum;
  logic [47:0]      product_two;
  logic [47:0]      continued_stride;
  logic [3:0][47:0] stride_q4;
  logic [3:0][15:0] count_q4;
  logic [31:0]      folded_count;
  logic             two_loops_q4;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      partial_sum[0] <= product[0];
      partial_sum[1] <= product[0] + product[1];
      product_two <= product[2];
      continued_stride <= product[0] + stride_q3[0];
      stride_q4 <= stride_q3;
      count_q4 <= count_q3;
      folded_count <= 32'(iterations - 34'd1);
      two_loops_q4 <= two_loops_q3;
    end
  end

  // stage 5: inner sums, and the fold decision: the first two loops are walked as one when
  // the outer stride continues the inner loop (stride1 = count0 x stride0)
  logic [3:1][47:0] inner_sum;
  logic [3:0][47:0] stride_q5;
  logic [3:0][15:0] count_q5;
  logic [31:0]      folded_count_q5;
  logic             fold_q5;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      inner_sum[1] <= partial_sum[0];
      inner_sum[2] <= partial_sum[1];
      inner_sum[3] <= partial_sum[1] + product_two;
      stride_q5 <= stride_q4;
      count_q5 <= count_q4;
      folded_count_q5 <= folded_count;
      fold_q5 <= two_loops_q4 && (stride_q4[1] == continued_stride);
    end
  end

  // stage 6: steps between iterations
  logic [3:1][47:0] step;
  logic [3:0][15:0] count_q6;
  logic [31:0]      folded_count_q6;
  logic             fold_q6;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      for (int k = 1; k < 4; k++) begin
        step[k] <= stride_q5[k] - inner_sum[k];
      end
      count_q6 <= count_q5;
      folded_count_q6 <= folded_count_q5;
      fold_q6 <= fold_q5;
    end
  end

  // stage 7: loop constants for the generator, with the flags it would otherwise derive
  // from them in its own loop
  function automatic logic [3:0] elements_in_row(input logic [31:0] count);
    return (count >= 32'd7) ? 4'd8 : {1'b0, count[2:0]} + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      if (fold_q6) begin
        row_count <= folded_count_q6;
        outer_count <= {16'd0, count_q6[3], count_q6[2]};
        wrap_step <= {step[3], step[3], step[2]};
        row_length <= elements_in_row(folded_count_q6);
        row_long <= (folded_count_q6 >= 32'd8);
        row_high <= (folded_count_q6[31:5] != '0);
        outer_zero <= {1'b1, count_q6[3] == 16'd0, count_q6[2] == 16'd0};
        outer_less_one <= {16'hffff, count_q6[3] - 16'd1, count_q6[2] - 16'd1};
      end else begin
        row_count <= {16'd0, count_q6[0]};
        outer_count <= {count_q6[3], count_q6[2], count_q6[1]};
        wrap_step <= step;
        row_length <= elements_in_row({16'd0, count_q6[0]});
        row_long <= (count_q6[0] >= 16'd8);
        row_high <= (count_q6[0][15:5] != '0);
        outer_zero <= {count_q6[3] == 16'd0, count_q6[2] == 16'd0, count_q6[1] == 16'd0};
        outer_less_one <= {count_q6[3] - 16'd1, count_q6[2] - 16'd1, count_q6[1] - 16'd1};
      end
    end
  end

  // a new start cancels a set-up still in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= 1'b0;
    end else begin
      valid <= {valid[STAGES-2:1] & {(STAGES-2){!start}}, start};
      if (start) begin
        ready <= 1'b0;
      end else if (valid[STAGES-1]) begin
        ready <= 1'b1;
      end
    end
  end

endmodule
