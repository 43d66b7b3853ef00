module spe_scatter_slot_list (
  input  logic       clk,
  input  logic       rst_n,

  output logic [1:0] ready,
  output logic [6:0] ready_slot [2],
  input  logic [1:0] take,

  input  logic       release_valid,
  input  logic [6:0] release_slot
);

  localparam int SLOTS = spe_pkg::SLOTS;

  // free slots not yet offered, and the lowest and highest of them
  logic [SLOTS-1:0] free_map;
  logic [SLOTS-1:0] below;
  logic [SLOTS-1:0] above;
  logic [SLOTS-1:0] lowest_bit;
  logic [SLOTS-1:0] highest_bit;
  logic [6:0]       lowest;
  logic [6:0]       highest;
  logic             any_free;
  logic             two_free;

  always_comb begin
    below = free_map << 1;
    above = free_map >> 1;
    for (int d = 1; d < SLOTS; d = d * 2) begin
      below = below | (below << d);
      above = above | (above >> d);
    end
    lowest_bit = free_map & ~below;
    highest_bit = free_map & ~above;
    lowest = '0;
    highest = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (lowest_bit[i]) begin
        lowest = lowest | 7'(i);
      end
      if (highest_bit[i]) begin
        highest = highest | 7'(i);
      end
    end
    any_free = |free_map;
    two_free = |(free_map & below);
  end

  // offered slots wait in a queue of four, refilled from the map by the count of the
  // last cycle. the take arrives late in the cycle, so it is only registered here and
  // applied to the read pointer and count in the next cycle
  logic [3:0][6:0] offered;
  logic [1:0]      read_ptr;
  logic [1:0]      write_ptr;
  logic [2:0]      count;
  logic [1:0]      taken;
  logic [1:0]      head_ptr;
  logic [2:0]      waiting;
  logic [1:0]      claim;
  logic [2:0]      refill;

  always_comb begin
    head_ptr = read_ptr + 2'(taken[0]) + 2'(taken[1]);
    waiting = count - 3'(taken[0]) - 3'(taken[1]);
    claim = '0;
    if (waiting <= 3'd2) begin
      claim[0] = any_free;
      claim[1] = two_free;
    end else if (waiting == 3'd3) begin
      claim[0] = any_free;
    end
    refill = waiting + 3'(claim[0]) + 3'(claim[1]);
  end

  assign ready[0] = (waiting != 3'd0);
  assign ready[1] = (waiting >= 3'd2);
  assign ready_slot[0] = offered[head_ptr];
  assign ready_slot[1] = offered[head_ptr + 2'd1];

  always_ff @(posedge clk) begin
    if (claim[0]) begin
      offered[write_ptr] <= lowest;
    end
    if (claim[1]) begin
      offered[write_ptr + 2'd1] <= highest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      taken <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if ((claim[0] && lowest_bit[i]) || (claim[1] && highest_bit[i])) begin
          free_map[i] <= 1'b0;
        end else if (release_valid && release_slot == 7'(i)) begin
          free_map[i] <= 1'b1;
        end
      end
      write_ptr <= write_ptr + 2'(claim[0]) + 2'(claim[1]);
      read_ptr <= head_ptr;
      count <= refill;
      taken <= take;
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

  property p_release_in_use;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      release_valid |-> !free_map[release_slot];
  endproperty
  assert property (p_release_in_use);

  property p_take_first;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      take[0] |-> ready[0];
  endproperty
  assert property (p_take_first);

  property p_take_second;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      take[1] |-> (ready[1] && take[0]);
  endproperty
  assert property (p_take_second);

`endif

endmodule
