module spe_line_collect
  import spe_pkg::*;
#(
  parameter int RESERVED_LINES = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           line_req,
  output logic [3:0]           line_grant,
  input  logic [3:0]           line_valid,
  input  logic [3:0][41:0]     line_addr,
  input  logic [3:0][511:0]    line_data,
  input  logic [3:0][63:0]     line_strb,

  input  logic                 line_release,
  output logic                 chain_valid,
  output logic [1:0]           chain_id,
  output logic [41:0]          chain_addr,
  output logic [511:0]         chain_data,
  output logic [63:0]          chain_strb
);

  localparam int RESERVED_BITS = $clog2(RESERVED_LINES + 1);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // announced lines per partition, counted from a register above each partition
  // the arbiter's inputs, whether a partition has a line and whether the queue has room, are registers
  logic [3:0]      line_req_q;
  logic [3:0][7:0] pending_q;
  logic [3:0][7:0] pending_next;
  logic [3:0]      has_line_q;
  logic [3:0]      grant_now;
  logic            grant_any;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pending_next[p] = pending_q[p] + 8'(line_req_q[p]) - 8'(grant_now[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      line_req_q <= 4'd0;
      pending_q <= '0;
      has_line_q <= 4'd0;
    end else begin
      line_req_q <= line_req;
      pending_q <= pending_next;
      for (int p = 0; p < 4; p++) begin
        has_line_q[p] <= pending_next[p] != 8'd0;
      end
    end
  end

  // room in the output queue, counting lines granted and not yet moved to the output register
  // The release is registered here, beside the arbiter, before it meets the arithmetic.
  logic [RESERVED_BITS-1:0] reserved_q;
  logic [RESERVED_BITS-1:0] reserved_next;
  logic                     released_q;
  logic                     room_q;

  assign reserved_next = reserved_q + RESERVED_BITS'(grant_any) - RESERVED_BITS'(released_q);

  // a release counts for room in the cycle after it arrives, one cycle before the count drops
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      released_q <= 1'b0;
      reserved_q <= '0;
      room_q <= 1'b1;
    end else begin
      released_q <= line_release;
      reserved_q <= reserved_next;
      room_q <= (reserved_next < RESERVED_BITS'(RESERVED_LINES)) | line_release;
    end
  end

  // round robin, one grant a cycle
  logic [1:0] last_grant_q;
  logic [1:0] candidate;

  always_comb begin
    grant_now = 4'd0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant_q + 2'(step);
      if (room_q && has_line_q[candidate] && grant_now == 4'd0) begin
        grant_now[candidate] = 1'b1;
      end
    end
  end

  assign grant_any = grant_now != 4'd0;

  // partition p gets its grant p cycles after the decision, so every line reaches stage 3 eight cycles after it
  logic [3:0] decision_q;
  logic       grant_1_q;
  logic [1:0] grant_2_q;
  logic [2:0] grant_3_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      last_grant_q <= 2'd3;
      decision_q <= 4'd0;
      grant_1_q <= 1'b0;
      grant_2_q <= 2'd0;
      grant_3_q <= 3'd0;
    end else begin
      decision_q <= grant_now;
      for (int p = 0; p < 4; p++) begin
        if (grant_now[p]) begin
          last_grant_q <= 2'(p);
        end
      end
      grant_1_q <= decision_q[1];
      grant_2_q <= {grant_2_q[0], decision_q[2]};
      grant_3_q <= {grant_3_q[1:0], decision_q[3]};
    end
  end

  assign line_grant = {grant_3_q[2], grant_2_q[1], grant_1_q, decision_q[0]};

  // merge stages in the north strip, one above each partition
  logic [3:0]            stage_valid_q;
  logic [3:0]            stage_load;
  logic [3:0]            stage_clk;
  logic [3:0][1:0]       stage_id;
  logic [3:0][41:0]      stage_addr_q;
  logic [3:0][511:0]     stage_data_q;
  logic [3:0][63:0]      stage_strb_q;

  assign stage_load[0] = line_valid[0];
  for (genvar stage = 1; stage < 4; stage++) begin : g_load
    assign stage_load[stage] = line_valid[stage] | stage_valid_q[stage-1];
  end

  // the merge stages have no reset: they load every cycle, so they are empty four cycles after the
  // partitions enter reset, and the strip needs no reset tree along its length
  always_ff @(posedge clk) begin
    stage_valid_q <= stage_load;
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    spe_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );

    if (stage == 0) begin : g_first
      assign stage_id[stage] = 2'd0;

      always_ff @(posedge stage_clk[stage]) begin
        stage_addr_q[stage] <= line_addr[stage];
        stage_data_q[stage] <= line_data[stage];
        stage_strb_q[stage] <= line_strb[stage];
      end
    end else begin : g_merge
      localparam int ID_BITS = $clog2(stage + 1);

      logic [ID_BITS-1:0] id_q;

      assign stage_id[stage] = 2'(id_q);

      // a line in the chain and a line of this partition never meet, so the chain's own valid selects
      always_ff @(posedge stage_clk[stage]) begin
        if (stage_valid_q[stage-1]) begin
          id_q <= ID_BITS'(stage_id[stage-1]);
          stage_addr_q[stage] <= stage_addr_q[stage-1];
          stage_data_q[stage] <= stage_data_q[stage-1];
          stage_strb_q[stage] <= stage_strb_q[stage-1];
        end else begin
          id_q <= ID_BITS'(stage);
          stage_addr_q[stage] <= line_addr[stage];
          stage_data_q[stage] <= line_data[stage];
          stage_strb_q[stage] <= line_strb[stage];
        end
      end
    end
  end

  assign chain_valid = stage_valid_q[3];
  assign chain_id = stage_id[3];
  assign chain_addr = stage_addr_q[3];
  assign chain_data = stage_data_q[3];
  assign chain_strb = stage_strb_q[3];

`ifndef SYNTHESIS
  // checks
  logic [7:0] decision_history_q;
  logic [3:0][3:0] grant_history_q;

  // checks start once reset_n_q has been low for 8 edges, by which the logic behind it is reset too: a random
  // start state can hold reset_n_q high, or low for a few edges, before the first reset
  logic reset_seen = 1'b0;
  logic [3:0] reset_low_q = '0;
  always_ff @(posedge clk) begin
    if (reset_n_q !== 1'b0) begin
      reset_low_q <= '0;
    end else if (reset_low_q != 4'd8) begin
      reset_low_q <= reset_low_q + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n_q !== 1'b1 || !reset_seen) begin
      decision_history_q <= '0;
      grant_history_q <= '0;
    end else begin
      decision_history_q <= {decision_history_q[6:0], decision_q != 4'd0};
      for (int p = 0; p < 4; p++) begin
        grant_history_q[p] <= {grant_history_q[p][2:0], line_grant[p]};
        assert (line_valid[p] == grant_history_q[p][LINE_LATENCY])
          else $error("partition %0d line not %0d edges after its grant", p, LINE_LATENCY);
      end
      for (int stage = 1; stage < 4; stage++) begin
        assert (!(line_valid[stage] && stage_valid_q[stage-1]))
          else $error("two lines meet at merge stage %0d", stage);
      end
      assert (stage_valid_q[3] == decision_history_q[7])
        else $error("line did not reach the master in its slot");
      assert (reserved_q <= RESERVED_BITS'(RESERVED_LINES))
        else $error("more lines granted than the output queue holds");
    end
  end
`endif

endmodule
