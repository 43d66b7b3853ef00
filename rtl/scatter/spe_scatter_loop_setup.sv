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

  // stage 0: counts of loops at or above the depth are taken as one iteration. Loops of one
  // iteration are passed over, so the row is the first loop of more than one iteration, and
  // the next such loop is the candidate to fold into it
  logic [3:0]       multiple;
  logic [1:0]       row_loop;
  logic [1:0]       next_loop;
  logic             two_loops;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      multiple[k] = (k <= int'(depth)) && (counts[k] != 16'd0);
    end
    row_loop = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (multiple[k]) begin
        row_loop = 2'(k);
      end
    end
    next_loop = 2'd3;
    two_loops = 1'b0;
    for (int k = 3; k >= 1; k--) begin
      if (multiple[k] && (k > int'(row_loop))) begin
        next_loop = 2'(k);
        two_loops = 1'b1;
      end
    end
  end

  logic [3:0][15:0] active_count;
  logic [3:0][47:0] stride_wide;
  logic [2:0][47:0] stride_triple;
  logic [47:0]      row_stride;
  logic [16:0]      row_iterations;
  logic [16:0]      next_iterations;
  logic             two_loops_q0;
  logic [3:0]       multiple_q0;
  logic [1:0]       row_loop_q0;
  logic [1:0]       next_loop_q0;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 4; k++) begin
        active_count[k] <= (k <= int'(depth)) ? counts[k] : 16'd0;
        stride_wide[k] <= {{16{strides[k][31]}}, strides[k]};
      end
      for (int k = 0; k < 3; k++) begin
        stride_triple[k] <= {{16{strides[k][31]}}, strides[k]} * 48'd3;
      end
      row_stride <= {{16{strides[row_loop][31]}}, strides[row_loop]};
      row_iterations <= {1'b0, counts[row_loop]} + 17'd1;
      next_iterations <= two_loops ? {1'b0, counts[next_loop]} + 17'd1 : 17'd1;
      two_loops_q0 <= two_loops;
      multiple_q0 <= multiple;
      row_loop_q0 <= row_loop;
      next_loop_q0 <= next_loop;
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
  logic [3:0]       multiple_q1;
  logic [1:0]       row_loop_q1;
  logic [1:0]       next_loop_q1;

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
      multiple_q1 <= multiple_q0;
      row_loop_q1 <= row_loop_q0;
      next_loop_q1 <= next_loop_q0;
      for (int k = 0; k <= LANES; k++) begin
        lane_offset[k] <= row_stride * 48'(k);
      end
    end
  end

  // stage 2: pairs of digit products
  logic [2:0][1:0][47:0] product_pair;
  logic [1:0][33:0]      iterations_pair;
  logic [3:0][47:0]      stride_q2;
  logic [3:0][15:0]      count_q2;
  logic                  two_loops_q2;
  logic [3:0]            multiple_q2;
  logic [1:0]            row_loop_q2;
  logic [1:0]            next_loop_q2;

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
      multiple_q2 <= multiple_q1;
      row_loop_q2 <= row_loop_q1;
      next_loop_q2 <= next_loop_q1;
    end
  end

  // stage 3: products, mod 2^48
  logic [2:0][47:0] product;
  logic [33:0]      iterations;
  logic [3:0][47:0] stride_q3;
  logic [3:0][15:0] count_q3;
  logic             two_loops_q3;
  logic [3:0]       multiple_q3;
  logic [1:0]       row_loop_q3;
  logic [1:0]       next_loop_q3;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      for (int k = 0; k < 3; k++) begin
        product[k] <= product_pair[k][0] + product_pair[k][1];
      end
      iterations <= iterations_pair[0] + iterations_pair[1];
      stride_q3 <= stride_q2;
      count_q3 <= count_q2;
      two_loops_q3 <= two_loops_q2;
      multiple_q3 <= multiple_q2;
      row_loop_q3 <= row_loop_q2;
      next_loop_q3 <= next_loop_q2;
    end
  end

  // stage 4: first sums of the inner products, and the stride that would continue the row.
  // The row loop is below loop 3 whenever a next loop exists
  logic [1:0][47:0] partial_sum;
  logic [47:0]      product_two;
  logic [47:0]      continued_stride;
  logic [3:0][47:0] stride_q4;
  logic [3:0][15:0] count_q4;
  logic [31:0]      folded_count;
  logic             two_loops_q4;
  logic [3:0]       multiple_q4;
  logic [1:0]       row_loop_q4;
  logic [1:0]       next_loop_q4;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      partial_sum[0] <= product[0];
      partial_sum[1] <= product[0] + product[1];
      product_two <= product[2];
      continued_stride <= product[(row_loop_q3 == 2'd3) ? 2'd2 : row_loop_q3] + lane_offset[1];
      stride_q4 <= stride_q3;
      count_q4 <= count_q3;
      folded_count <= 32'(iterations - 34'd1);
      two_loops_q4 <= two_loops_q3;
      multiple_q4 <= multiple_q3;
      row_loop_q4 <= row_loop_q3;
      next_loop_q4 <= next_loop_q3;
    end
  end

  // stage 5: inner sums, and the fold decision: the row and the next loop are walked as one
  // when the next loop's stride continues the row (stride = iterations x the row's stride)
  logic [3:1][47:0] inner_sum;
  logic [3:0][47:0] stride_q5;
  logic [3:0][15:0] count_q5;
  logic [31:0]      folded_count_q5;
  logic             fold_q5;
  logic [3:0]       multiple_q5;
  logic [1:0]       row_loop_q5;
  logic [1:0]       next_loop_q5;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      inner_sum[1] <= partial_sum[0];
      inner_sum[2] <= partial_sum[1];
      inner_sum[3] <= partial_sum[1] + product_two;
      stride_q5 <= stride_q4;
      count_q5 <= count_q4;
      folded_count_q5 <= folded_count;
      fold_q5 <= two_loops_q4 && (stride_q4[next_loop_q4] == continued_stride);
      multiple_q5 <= multiple_q4;
      row_loop_q5 <= row_loop_q4;
      next_loop_q5 <= next_loop_q4;
    end
  end

  // stage 6: steps between iterations, and the loops left outside the row, innermost first
  logic [1:0]      inner_loop;
  logic [3:1]      outer_found;
  logic [3:1][1:0] outer_found_loop;

  always_comb begin
    int slot;
    inner_loop = fold_q5 ? next_loop_q5 : row_loop_q5;
    outer_found = '0;
    outer_found_loop = {2'd3, 2'd3, 2'd3};
    slot = 1;
    for (int k = 1; k < 4; k++) begin
      if (multiple_q5[k] && (k > int'(inner_loop))) begin
        outer_found[slot] = 1'b1;
        outer_found_loop[slot] = 2'(k);
        slot = slot + 1;
      end
    end
  end

  logic [3:1][47:0] step;
  logic [3:0][15:0] count_q6;
  logic [31:0]      folded_count_q6;
  logic             fold_q6;
  logic [1:0]       row_loop_q6;
  logic [3:1]       outer_used;
  logic [3:1][1:0]  outer_loop;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      for (int k = 1; k < 4; k++) begin
        step[k] <= stride_q5[k] - inner_sum[k];
      end
      count_q6 <= count_q5;
      folded_count_q6 <= folded_count_q5;
      fold_q6 <= fold_q5;
      row_loop_q6 <= row_loop_q5;
      outer_used <= outer_found;
      outer_loop <= outer_found_loop;
    end
  end

  // stage 7: loop constants for the generator, with the flags it would otherwise derive
  // from them in its own loop
  function automatic logic [3:0] elements_in_row(input logic [31:0] count);
    return (count >= 32'd7) ? 4'd8 : {1'b0, count[2:0]} + 4'd1;
  endfunction

  logic [31:0] row_count_q6;

  assign row_count_q6 = fold_q6 ? folded_count_q6 : {16'd0, count_q6[row_loop_q6]};

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      row_count <= row_count_q6;
      row_length <= elements_in_row(row_count_q6);
      row_long <= (row_count_q6 >= 32'd8);
      row_high <= (row_count_q6[31:5] != '0);
      for (int k = 1; k < 4; k++) begin
        outer_count[k] <= outer_used[k] ? count_q6[outer_loop[k]] : 16'd0;
        wrap_step[k] <= step[(outer_loop[k] == 2'd0) ? 2'd1 : outer_loop[k]];
        outer_zero[k] <= !outer_used[k];
        outer_less_one[k] <= outer_used[k] ? count_q6[outer_loop[k]] - 16'd1 : 16'hffff;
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
