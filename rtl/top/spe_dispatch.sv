module spe_dispatch
  import spe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_rst_n,
  input  logic            scan_en,

  input  logic            link_valid,
  output logic            link_ready,
  input  logic [511:0]    link_data,
  input  logic            link_last,

  output logic [3:0]      bus_valid,
  output logic            bus_near_desc,
  output logic            bus_near_last,
  output logic [511:0]    bus_near_data,
  output logic            bus_far_desc,
  output logic            bus_far_last,
  output logic [511:0]    bus_far_data,
  input  logic [3:0]      credit_return,

  input  logic            gen_read_request,
  input  logic            table_read_request,
  input  logic            commit_write_request,
  input  logic [9:0]      host_entry,
  input  logic [1:0]      host_column,
  input  logic [255:0]    host_write_data,
  output logic            gen_read_go,
  output logic            table_read_go,
  output logic            commit_write_go,
  output logic [255:0]    table_row_data,
  input  logic [1:0]      host_row,
  input  logic [2:0]      host_word,
  output logic [31:0]     host_word_data,

  output logic            packet_pulse,
  output logic            empty_pulse,
  output logic            length_pulse
);

  localparam int SKID_DEPTH = 3;
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);

  // ingress register
  logic         link_ready_q;
  logic         link_take;
  logic         expect_header_q;
  logic         ingress_valid_q;
  logic         ingress_header_q;
  logic         ingress_last_q;
  logic [511:0] ingress_data_q;
  logic         ingress_clk;

  assign link_take = link_valid & link_ready_q;
  assign link_ready = link_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
      expect_header_q <= 1'b1;
    end else begin
      ingress_valid_q <= link_take;
      if (link_take) begin
        expect_header_q <= link_last;
      end
    end
  end

  spe_clock_gate u_ingress_gate (
    .clk       (clk),
    .enable    (link_take),
    .scan_en   (scan_en),
    .gated_clk (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_header_q <= expect_header_q;
    ingress_last_q <= link_last;
    ingress_data_q <= link_data;
  end

  // skid buffer, one-hot pointers
  logic [SKID_BITS-1:0]            skid_count_q;
  logic [SKID_DEPTH-1:0]           skid_read_q;
  logic [SKID_DEPTH-1:0]           skid_write_q;
  logic [SKID_DEPTH-1:0]           skid_header_q;
  logic [SKID_DEPTH-1:0]           skid_last_q;
  logic [SKID_DEPTH-1:0][511:0]    skid_data_q;
  logic [SKID_DEPTH-1:0]           skid_clk;
  logic                            from_skid;
  logic                            skid_push;
  logic                            skid_pop;
  logic [SKID_BITS-1:0]            skid_count_next;

  // oldest beat not yet in stage 1
  logic         candidate_valid;
  logic         candidate_header;
  logic         candidate_last;
  logic [511:0] candidate_data;
  logic         candidate_drop;
  logic         candidate_read;
  logic [511:0] skid_head_data;

  always_comb begin
    skid_head_data = '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      skid_head_data = skid_head_data | (skid_data_q[entry] & {512{skid_read_q[entry]}});
    end
  end

  assign from_skid = skid_count_q != '0;
  assign candidate_data = from_skid ? skid_head_data : ingress_data_q;

  // the header fields that steer the table port and the stalls are selected by a one-hot copy of the read
  // pointer (skid entries, then the ingress register), apart from the 512-bit select
  localparam int FIELD_BITS = HDR_BEATS_LSB + 7;

  logic [SKID_DEPTH:0]  field_select_q;
  logic [FIELD_BITS-1:0] candidate_fields;

  always_comb begin
    candidate_header = ingress_header_q & field_select_q[SKID_DEPTH];
    candidate_last = ingress_last_q & field_select_q[SKID_DEPTH];
    candidate_fields = ingress_data_q[FIELD_BITS-1:0] & {FIELD_BITS{field_select_q[SKID_DEPTH]}};
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      candidate_header = candidate_header | (skid_header_q[entry] & field_select_q[entry]);
      candidate_last = candidate_last | (skid_last_q[entry] & field_select_q[entry]);
      candidate_fields = candidate_fields | (skid_data_q[entry][FIELD_BITS-1:0] & {FIELD_BITS{field_select_q[entry]}});
    end
  end

  assign candidate_valid = ~field_select_q[SKID_DEPTH] | ingress_valid_q;
  assign candidate_drop = candidate_header & candidate_last;
  assign candidate_read = candidate_header & ~candidate_last;

  // pipeline control
  // launch_q is the credit check of stage 2 made one cycle ahead, so every stall below starts at a register.
  logic       stage1_valid_q;
  logic       stage1_header_q;
  logic       stage1_last_q;
  logic [1:0] stage1_partition_q;
  logic       stage2_valid_q;
  logic       stage2_header_q;
  logic       stage2_last_q;
  logic [1:0] stage2_partition_q;
  logic       launch_q;
  logic       launch;
  logic [3:0] credit_returned_q;
  logic [3:0] credit_ready_next;
  logic [3:0][FIFO_DEPTH-1:0] credit_level_q;
  logic [3:0][FIFO_DEPTH-1:0] credit_level_next;
  logic       stage2_free;
  logic       stage1_free;
  logic       stage1_held_header;
  logic       take;
  logic       stage1_load;
  logic       header_read;
  logic       port_idle;
  logic [SKID_DEPTH-1:0] commit_wait_q;

  assign launch = launch_q;
  assign stage2_free = ~stage2_valid_q | launch_q;
  assign stage1_free = ~stage1_valid_q | stage2_free;

  // a header that stays in stage 1 still needs its banks' read data, so the port is closed to the host
  assign stage1_held_header = stage1_valid_q & stage1_header_q & ~stage2_free;
  assign commit_write_go = commit_write_request & ~stage1_held_header & ~commit_wait_q[0];

  assign take = candidate_valid & stage1_free & ~(candidate_read & commit_write_go);
  assign stage1_load = take & ~candidate_drop;
  assign header_read = take & candidate_read;

  // host reads wait while any header is next in line, so the bank address never depends on the stall logic
  assign port_idle = ~(candidate_valid & candidate_read) & ~stage1_held_header;
  assign gen_read_go = gen_read_request & port_idle;
  assign table_read_go = table_read_request & port_idle;

  assign skid_pop = from_skid & take;
  assign skid_push = ingress_valid_q & (from_skid | ~take);
  assign skid_count_next = skid_count_q + SKID_BITS'(skid_push) - SKID_BITS'(skid_pop);

  // link_ready counts every beat that may still need a skid entry: those stored, the one in the ingress
  // register and the one that can arrive before link_ready falls. It reads registers only, so it costs
  // the skid buffer a third entry.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_ready_q <= 1'b0;
    end else begin
      link_ready_q <= ({1'b0, skid_count_q} + (SKID_BITS + 1)'(ingress_valid_q) + (SKID_BITS + 1)'(link_ready_q))
                    < (SKID_BITS + 1)'(SKID_DEPTH);
    end
  end

  // beats queued ahead of a commit, as a thermometer code
  // A commit waits until every beat that was in the ingress register or the skid buffer when its request
  // arrived has entered stage 1, because a header among them may have been taken before the word 7 write.
  // Later beats are not counted, so headers cannot hold a commit back, and link_ready keeps the queue to
  // SKID_DEPTH beats.
  logic                  gen_read_request_q;
  logic                  commit_arrival;
  logic [SKID_DEPTH-1:0] queue_level;
  logic [SKID_DEPTH-1:0] commit_wait_kept;

  assign commit_arrival = gen_read_request & ~gen_read_request_q;

  always_comb begin
    for (int k = 0; k < SKID_DEPTH; k++) begin
      queue_level[k] = ({1'b0, skid_count_q} + (SKID_BITS + 1)'(ingress_valid_q)) > (SKID_BITS + 1)'(k);
    end
  end

  assign commit_wait_kept = commit_arrival ? queue_level : commit_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_read_request_q <= 1'b0;
      commit_wait_q <= '0;
    end else begin
      gen_read_request_q <= gen_read_request;
      commit_wait_q <= take ? (commit_wait_kept >> 1) : commit_wait_kept;
    end
  end

  logic [SKID_DEPTH-1:0] skid_read_next;

  assign skid_read_next = skid_pop ? {skid_read_q[SKID_DEPTH-2:0], skid_read_q[SKID_DEPTH-1]} : skid_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= '0;
      skid_read_q <= SKID_DEPTH'(1);
      skid_write_q <= SKID_DEPTH'(1);
      field_select_q <= {1'b1, SKID_DEPTH'(0)};
    end else begin
      skid_count_q <= skid_count_next;
      skid_read_q <= skid_read_next;
      if (skid_push) begin
        skid_write_q <= {skid_write_q[SKID_DEPTH-2:0], skid_write_q[SKID_DEPTH-1]};
      end
      field_select_q <= (skid_count_next != '0) ? {1'b0, skid_read_next} : {1'b1, SKID_DEPTH'(0)};
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    spe_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_push & skid_write_q[entry]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[entry])
    );

    logic         header_q;
    logic         last_q;
    logic [511:0] data_q;

    always_ff @(posedge skid_clk[entry]) begin
      header_q <= ingress_header_q;
      last_q <= ingress_last_q;
      data_q <= ingress_data_q;
    end

    assign skid_header_q[entry] = header_q;
    assign skid_last_q[entry] = last_q;
    assign skid_data_q[entry] = data_q;
  end

  // header parser
  logic [1:0] packet_partition_q;
  logic [6:0] expected_beats_q;
  logic [6:0] received_beats_q;
  logic [7:0] received_next;
  logic       packet_pulse_q;
  logic       empty_pulse_q;
  logic       length_pulse_q;

  assign received_next = {1'b0, received_beats_q} + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_partition_q <= 2'd0;
      expected_beats_q <= 7'd0;
      received_beats_q <= 7'd0;
      packet_pulse_q <= 1'b0;
      empty_pulse_q <= 1'b0;
      length_pulse_q <= 1'b0;
    end else begin
      packet_pulse_q <= take & candidate_header;
      empty_pulse_q <= take & candidate_drop;
      length_pulse_q <= take & ~candidate_header & candidate_last & (received_next != {1'b0, expected_beats_q});
      if (take & candidate_header) begin
        packet_partition_q <= candidate_fields[HDR_PUT_LSB +: 2];
        expected_beats_q <= candidate_fields[HDR_BEATS_LSB +: 7];
        received_beats_q <= 7'd0;
      end else if (take & ~received_next[7]) begin
        received_beats_q <= received_next[6:0];
      end
    end
  end

  assign packet_pulse = packet_pulse_q;
  assign empty_pulse = empty_pulse_q;
  assign length_pulse = length_pulse_q;

  // table port, edge 1
  logic [9:0]      bank_address_q;
  logic [9:0]      port_entry;
  logic [3:0][3:0] bank_enable;
  logic [3:0]      row_write;

  // an idle port holds its address so the bank inputs do not follow the payload
  // a commit that still waits for queued headers leaves the port to them
  always_comb begin
    port_entry = bank_address_q;
    if (commit_write_request & ~commit_wait_q[0]) begin
      port_entry = host_entry;
    end else if (candidate_valid & candidate_read) begin
      port_entry = candidate_fields[HDR_TEMPLATE_LSB +: 10];
    end else if (gen_read_request | table_read_request | commit_write_request) begin
      port_entry = host_entry;
    end
  end

  // the header and the host never use the port in one cycle, so each enable decodes its own row
  logic [1:0] header_row;

  assign header_row = candidate_fields[HDR_TEMPLATE_LSB + 8 +: 2];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_write[row] = commit_write_go & (host_entry[9:8] == 2'(row));
      for (int col = 0; col < 4; col++) begin
        bank_enable[row][col] = (header_read & (header_row == 2'(row)))
                              | ((host_entry[9:8] == 2'(row))
                               & (commit_write_go
                                | (gen_read_go & (col == 0))
                                | (table_read_go & (host_column == 2'(col)))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_read | gen_read_go | table_read_go | commit_write_go) begin
      bank_address_q <= port_entry;
    end
  end

  spe_template_table u_template_table (
    .clk            (clk),
    .bank_enable    (bank_enable),
    .row_write      (row_write),
    .address        (port_entry[7:0]),
    .write_data     (host_write_data),
    .read_row       (bank_address_q[9:8]),
    .read_data      (table_row_data),
    .host_row       (host_row),
    .host_word      (host_word),
    .host_word_data (host_word_data)
  );

  // stage 1
  logic [511:0] stage1_data_q;
  logic         stage1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else if (stage1_free) begin
      stage1_valid_q <= stage1_load;
    end
  end

  spe_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stage1_load),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_header_q <= candidate_header;
    stage1_last_q <= candidate_last;
    stage1_partition_q <= candidate_header ? candidate_fields[HDR_PUT_LSB +: 2] : packet_partition_q;
    stage1_data_q <= candidate_data;
  end

  // template register, edge 2
  logic [255:0] template_q;
  logic         template_clk;

  spe_clock_gate u_template_gate (
    .clk       (clk),
    .enable    (stage1_valid_q & stage1_header_q & stage2_free),
    .scan_en   (scan_en),
    .gated_clk (template_clk)
  );

  always_ff @(posedge template_clk) begin
    template_q <= table_row_data;
  end

  // stage 2, beside the template register
  // A header is laid out here as its descriptor, with the offset in the base field, so that only the
  // base addition is left in front of the descriptor register.
  logic [511:0] stage2_data_q;
  logic         stage2_clk;
  logic [511:0] header_layout;
  logic         stage2_valid_next;
  logic [1:0]   stage2_partition_next;

  always_comb begin
    header_layout = '0;
    header_layout[TPL_BASE_LSB +: ADDR_BITS] = stage1_data_q[HDR_OFFSET_LSB +: ADDR_BITS];
    header_layout[DSC_PUT_LSB +: 10] = stage1_data_q[HDR_PUT_LSB +: 10];
    header_layout[DSC_KIND_LSB +: 2] = stage1_data_q[HDR_KIND_LSB +: 2];
    header_layout[DSC_BEATS_LSB +: 7] = stage1_data_q[HDR_BEATS_LSB +: 7];
  end

  assign stage2_valid_next = stage2_free ? stage1_valid_q : stage2_valid_q;
  assign stage2_partition_next = (stage2_free & stage1_valid_q) ? stage1_partition_q : stage2_partition_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      launch_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage2_valid_next;
      launch_q <= stage2_valid_next & credit_ready_next[stage2_partition_next];
    end
  end

  spe_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid_q & stage2_free),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_header_q <= stage1_header_q;
    stage2_last_q <= stage1_last_q;
    stage2_partition_q <= stage1_partition_q;
    stage2_data_q <= stage1_header_q ? header_layout : stage1_data_q;
  end

  // descriptor register, edge 3
  localparam int PREFIX_LEVELS = $clog2(ADDR_BITS);

  logic [PREFIX_LEVELS:0][ADDR_BITS-1:0] carry_generate;
  logic [PREFIX_LEVELS:0][ADDR_BITS-1:0] carry_propagate;
  logic [ADDR_BITS-1:0]                  base_sum;
  logic [511:0]                descriptor;
  logic [3:0]                  desc_valid_q;
  logic                        desc_header_q;
  logic                        desc_last_q;
  logic [511:0]                desc_data_q;
  logic                        desc_clk;

  // base + offset as a Kogge-Stone prefix adder
  // Written out gate by gate because synthesis, which cannot see the wire to the descriptor register,
  // otherwise spends the cycle on a partly rippled adder.
  assign carry_generate[0] = template_q[ADDR_BITS-1:0] & stage2_data_q[ADDR_BITS-1:0];
  assign carry_propagate[0] = template_q[ADDR_BITS-1:0] ^ stage2_data_q[ADDR_BITS-1:0];

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    for (genvar position = 0; position < ADDR_BITS; position++) begin : g_position
      if (position >= (1 << level)) begin : g_combine
        assign carry_generate[level+1][position] = carry_generate[level][position]
                                                 | (carry_propagate[level][position]
                                                  & carry_generate[level][position - (1 << level)]);
        assign carry_propagate[level+1][position] = carry_propagate[level][position]
                                                  & carry_propagate[level][position - (1 << level)];
      end else begin : g_pass
        assign carry_generate[level+1][position] = carry_generate[level][position];
        assign carry_propagate[level+1][position] = carry_propagate[level][position];
      end
    end
  end

  assign base_sum = carry_propagate[0] ^ {carry_generate[PREFIX_LEVELS][ADDR_BITS-2:0], 1'b0};
  assign descriptor = {stage2_data_q[511:TEMPLATE_BITS], template_q[TEMPLATE_BITS-1:ADDR_BITS], base_sum};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        desc_valid_q[p] <= launch & (stage2_partition_q == 2'(p));
      end
    end
  end

  spe_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_header_q <= stage2_header_q;
    desc_last_q <= stage2_last_q;
    desc_data_q <= stage2_header_q ? descriptor : stage2_data_q;
  end

  // repeater register at the east end of P1, edge 4
  logic [3:2]   repeat_valid_q;
  logic         repeat_header_q;
  logic         repeat_last_q;
  logic [511:0] repeat_data_q;
  logic         repeat_clk;

  // the repeater and the returned-credit registers stand far from the reset tree, so they have no reset
  // and are cleared instead by loading every cycle from registers that are reset
  always_ff @(posedge clk) begin
    repeat_valid_q <= desc_valid_q[3:2];
  end

  spe_clock_gate u_repeat_gate (
    .clk       (clk),
    .enable    (desc_valid_q[2] | desc_valid_q[3]),
    .scan_en   (scan_en),
    .gated_clk (repeat_clk)
  );

  always_ff @(posedge repeat_clk) begin
    repeat_header_q <= desc_header_q;
    repeat_last_q <= desc_last_q;
    repeat_data_q <= desc_data_q;
  end

  assign bus_valid = {repeat_valid_q, desc_valid_q[1:0]};
  assign bus_near_desc = desc_header_q;
  assign bus_near_last = desc_last_q;
  assign bus_near_data = desc_data_q;
  assign bus_far_desc = repeat_header_q;
  assign bus_far_last = repeat_last_q;
  assign bus_far_data = repeat_data_q;

  // credits come back through one register each, below P0 and P1 and at the east end of P1 for P2 and P3
  // Each partition's credits are held as a thermometer code (bit k set while more than k credits remain),
  // because a returned credit arrives late from far along the strip and must reach launch_q through a gate
  // or two, not through a counter's carry chain.
  logic [3:0][FIFO_DEPTH-1:0] credit_kept;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_kept[p] = (launch & (stage2_partition_q == 2'(p))) ? (credit_level_q[p] >> 1) : credit_level_q[p];
      credit_level_next[p] = credit_returned_q[p] ? {credit_kept[p][FIFO_DEPTH-2:0], 1'b1} : credit_kept[p];
      credit_ready_next[p] = credit_returned_q[p] | credit_kept[p][0];
    end
  end

  always_ff @(posedge clk) begin
    credit_returned_q <= credit_return;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_level_q <= '1;
    end else begin
      credit_level_q <= credit_level_next;
    end
  end

`ifndef SYNTHESIS
  // checks
  logic stall_cycle;
  longint unsigned cycle_q;
  longint unsigned stall_total_q;
  longint unsigned header_start[$];
  longint unsigned header_allowance[$];

  // a stall cycle delays every beat behind the stalled one by at most one cycle
  assign stall_cycle = (stage2_valid_q & ~launch_q)
                     | (candidate_valid & candidate_read & stage1_free & commit_write_go);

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

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1 || !reset_seen) begin
      cycle_q <= 0;
      stall_total_q <= 0;
      header_start.delete();
      header_allowance.delete();
    end else begin
      cycle_q <= cycle_q + 1;
      stall_total_q <= stall_total_q + longint'(stall_cycle);
      assert ($isunknown({template_q[ADDR_BITS-1:0], stage2_data_q[ADDR_BITS-1:0]})
              || base_sum == template_q[ADDR_BITS-1:0] + stage2_data_q[ADDR_BITS-1:0])
        else $error("descriptor base sum wrong");
      assert (field_select_q == (from_skid ? {1'b0, skid_read_q} : {1'b1, SKID_DEPTH'(0)}))
        else $error("header field select differs from the skid read pointer");
      assert (!(skid_push && !skid_pop && skid_count_q == SKID_BITS'(SKID_DEPTH)))
        else $error("skid buffer overflow");
      for (int p = 0; p < 4; p++) begin
        assert (!(credit_returned_q[p] && credit_kept[p][FIFO_DEPTH-1]))
          else $error("partition %0d returned more credits than it was given", p);
        assert ((credit_level_q[p] & (credit_level_q[p] + 1'b1)) == '0)
          else $error("partition %0d credit level is not a thermometer code", p);
      end
      if (ingress_valid_q && ingress_header_q && !ingress_last_q) begin
        header_start.push_back(cycle_q);
        header_allowance.push_back(longint'(skid_count_q) - stall_total_q);
      end
      if (launch && stage2_header_q) begin
        longint unsigned arrival;
        longint unsigned bound;
        assert (header_start.size() > 0)
          else $error("descriptor launched without a header");
        if (header_start.size() > 0) begin
          arrival = cycle_q + 1 + ((stage2_partition_q < 2'd2) ? 1 : 2);
          bound = ((stage2_partition_q < 2'd2) ? 4 : 5) + header_allowance[0] + stall_total_q;
          assert (arrival - header_start[0] <= bound)
            else $error("dispatch bound: descriptor for partition %0d after %0d cycles, bound %0d",
                        stage2_partition_q, arrival - header_start[0], bound);
          void'(header_start.pop_front());
          void'(header_allowance.pop_front());
        end
      end
    end
  end
`endif

endmodule
