module spe_scatter_generator #(
  parameter int LANES = spe_pkg::LANES_DEFAULT,
  parameter int GROUP_CREDITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   head_valid,
  input  logic                   head_desc,
  input  logic                   head_last,
  input  logic [511:0]           head_data,
  output logic                   head_pop,

  output logic [7:0]             ctx_lookup_index,
  input  logic                   ctx_lookup_active,
  output logic                   ctx_read,
  output logic                   ctx_read_slot,
  input  logic [255:0]           ctx_read_data,
  output logic                   ctx_active_set,
  output logic                   ctx_active_clear,
  output logic [7:0]             ctx_active_index,
  output logic                   ctx_write,
  output logic [7:0]             ctx_write_index,
  output logic [255:0]           ctx_write_data,

  input  logic                   group_taken,
  output logic                   group_valid,
  output logic [LANES-1:0]       group_lane_valid,
  output logic [LANES-1:0][47:0] group_lane_addr,
  output logic [LANES-1:0][63:0] group_lane_data,
  output logic                   group_elem8,
  output logic                   group_end,

  output logic                   stat_put_done,
  output logic                   stat_err_proto,
  output logic                   stat_err_gen,
  output logic                   stat_err_align,
  output logic                   stat_err_overrun
);

  import spe_pkg::*;

  function automatic logic [95:0] carry_save(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] sum;
    logic [46:0] majority;
    sum = a ^ b ^ c;
    majority = (a[46:0] & b[46:0]) | (b[46:0] & c[46:0]) | (a[46:0] & c[46:0]);
    return {majority[46:0], 1'b0, sum};
  endfunction

  localparam int LAYOUT_BITS = 195;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_CONTEXT_WAIT,
    ST_CONTEXT_CHECK,
    ST_SETUP,
    ST_RUN,
    ST_DROP
  } state_t;

  // descriptor fields at the fifo head
  logic [47:0]      head_base;
  logic             head_elem8;
  logic [1:0]       head_depth;
  logic [7:0]       head_gen;
  logic [3:0][15:0] head_count;
  logic [3:0][31:0] head_stride;
  logic [7:0]       head_context;
  logic [1:0]       head_kind;
  logic [LAYOUT_BITS-1:0] head_layout;

  assign head_base = head_data[TPL_BASE_LSB +: 48];
  assign head_elem8 = head_data[TPL_ELEM8_BIT];
  assign head_depth = head_data[TPL_DEPTH_LSB +: 2];
  assign head_gen = head_data[TPL_GEN_LSB +: 8];
  assign head_count = head_data[TPL_COUNT_LSB +: 64];
  assign head_stride = head_data[TPL_STRIDE_LSB +: 128];
  assign head_context = head_data[DSC_PUT_LSB + 2 +: 8];
  assign head_kind = head_data[DSC_KIND_LSB +: 2];
  assign head_layout = {head_elem8, head_depth, head_count, head_stride};

  state_t state;
  logic   run_step;
  logic   beat_done;

  // descriptor register
  logic [47:0]      desc_base;
  logic [7:0]       desc_gen;
  logic [7:0]       desc_context;
  logic [1:0]       desc_kind;
  logic [LAYOUT_BITS-1:0] desc_layout;
  logic             desc_load;

  always_ff @(posedge clk) begin
    if (desc_load) begin
      desc_base <= head_base;
      desc_gen <= head_gen;
      desc_context <= head_context;
      desc_kind <= head_kind;
      desc_layout <= head_layout;
    end
  end

  // loop setup
  logic                  setup_start;
  logic                  setup_ready;
  logic                  setup_elem8;
  logic [31:0]           setup_row_count;
  logic [3:1][15:0]      setup_count;
  logic [LAYOUT_BITS-1:0] setup_layout;
  logic [LANES:0][47:0]  lane_offset;
  logic [3:1][47:0]      wrap_step;
  logic                  setup_row_long;
  logic                  setup_row_high;

  logic                  head_same_layout;

  assign setup_elem8 = setup_layout[194];
  assign head_same_layout = setup_ready && (head_layout == setup_layout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_start <= 1'b0;
    end else begin
      setup_start <= desc_load && !head_same_layout;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_start) begin
      setup_layout <= desc_layout;
    end
  end

  spe_scatter_loop_setup #(
    .LANES (LANES)
  ) u_loop_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (setup_start),
    .depth       (desc_layout[193:192]),
    .counts      (desc_layout[191:128]),
    .strides     (desc_layout[127:0]),
    .ready       (setup_ready),
    .lane_offset (lane_offset),
    .row_count   (setup_row_count),
    .outer_count (setup_count),
    .wrap_step   (wrap_step),
    .row_length  (row_length),
    .row_long    (setup_row_long),
    .row_high    (setup_row_high),
    .outer_zero  (count_zero),
    .outer_less_one (count_less_one)
  );

  // per-packet constants of the inner loops
  logic [3:0]       row_length;
  logic [3:1]       count_zero;
  logic [3:1][15:0] count_less_one;

  // loop position: running address, kept as a carry-save pair, and remaining iterations of each loop
  logic [47:0]      position_sum;
  logic [47:0]      position_carry;
  logic [31:0]      position_row;
  logic             position_row_long;
  logic [3:0]       position_row_left;
  logic [3:1][15:0] position_left;
  logic             position_done;
  logic [47:0]      held_base;
  logic             start_pending;
  logic             held_valid;
  logic [7:0]       held_context;
  logic [7:0]       held_gen;
  logic             writeback_at_end;

  // descriptor checks at the fifo head
  logic head_misaligned;
  logic head_restart;
  logic head_held;
  logic head_same_gen;

  always_comb begin
    head_misaligned = head_elem8 ? (head_base[2:0] != 3'd0) : (head_base[1:0] != 2'd0);
    for (int k = 0; k < 4; k++) begin
      if (k <= int'(head_depth)) begin
        if (head_elem8 ? (head_stride[k][2:0] != 3'd0) : (head_stride[k][1:0] != 2'd0)) begin
          head_misaligned = 1'b1;
        end
      end
    end
  end

  assign head_restart = (head_kind == KIND_FIRST) || (head_kind == KIND_ONLY);
  assign head_held = held_valid && (held_context == head_context);
  assign head_same_gen = (held_gen == head_gen);
  assign ctx_lookup_index = head_context;

  // the bank is left to the write-back only in cycles where no descriptor can read it
  assign ctx_read_slot = (state == ST_IDLE) && head_valid && head_desc;

  // a resumed put moves to the base of its new packet
  logic [47:0] rebase_sum;
  logic [47:0] rebase_carry;

  always_comb begin
    logic [47:0] sum_one;
    logic [47:0] carry_one_row;
    {carry_one_row, sum_one} = carry_save(position_sum, position_carry, ~held_base);
    {rebase_carry, rebase_sum} = carry_save(sum_one, carry_one_row | 48'd1, head_base);
  end

  // context read data
  logic [47:0]      stored_sum;
  logic [47:0]      stored_carry;
  logic [47:0]      stored_base;
  logic [31:0]      stored_row;
  logic [3:1][15:0] stored_left;
  logic [7:0]       stored_gen;
  logic             stored_done;

  assign stored_sum = ctx_read_data[47:0];
  assign stored_carry = ctx_read_data[95:48];
  assign stored_base = ctx_read_data[143:96];
  assign stored_row = ctx_read_data[175:144];
  assign stored_left = ctx_read_data[223:176];
  assign stored_gen = ctx_read_data[231:224];
  assign stored_done = ctx_read_data[232];

  // the stored position moves from the base of the packet that wrote it to this one
  logic [47:0] resume_sum;
  logic [47:0] resume_carry;

  always_comb begin
    logic [47:0] sum_one;
    logic [47:0] carry_one_row;
    {carry_one_row, sum_one} = carry_save(stored_sum, stored_carry, ~stored_base);
    {resume_carry, resume_sum} = carry_save(sum_one, carry_one_row | 48'd1, desc_base);
  end

  // beat and row positions
  logic [3:0] element_index;
  logic [4:0] beat_elements;
  logic [4:0] available;
  logic [4:0] beat_left;
  logic [3:0] row_left;
  logic       row_long;
  logic [4:0] step_limit;
  logic [4:0] take;
  logic [3:0] after_wrap;
  logic       wraps;
  logic       wrap_single;
  logic       wrap_double;
  logic       nest_end;

  // carries into the outer loops
  logic       carry_one;
  logic       carry_two;
  logic [1:0] carry_loop_one;
  logic [1:0] carry_loop_two;
  logic [3:1] left_zero;
  logic [3:1] left_one;
  logic [3:1] once_zero;
  logic [3:1][15:0] left_once;
  logic [3:1][15:0] left_twice;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      left_zero[k] = (position_left[k] == 16'd0);
      left_one[k] = (position_left[k] == 16'd1);
    end
    carry_one = !(&left_zero);
    carry_loop_one = !left_zero[1] ? 2'd1 : (!left_zero[2] ? 2'd2 : 2'd3);

    for (int k = 1; k < 4; k++) begin
      if (k < int'(carry_loop_one)) begin
        left_once[k] = setup_count[k];
        once_zero[k] = count_zero[k];
      end else if (k == int'(carry_loop_one)) begin
        left_once[k] = position_left[k] - 16'd1;
        once_zero[k] = left_one[k];
      end else begin
        left_once[k] = position_left[k];
        once_zero[k] = left_zero[k];
      end
    end
    carry_two = !(&once_zero);
    carry_loop_two = !once_zero[1] ? 2'd1 : (!once_zero[2] ? 2'd2 : 2'd3);

    for (int k = 1; k < 4; k++) begin
      if (k < int'(carry_loop_two)) begin
        left_twice[k] = setup_count[k];
      end else if (k > int'(carry_loop_two)) begin
        left_twice[k] = left_once[k];
      end else if (k == int'(carry_loop_one)) begin
        left_twice[k] = position_left[k] - 16'd2;
      end else if (k < int'(carry_loop_one)) begin
        left_twice[k] = count_less_one[k];
      end else begin
        left_twice[k] = position_left[k] - 16'd1;
      end
    end
  end

  always_comb begin
    beat_elements = setup_elem8 ? 5'd8 : 5'd16;
    available = beat_left;
    row_long = position_row_long;
    row_left = position_row_left;
    step_limit = carry_one ? {1'b0, row_left} + {1'b0, row_length} : {1'b0, row_left};
    take = available;
    if (take > 5'(LANES)) begin
      take = 5'(LANES);
    end
    if (!position_done && take > step_limit) begin
      take = step_limit;
    end
    wraps = !position_done && !row_long && (take >= {1'b0, row_left});
    after_wrap = 4'(take - {1'b0, row_left});
    wrap_single = wraps && carry_one && (after_wrap < row_length);
    wrap_double = wraps && carry_one && (after_wrap == row_length);
    nest_end = wraps && (!carry_one || (wrap_double && !carry_two));
    beat_done = (available <= 5'(LANES)) && (position_done || available <= step_limit);
  end

  // next position
  logic [47:0]      next_sum;
  logic [47:0]      next_carry;
  logic [31:0]      next_row;
  logic             next_row_long;
  logic [3:0]       next_row_left;
  logic [3:1][15:0] next_left;
  logic             next_done;
  logic [3:0]       offset_select;

  // the wrap steps are added ahead of the take decision, so only the lane offset is left behind it
  logic [47:0] once_sum;
  logic [47:0] once_carry;
  logic [47:0] twice_sum;
  logic [47:0] twice_carry;

  always_comb begin
    {once_carry, once_sum} = carry_save(position_sum, position_carry, wrap_step[carry_loop_one]);
    {twice_carry, twice_sum} = carry_save(once_sum, once_carry, wrap_step[carry_loop_two]);
  end

  always_comb begin
    offset_select = position_done ? 4'd0 : 4'(take);
    if (wrap_single) begin
      offset_select = 4'(take - 5'd1);
    end else if (wrap_double) begin
      offset_select = 4'(take - 5'd2);
    end
  end

  always_comb begin
    logic [47:0] from_sum;
    logic [47:0] from_carry;
    if (wrap_single) begin
      from_sum = once_sum;
      from_carry = once_carry;
    end else if (wrap_double) begin
      from_sum = twice_sum;
      from_carry = twice_carry;
    end else begin
      from_sum = position_sum;
      from_carry = position_carry;
    end
    {next_carry, next_sum} = carry_save(from_sum, from_carry, lane_offset[offset_select]);
    next_row = position_row;
    next_row_long = position_row_long;
    next_row_left = position_row_left;
    next_left = position_left;
    next_done = position_done;
    if (nest_end) begin
      next_done = 1'b1;
    end else if (wrap_single) begin
      next_row = setup_row_count - {28'd0, after_wrap};
      next_row_long = setup_row_high || ({1'b0, setup_row_count[4:0]} >= {2'b0, after_wrap} + 6'd8);
      next_row_left = next_row_long ? 4'd8 : {1'b0, setup_row_count[2:0] - after_wrap[2:0]} + 4'd1;
      next_left = left_once;
    end else if (wrap_double) begin
      next_row = setup_row_count;
      next_row_long = setup_row_long;
      next_row_left = row_length;
      next_left = left_twice;
    end else if (!position_done) begin
      next_row = position_row - {27'd0, take};
      next_row_long = (position_row[31:5] != '0) || ({1'b0, position_row[4:0]} >= {1'b0, take} + 6'd8);
      next_row_left = next_row_long ? 4'd8 : {1'b0, position_row[2:0] - take[2:0]} + 4'd1;
    end
  end

  // group credits toward the lane fifo
  logic [2:0] credits;
  logic [2:0] credits_kept;
  logic [2:0] credits_returned;
  logic       group_issue;

  logic       credit_back;

  assign credits_kept = credits - 3'(group_issue);
  assign credits_returned = credits_kept + 3'd1;

  // the table's late done signal is registered before it returns a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= 1'b0;
    end else begin
      credit_back <= group_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(GROUP_CREDITS);
    end else begin
      credits <= credit_back ? credits_returned : credits_kept;
    end
  end

  // packet control
  logic payload_ready;
  logic resume_from_context;

  assign payload_ready = head_valid && !head_desc;
  assign run_step = (state == ST_RUN) && payload_ready && (credits != 3'd0);
  assign group_issue = run_step && (!position_done || head_last && beat_done);
  assign resume_from_context = (stored_gen == desc_gen);

  always_comb begin
    head_pop = 1'b0;
    desc_load = 1'b0;
    ctx_read = 1'b0;
    case (state)
      ST_IDLE: begin
        head_pop = head_valid;
        desc_load = head_valid && head_desc;
        ctx_read = desc_load && !head_misaligned && !head_restart && ctx_lookup_active && !head_held;
      end
      ST_RUN: begin
        head_pop = run_step && beat_done;
      end
      ST_DROP: begin
        head_pop = head_valid;
      end
      default: begin
      end
    endcase
  end

  logic next_put_done;
  logic next_err_proto;
  logic next_err_gen;
  logic next_err_align;

  always_comb begin
    ctx_active_set = 1'b0;
    ctx_active_clear = 1'b0;
    ctx_active_index = head_context;
    next_put_done = 1'b0;
    next_err_proto = 1'b0;
    next_err_gen = 1'b0;
    next_err_align = 1'b0;
    if (state == ST_IDLE && desc_load) begin
      if (head_misaligned) begin
        next_err_align = 1'b1;
        ctx_active_clear = (head_kind == KIND_LAST) || (head_kind == KIND_ONLY);
      end else if (head_restart) begin
        next_err_proto = ctx_lookup_active;
        ctx_active_set = (head_kind == KIND_FIRST);
        ctx_active_clear = (head_kind == KIND_ONLY);
        next_put_done = (head_kind == KIND_ONLY);
      end else if (!ctx_lookup_active) begin
        next_err_proto = 1'b1;
      end else if (head_held) begin
        next_err_gen = !head_same_gen;
        ctx_active_clear = (head_kind == KIND_LAST);
        next_put_done = (head_kind == KIND_LAST) && head_same_gen;
      end
    end else if (state == ST_CONTEXT_CHECK) begin
      ctx_active_index = desc_context;
      next_err_gen = !resume_from_context;
      ctx_active_clear = (desc_kind == KIND_LAST);
      next_put_done = (desc_kind == KIND_LAST) && resume_from_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_put_done <= 1'b0;
      stat_err_proto <= 1'b0;
      stat_err_gen <= 1'b0;
      stat_err_align <= 1'b0;
      stat_err_overrun <= 1'b0;
    end else begin
      stat_put_done <= next_put_done;
      stat_err_proto <= next_err_proto;
      stat_err_gen <= next_err_gen;
      stat_err_align <= next_err_align;
      stat_err_overrun <= run_step && position_done && (element_index == 4'd0);
    end
  end

  // state machine
  logic setup_pending;
  logic setup_done;

  assign setup_done = !setup_pending || (setup_ready && !setup_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      setup_pending <= 1'b0;
    end else begin
      if (desc_load) begin
        setup_pending <= !head_same_layout;
      end else if (setup_ready && !setup_start) begin
        setup_pending <= 1'b0;
      end
      case (state)
        ST_IDLE: begin
          if (desc_load) begin
            if (head_misaligned) begin
              state <= ST_DROP;
            end else if (head_restart) begin
              state <= head_same_layout ? ST_RUN : ST_SETUP;
            end else if (!ctx_lookup_active) begin
              state <= ST_DROP;
            end else if (head_held && !head_same_gen) begin
              state <= ST_DROP;
            end else if (head_held) begin
              state <= head_same_layout ? ST_RUN : ST_SETUP;
            end else begin
              state <= ST_CONTEXT_WAIT;
            end
          end
        end
        ST_CONTEXT_WAIT: begin
          state <= ST_CONTEXT_CHECK;
        end
        ST_CONTEXT_CHECK: begin
          if (!resume_from_context) begin
            state <= ST_DROP;
          end else if (setup_done) begin
            state <= ST_RUN;
          end else begin
            state <= ST_SETUP;
          end
        end
        ST_SETUP: begin
          if (setup_done) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (run_step && beat_done && head_last) begin
            state <= ST_IDLE;
          end
        end
        ST_DROP: begin
          if (head_valid && head_last) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // position registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      start_pending <= 1'b0;
      position_done <= 1'b1;
      element_index <= '0;
      beat_left <= '0;
    end else begin
      if (state == ST_IDLE && desc_load && !head_misaligned && head_restart) begin
        held_valid <= 1'b1;
        held_context <= head_context;
        held_gen <= head_gen;
        writeback_at_end <= (head_kind == KIND_FIRST);
        held_base <= head_base;
        position_sum <= head_base;
        position_carry <= '0;
        position_row <= setup_row_count;
        position_row_long <= setup_row_long;
        position_row_left <= row_length;
        position_left <= setup_count;
        position_done <= 1'b0;
        start_pending <= !head_same_layout;
      end else if (state == ST_IDLE && desc_load && head_held && ctx_lookup_active && head_same_gen && !head_misaligned) begin
        writeback_at_end <= (head_kind == KIND_MIDDLE);
        held_base <= head_base;
        position_sum <= rebase_sum;
        position_carry <= rebase_carry;
      end else if (state == ST_CONTEXT_CHECK && resume_from_context) begin
        held_valid <= 1'b1;
        held_context <= desc_context;
        held_gen <= stored_gen;
        writeback_at_end <= (desc_kind == KIND_MIDDLE);
        held_base <= desc_base;
        position_sum <= resume_sum;
        position_carry <= resume_carry;
        position_row <= stored_row;
        position_row_long <= (stored_row >= 32'd8);
        position_row_left <= (stored_row >= 32'd8) ? 4'd8 : {1'b0, stored_row[2:0]} + 4'd1;
        position_left <= stored_left;
        position_done <= stored_done;
      end else if (state == ST_SETUP && setup_done && start_pending) begin
        position_row <= setup_row_count;
        position_row_long <= setup_row_long;
        position_row_left <= row_length;
        position_left <= setup_count;
        start_pending <= 1'b0;
      end else if (run_step) begin
        position_sum <= next_sum;
        position_carry <= next_carry;
        position_row <= next_row;
        position_row_long <= next_row_long;
        position_row_left <= next_row_left;
        position_left <= next_left;
        position_done <= next_done;
      end
      if (run_step) begin
        element_index <= beat_done ? 4'd0 : element_index + 4'(take);
        beat_left <= beat_done ? beat_elements : beat_left - take;
      end else if (state != ST_RUN) begin
        beat_left <= beat_elements;
      end
    end
  end

  // final position, written back one cycle after the last beat while the put stays active
  // the carry-save pair and the packet base are stored unresolved to keep an adder off this path
  logic writeback_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
    end else begin
      writeback_pending <= run_step && beat_done && head_last && writeback_at_end;
    end
  end

  always_comb begin
    ctx_write = writeback_pending;
    ctx_write_index = held_context;
    ctx_write_data = '0;
    ctx_write_data[47:0] = position_sum;
    ctx_write_data[95:48] = position_carry;
    ctx_write_data[143:96] = held_base;
    ctx_write_data[175:144] = position_row;
    ctx_write_data[223:176] = position_left;
    ctx_write_data[231:224] = held_gen;
    ctx_write_data[232] = position_done;
  end

  // lane stage
  logic [47:0]            lane_base;
  logic [47:0]            lane_wrap_base;
  logic [LANES-1:0]       lane_wrapped;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][63:0] lane_data;
  logic                   lane_elem8;
  logic                   lane_end;
  logic                   lane_group;
  logic [511:0]           beat_shifted;
  logic [3:0]             shift_words;

  always_comb begin
    shift_words = setup_elem8 ? {element_index[2:0], 1'b0} : element_index;
    beat_shifted = head_data >> {shift_words, 5'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_group <= 1'b0;
    end else begin
      lane_group <= group_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (group_issue) begin
      lane_base <= position_sum + position_carry;
      lane_wrap_base <= once_sum + once_carry;
      lane_elem8 <= setup_elem8;
      lane_end <= head_last && beat_done;
      for (int k = 0; k < LANES; k++) begin
        lane_valid[k] <= !position_done && (5'(k) < take);
        lane_wrapped[k] <= (4'(k) >= row_left);
        lane_data[k] <= setup_elem8 ? beat_shifted[64*k +: 64] : {2{beat_shifted[32*k +: 32]}};
      end
    end
  end

  // lane addresses: lanes past the row end continue in the next row
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (k == 0) begin
        group_lane_addr[k] = lane_base;
      end else if (lane_wrapped[k]) begin
        group_lane_addr[k] = lane_wrap_base + lane_offset[(k == 0) ? 0 : k - 1];
      end else begin
        group_lane_addr[k] = lane_base + lane_offset[k];
      end
    end
  end

  assign group_valid = lane_group;
  assign group_lane_valid = lane_valid;
  assign group_lane_data = lane_data;
  assign group_elem8 = lane_elem8;
  assign group_end = lane_end;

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

  property p_row_flags;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (state == ST_RUN) |-> (position_row_long == (position_row >= 32'd8))
        && (position_row_left == (position_row_long ? 4'd8 : {1'b0, position_row[2:0]} + 4'd1));
  endproperty
  assert property (p_row_flags);

  // a descriptor never stands inside a packet
  property p_no_descriptor_in_payload;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (state == ST_RUN && head_valid) |-> !head_desc;
  endproperty
  assert property (p_no_descriptor_in_payload);

`endif

endmodule
