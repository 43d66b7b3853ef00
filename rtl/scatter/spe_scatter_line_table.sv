module spe_scatter_line_table #(
  parameter int LANES = spe_pkg::LANES_DEFAULT,
  parameter int GROUP_DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         group_valid,
  input  logic [LANES-1:0]             group_lane_valid,
  input  logic [LANES-1:0][47:0]       group_lane_addr,
  input  logic [LANES-1:0][63:0]       group_lane_data,
  input  logic                         group_elem8,
  input  logic                         group_end,
  output logic                         group_taken,

  input  logic                         write_space,
  output logic                         write_valid,
  output logic                         write_commit,
  output logic [LANES-1:0]             write_lane_valid,
  output logic [LANES-1:0][6:0]        write_lane_slot,
  output logic [LANES-1:0][2:0]        write_lane_bank,
  output logic [LANES-1:0][7:0]        write_lane_strobe,
  output logic [LANES-1:0][63:0]       write_lane_data,
  output logic [LANES-1:0][LANES-1:0]  write_same_line,

  input  logic [1:0]                   close_space,
  output logic [1:0]                   close_valid,
  output logic [1:0][41:0]             close_line,
  output logic [1:0][6:0]              close_slot,
  output logic [1:0][63:0]             close_strobe,

  input  logic                         release_valid,
  input  logic [6:0]                   release_slot,

  output logic [1:0]                   slot_opened,
  output logic [6:0]                   slot_opened_id [2]
);

  localparam int ENTRIES = spe_pkg::OPEN_LINES;
  localparam int GROUP_BITS = $clog2(GROUP_DEPTH);

  // none or exactly one of 16 bits set, in groups of four
  function automatic logic [1:0] none_or_one(input logic [15:0] bits);
    logic [3:0] any_set;
    logic [3:0] two_set;
    logic       many;
    for (int g = 0; g < 4; g++) begin
      logic [3:0] q;
      q = bits[4*g +: 4];
      any_set[g] = |q;
      two_set[g] = (q[0] & q[1]) | (q[0] & q[2]) | (q[0] & q[3]) | (q[1] & q[2]) | (q[1] & q[3]) | (q[2] & q[3]);
    end
    many = (|two_set) | (any_set[0] & any_set[1]) | (any_set[0] & any_set[2]) | (any_set[0] & any_set[3])
         | (any_set[1] & any_set[2]) | (any_set[1] & any_set[3]) | (any_set[2] & any_set[3]);
    return {(|any_set) && !many, !(|any_set)};
  endfunction

  // lane fifo between the address generator and the table
  logic [GROUP_BITS:0]    group_write_ptr;
  logic [GROUP_BITS:0]    group_read_ptr;
  logic [GROUP_DEPTH-1:0][LANES-1:0] group_pending;
  logic [GROUP_DEPTH-1:0][LANES-1:0][47:0] group_addr_store;
  logic [GROUP_DEPTH-1:0][LANES-1:0][63:0] group_data_store;
  logic [GROUP_DEPTH-1:0] group_elem8_store;
  logic [GROUP_DEPTH-1:0] group_end_store;
  logic [GROUP_DEPTH-1:0] group_clk;
  logic                   group_present;
  logic [GROUP_BITS-1:0]  head;

  assign head = group_read_ptr[GROUP_BITS-1:0];
  assign group_present = (group_write_ptr != group_read_ptr);

  for (genvar g = 0; g < GROUP_DEPTH; g++) begin : g_group
    spe_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_valid && group_write_ptr[GROUP_BITS-1:0] == GROUP_BITS'(g)),
      .scan_en   (scan_en),
      .gated_clk (group_clk[g])
    );

    logic [LANES-1:0][47:0] stored_addr;
    logic [LANES-1:0][63:0] stored_data;
    logic                   stored_elem8;
    logic                   stored_end;

    always_ff @(posedge group_clk[g]) begin
      stored_addr <= group_lane_addr;
      stored_data <= group_lane_data;
      stored_elem8 <= group_elem8;
      stored_end <= group_end;
    end

    assign group_addr_store[g] = stored_addr;
    assign group_data_store[g] = stored_data;
    assign group_elem8_store[g] = stored_elem8;
    assign group_end_store[g] = stored_end;
  end

  // head group; its addresses are copied into registers so that no read multiplexer
  // stands in front of the table compare
  logic                         packet_closing;
  logic                         active;
  logic                         group_done;
  logic [LANES-1:0]             placed;
  logic [LANES-1:0]             head_pending;
  logic [LANES-1:0][47:0]       head_addr;
  logic                         head_elem8;
  logic                         head_end;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][41:0]       lane_line;
  logic [LANES-1:0][5:0]        lane_offset;
  logic [LANES-1:0][63:0]       lane_mask;
  logic [GROUP_BITS-1:0]        after_head;
  logic                         after_incoming;

  assign active = group_present && write_space && !packet_closing;
  assign after_head = head + 1'b1;
  assign after_incoming = group_valid && (group_write_ptr[GROUP_BITS-1:0] == after_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pending <= '0;
    end else if (group_done) begin
      head_pending <= after_incoming ? group_lane_valid : group_pending[after_head];
    end else if (!group_present) begin
      head_pending <= group_lane_valid;
    end else if (active) begin
      head_pending <= head_pending & ~placed;
    end
  end

  // the head group is reloaded from its own fifo entry rather than held, because group_done
  // arrives too late for the enable of a clock gate
  always_ff @(posedge clk) begin
    if (group_done) begin
      head_addr <= after_incoming ? group_lane_addr : group_addr_store[after_head];
      head_elem8 <= after_incoming ? group_elem8 : group_elem8_store[after_head];
      head_end <= after_incoming ? group_end : group_end_store[after_head];
    end else if (group_present) begin
      head_addr <= group_addr_store[head];
      head_elem8 <= group_elem8_store[head];
      head_end <= group_end_store[head];
    end else begin
      head_addr <= group_lane_addr;
      head_elem8 <= group_elem8;
      head_end <= group_end;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_valid[k] = active && head_pending[k];
      lane_line[k] = head_addr[k][47:6];
      lane_offset[k] = head_addr[k][5:0];
      lane_mask[k] = (head_elem8 ? 64'hff : 64'hf) << lane_offset[k];
    end
  end

  // open-line table
  logic [ENTRIES-1:0]           entry_open;
  logic [ENTRIES-1:0]           entry_closed;
  logic [ENTRIES-1:0][41:0]     entry_line;
  logic [ENTRIES-1:0][6:0]      entry_slot;
  logic [ENTRIES-1:0][63:0]     entry_mask;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_older;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_closed_before;

  // lanes against the table and against each other
  logic [LANES-1:0][ENTRIES-1:0] hit;
  logic [LANES-1:0]              hit_any;
  logic [LANES-1:0][LANES-1:0]   same_line;
  logic [LANES-1:0]              leader;
  logic [LANES-1:0][LANES-1:0]   leader_of;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        hit[k][e] = entry_open[e] && (entry_line[e] == lane_line[k]);
      end
      hit_any[k] = |hit[k];
    end
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        same_line[j][k] = (j < k) && (lane_line[j] == lane_line[k]);
      end
    end
    for (int k = 0; k < LANES; k++) begin
      leader[k] = lane_valid[k];
      for (int j = 0; j < k; j++) begin
        if (lane_valid[j] && same_line[j][k]) begin
          leader[k] = 1'b0;
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        leader_of[k][j] = leader[j] && ((j == k) || same_line[j][k]);
      end
    end
  end

  // lines to open, at most two a cycle
  logic [LANES-1:0]   need;
  logic [LANES-1:0]   need_first;
  logic [LANES-1:0]   need_second;
  logic [ENTRIES-1:0] moving;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] free_second;
  logic [1:0]         slot_ready;
  logic [6:0]         slot_offered [2];
  logic               open_first;
  logic               open_second;

  always_comb begin
    need = leader & ~hit_any;
    need_first = '0;
    need_second = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (need[k]) begin
        need_second = need_first;
        need_first = '0;
        need_first[k] = 1'b1;
      end
    end
    entry_free = ~entry_open & ~entry_closed;
    free_first = '0;
    free_second = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_second = free_first;
        free_first = '0;
        free_first[e] = 1'b1;
      end
    end
    open_first = (|need_first) && (|free_first) && slot_ready[0];
    open_second = open_first && (|need_second) && (|free_second) && slot_ready[1];
  end

  // lanes placed this cycle and their slots
  logic [LANES-1:0]      group_first;
  logic [LANES-1:0]      group_second;
  logic [LANES-1:0][6:0] lane_slot;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      group_first[k] = lane_valid[k] && open_first && (|(leader_of[k] & need_first));
      group_second[k] = lane_valid[k] && open_second && (|(leader_of[k] & need_second));
      placed[k] = lane_valid[k] && (hit_any[k] || group_first[k] || group_second[k]);
      lane_slot[k] = group_first[k] ? slot_offered[0] : slot_offered[1];
      for (int e = 0; e < ENTRIES; e++) begin
        if (hit[k][e]) begin
          lane_slot[k] = entry_slot[e];
        end
      end
    end
  end

  // a packet's lines close in the cycle after its last group, with the table idle
  logic packet_end;

  // the group is done when its new lines fit the entries and slots on offer. the needs are
  // counted in two halves that saturate at three, since the head registers reload on it
  logic [1:0] can_open;
  logic [1:0] need_low;
  logic [1:0] need_high;
  logic       need_none;
  logic       need_one;
  logic       need_two;
  logic [7:0] need_padded;

  function automatic logic [1:0] count_four(input logic [3:0] bits);
    logic [2:0] sum;
    sum = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  always_comb begin
    can_open = 2'd0;
    if ((|free_first) && slot_ready[0]) begin
      can_open = ((|free_second) && slot_ready[1]) ? 2'd2 : 2'd1;
    end
    need_padded = 8'(need);
    need_low = count_four(need_padded[3:0]);
    need_high = count_four(need_padded[7:4]);
    need_none = (need_low == 2'd0) && (need_high == 2'd0);
    need_one = ((need_low == 2'd0) || (need_high == 2'd0)) && (need_low != 2'd2) && (need_high != 2'd2) && (need_low != 2'd3) && (need_high != 2'd3);
    need_two = (need_low != 2'd3) && (need_high != 2'd3) && !(need_low[1] && need_high != 2'd0) && !(need_high[1] && need_low != 2'd0);
  end

  assign group_done = active && (need_none || (need_one && can_open != 2'd0) || (need_two && can_open == 2'd2));
  assign packet_end = group_done && head_end;

  // oldest open lines, for eviction
  logic [ENTRIES-1:0] oldest_first;
  logic [ENTRIES-1:0] oldest_second;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [15:0] elder;
      logic [1:0]  elder_count;
      for (int j = 0; j < ENTRIES; j++) begin
        elder[j] = entry_open[j] && entry_older[j][i];
      end
      elder_count = none_or_one(elder);
      oldest_first[i] = entry_open[i] && elder_count[0];
      oldest_second[i] = entry_open[i] && elder_count[1];
    end
  end

  // a new line with every entry open closes the oldest lines in the next cycle
  logic [1:0]         evict_request;
  logic [1:0]         next_evict_request;
  logic [ENTRIES-1:0] evict;

  // the table is full after this cycle's allocation when no entry is closed and every free
  // entry, at most two, is taken. this is worked out from the count of needs, because the
  // allocation itself comes too late in the cycle
  logic [3:0] need_count;
  logic [1:0] free_count;
  logic       full_if_none;
  logic       full_if_one;
  logic       full_if_two;

  always_comb begin
    need_count = '0;
    for (int k = 0; k < LANES; k++) begin
      need_count = need_count + 4'(need[k]);
    end
    free_count = (|free_first) ? ((|free_second) ? 2'd2 : 2'd1) : 2'd0;
    if (|(entry_free & ~free_first & ~free_second)) begin
      free_count = 2'd3;
    end
    full_if_none = (evict_request == 2'd0) && !(|entry_closed) && (free_count == 2'd0);
    full_if_one = (evict_request == 2'd0) && !(|entry_closed) && (free_count == 2'd1) && (can_open != 2'd0);
    full_if_two = (evict_request == 2'd0) && !(|entry_closed) && (free_count == 2'd2) && (can_open == 2'd2);

    next_evict_request = 2'd0;
    if (full_if_none && need_count != 4'd0) begin
      next_evict_request = (need_count == 4'd1) ? 2'd1 : 2'd2;
    end
    if (full_if_one && need_count >= 4'd2) begin
      next_evict_request = (need_count == 4'd2) ? 2'd1 : 2'd2;
    end
    if (full_if_two && need_count >= 4'd3) begin
      next_evict_request = (need_count == 4'd3) ? 2'd1 : 2'd2;
    end

    evict = '0;
    if (evict_request != 2'd0) begin
      evict = oldest_first;
    end
    if (evict_request == 2'd2) begin
      evict = evict | oldest_second;
    end
  end

  // table update
  logic [ENTRIES-1:0][63:0] next_mask;
  logic [ENTRIES-1:0]       allocate_first;
  logic [ENTRIES-1:0]       allocate_second;
  logic [ENTRIES-1:0]       open_now;
  logic [ENTRIES-1:0]       close_now;
  logic [ENTRIES-1:0]       entry_full;
  logic [41:0]              first_line;
  logic [41:0]              second_line;

  always_comb begin
    first_line = '0;
    second_line = '0;
    for (int k = 0; k < LANES; k++) begin
      if (need_first[k]) begin
        first_line = lane_line[k];
      end
      if (need_second[k]) begin
        second_line = lane_line[k];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      allocate_first[e] = open_first && free_first[e];
      allocate_second[e] = open_second && free_second[e];
      open_now[e] = entry_open[e] || allocate_first[e] || allocate_second[e];
    end
  end

  // byte masks follow one cycle behind the table, so the lanes' entries are registered first
  logic [LANES-1:0][ENTRIES-1:0] lane_entry;
  logic [LANES-1:0][ENTRIES-1:0] lane_entry_q;
  logic [LANES-1:0][63:0]        lane_mask_q;
  logic [ENTRIES-1:0]            allocated_q;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_entry[k] = lane_valid[k] ? hit[k] : '0;
      if (group_first[k]) begin
        lane_entry[k] = lane_entry[k] | free_first;
      end
      if (group_second[k]) begin
        lane_entry[k] = lane_entry[k] | free_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_entry_q <= '0;
      allocated_q <= '0;
    end else begin
      lane_entry_q <= lane_entry;
      allocated_q <= allocate_first | allocate_second;
    end
  end

  always_ff @(posedge clk) begin
    lane_mask_q <= lane_mask;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      next_mask[e] = allocated_q[e] ? 64'd0 : entry_mask[e];
      for (int k = 0; k < LANES; k++) begin
        if (lane_entry_q[k][e]) begin
          next_mask[e] = next_mask[e] | lane_mask_q[k];
        end
      end
      entry_full[e] = !allocated_q[e] && (&entry_mask[e]);
      close_now[e] = entry_open[e] && (entry_full[e] || packet_closing || evict[e]);
    end
  end

  // age order of allocation
  logic [ENTRIES-1:0][ENTRIES-1:0] next_older;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        logic new_i;
        logic new_j;
        new_i = allocate_first[i] || allocate_second[i];
        new_j = allocate_first[j] || allocate_second[j];
        if (i == j) begin
          next_older[i][j] = 1'b0;
        end else if (new_i && new_j) begin
          next_older[i][j] = allocate_first[i];
        end else if (new_i) begin
          next_older[i][j] = 1'b0;
        end else if (new_j) begin
          next_older[i][j] = 1'b1;
        end else begin
          next_older[i][j] = entry_older[i][j];
        end
      end
    end
  end

  // close order; lines closing together go oldest first
  logic [ENTRIES-1:0] still_closed;
  logic [ENTRIES-1:0][ENTRIES-1:0] next_closed_before;

  always_comb begin
    still_closed = entry_closed & ~moving;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i == j) begin
          next_closed_before[i][j] = 1'b0;
        end else if (close_now[i] && close_now[j]) begin
          next_closed_before[i][j] = entry_older[i][j];
        end else if (close_now[j]) begin
          next_closed_before[i][j] = 1'b1;
        end else if (close_now[i]) begin
          next_closed_before[i][j] = 1'b0;
        end else begin
          next_closed_before[i][j] = entry_closed_before[i][j];
        end
      end
    end
  end

  // closed lines move to the drain queue, two a cycle, in close order
  logic [ENTRIES-1:0] move_first;
  logic [ENTRIES-1:0] move_second;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [15:0] ahead;
      logic [1:0]  ahead_count;
      for (int j = 0; j < ENTRIES; j++) begin
        ahead[j] = entry_closed[j] && entry_closed_before[j][i];
      end
      ahead_count = none_or_one(ahead);
      move_first[i] = entry_closed[i] && ahead_count[0] && (close_space != 2'd0);
      move_second[i] = entry_closed[i] && ahead_count[1] && (close_space == 2'd2);
    end
    moving = move_first | move_second;
    close_valid[0] = |move_first;
    close_valid[1] = |move_second;
    close_line = '0;
    close_slot = '0;
    close_strobe = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (move_first[e]) begin
        close_line[0] = entry_line[e];
        close_slot[0] = entry_slot[e];
        close_strobe[0] = next_mask[e];
      end
      if (move_second[e]) begin
        close_line[1] = entry_line[e];
        close_slot[1] = entry_slot[e];
        close_strobe[1] = next_mask[e];
      end
    end
  end

  // table registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_open <= '0;
      entry_closed <= '0;
      evict_request <= '0;
      packet_closing <= 1'b0;
    end else begin
      entry_open <= open_now & ~close_now;
      entry_closed <= close_now | still_closed;
      evict_request <= next_evict_request;
      packet_closing <= packet_end;
    end
  end

  always_ff @(posedge clk) begin
    entry_mask <= next_mask;
    entry_older <= next_older;
    entry_closed_before <= next_closed_before;
  end

  // a free entry takes the line and slot it would be given whether or not it opens, because
  // its contents count only once entry_open is set and the allocation comes late
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (free_first[e]) begin
        entry_line[e] <= first_line;
        entry_slot[e] <= slot_offered[0];
      end else if (free_second[e]) begin
        entry_line[e] <= second_line;
        entry_slot[e] <= slot_offered[1];
      end
    end
  end

  // slot free list
  spe_scatter_slot_list u_slot_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (slot_ready),
    .ready_slot    (slot_offered),
    .take          ({open_second, open_first}),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // lane fifo pointers; a group leaves when all its lanes are placed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write_ptr <= '0;
      group_read_ptr <= '0;
      group_pending <= '0;
    end else begin
      if (group_valid) begin
        group_write_ptr <= group_write_ptr + 1'b1;
        group_pending[group_write_ptr[GROUP_BITS-1:0]] <= group_lane_valid;
      end
      if (group_done) begin
        group_read_ptr <= group_read_ptr + 1'b1;
      end
    end
  end

  assign group_taken = group_done;
  assign slot_opened = {open_second, open_first};
  assign slot_opened_id = slot_offered;

  // writes toward the banks; the data is written whenever the table runs, and only the
  // late commit of a group with placed lanes moves the queue's pointer. a group places a
  // lane exactly when a valid lane hits or the first new line opens
  always_comb begin
    write_valid = active;
    write_commit = (|(lane_valid & hit_any)) || open_first;
    write_lane_valid = placed;
    write_lane_slot = lane_slot;
    write_same_line = same_line;
    for (int k = 0; k < LANES; k++) begin
      write_lane_bank[k] = lane_offset[k][5:3];
      write_lane_strobe[k] = head_elem8 ? 8'hff : (lane_offset[k][2] ? 8'hf0 : 8'h0f);
      write_lane_data[k] = group_data_store[head][k];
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

  property p_group_overflow;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      group_valid |-> (group_write_ptr - group_read_ptr) < (GROUP_BITS + 1)'(GROUP_DEPTH);
  endproperty
  assert property (p_group_overflow);

  for (genvar k = 0; k < LANES; k++) begin : g_lane_check
    property p_one_hit;
      @(posedge clk) disable iff (!rst_n || !reset_seen)
        $onehot0(hit[k]);
    endproperty
    assert property (p_one_hit);
  end

  property p_open_not_closed;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (entry_open & entry_closed) == '0;
  endproperty
  assert property (p_open_not_closed);

`endif

endmodule
