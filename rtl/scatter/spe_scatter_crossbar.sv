module spe_scatter_crossbar #(
  parameter int LANES = spe_pkg::LANES_DEFAULT,
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  output logic                         write_space,
  input  logic                         write_valid,
  input  logic                         write_commit,
  input  logic [LANES-1:0]             write_lane_valid,
  input  logic [LANES-1:0][6:0]        write_lane_slot,
  input  logic [LANES-1:0][2:0]        write_lane_bank,
  input  logic [LANES-1:0][7:0]        write_lane_strobe,
  input  logic [LANES-1:0][63:0]       write_lane_data,
  input  logic [LANES-1:0][LANES-1:0]  write_same_line,

  output logic [7:0]                   bank_write,
  output logic [7:0][6:0]              bank_slot,
  output logic [7:0][7:0]              bank_strobe,
  output logic [7:0][63:0]             bank_data,

  input  logic [6:0]                   query_slot,
  output logic                         query_pending
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // queue of placed groups
  logic [PTR_BITS:0]                             write_ptr;
  logic [PTR_BITS:0]                             read_ptr;
  logic [DEPTH-1:0][LANES-1:0]                   queue_pending;
  logic [DEPTH-1:0][LANES-1:0][6:0]              queue_slot;
  logic [DEPTH-1:0][LANES-1:0][2:0]              queue_bank;
  logic [DEPTH-1:0][LANES-1:0][7:0]              queue_strobe;
  logic [DEPTH-1:0][LANES-1:0][63:0]             queue_data;
  logic [DEPTH-1:0][LANES-1:0][LANES-1:0]        queue_same_line;
  logic [PTR_BITS:0]                             count;
  logic [PTR_BITS-1:0]                           head;
  logic                                          present;

  assign count = write_ptr - read_ptr;
  assign head = read_ptr[PTR_BITS-1:0];
  assign present = (count != '0);

  always_ff @(posedge clk) begin
    if (write_valid) begin
      queue_slot[write_ptr[PTR_BITS-1:0]] <= write_lane_slot;
      queue_bank[write_ptr[PTR_BITS-1:0]] <= write_lane_bank;
      queue_strobe[write_ptr[PTR_BITS-1:0]] <= write_lane_strobe;
      queue_data[write_ptr[PTR_BITS-1:0]] <= write_lane_data;
      queue_same_line[write_ptr[PTR_BITS-1:0]] <= write_same_line;
    end
  end

  // per bank: the first waiting lane and every lane of the same line
  logic [LANES-1:0]            pending;
  logic [7:0][LANES-1:0]       select;
  logic [LANES-1:0]            issued;
  logic [7:0]                  next_write;
  logic [7:0][6:0]             next_slot;
  logic [7:0][7:0]             next_strobe;
  logic [7:0][63:0]            next_data;

  always_comb begin
    pending = present ? queue_pending[head] : '0;
    issued = '0;
    for (int b = 0; b < 8; b++) begin
      logic found;
      logic [LANES-1:0] first;
      found = 1'b0;
      first = '0;
      for (int k = 0; k < LANES; k++) begin
        if (!found && pending[k] && queue_bank[head][k] == 3'(b)) begin
          found = 1'b1;
          first[k] = 1'b1;
        end
      end
      for (int k = 0; k < LANES; k++) begin
        select[b][k] = first[k];
        for (int j = 0; j < k; j++) begin
          if (first[j] && queue_same_line[head][j][k] && pending[k] && queue_bank[head][k] == 3'(b)) begin
            select[b][k] = 1'b1;
          end
        end
      end
      issued = issued | select[b];
      next_write[b] = found;
      next_slot[b] = '0;
      next_strobe[b] = '0;
      next_data[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (first[k]) begin
          next_slot[b] = queue_slot[head][k];
        end
      end
      // later lanes win on a byte
      for (int k = 0; k < LANES; k++) begin
        if (select[b][k]) begin
          next_strobe[b] = next_strobe[b] | queue_strobe[head][k];
          for (int i = 0; i < 8; i++) begin
            if (queue_strobe[head][k][i]) begin
              next_data[b][8*i +: 8] = queue_data[head][k][8*i +: 8];
            end
          end
        end
      end
    end
  end

  logic group_finished;
  logic [PTR_BITS:0] next_count;

  assign group_finished = present && ((pending & ~issued) == '0);
  // counts a group for every cycle the table runs, committed or not, so the late commit stays
  // off this register; an uncommitted cycle hides one place for one cycle
  assign next_count = count + (PTR_BITS + 1)'(write_valid) - (PTR_BITS + 1)'(group_finished);

  // registered, since the table's whole cycle hangs on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_space <= 1'b1;
    end else begin
      write_space <= (next_count != (PTR_BITS + 1)'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_pending <= '0;
      bank_write <= '0;
    end else begin
      if (present) begin
        queue_pending[head] <= pending & ~issued;
      end
      // the lanes are written in every cycle the table runs, since an uncommitted cycle places
      // none, so the late commit moves only the pointer
      if (write_valid) begin
        queue_pending[write_ptr[PTR_BITS-1:0]] <= write_lane_valid;
      end
      if (write_valid && write_commit) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (group_finished) begin
        read_ptr <= read_ptr + 1'b1;
      end
      bank_write <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_slot <= next_slot;
    bank_strobe <= next_strobe;
    bank_data <= next_data;
  end

  // writes of a slot still on their way to the banks
  always_comb begin
    query_pending = 1'b0;
    for (int q = 0; q < DEPTH; q++) begin
      for (int k = 0; k < LANES; k++) begin
        if (queue_pending[q][k] && queue_slot[q][k] == query_slot) begin
          query_pending = 1'b1;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (bank_write[b] && bank_slot[b] == query_slot) begin
        query_pending = 1'b1;
      end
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

  property p_no_push_when_full;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      write_valid |-> write_space;
  endproperty
  assert property (p_no_push_when_full);

`endif

endmodule
