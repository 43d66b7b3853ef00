module spe_held_valid_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic         head_desc,
  input  logic         head_last,
  input  logic [511:0] head_data,
  input  logic         group_taken
);

  logic [7:0]   ctx_lookup_index;
  logic         ctx_lookup_active;
  logic         ctx_read;
  logic         ctx_read_slot;
  logic [255:0] ctx_read_data;
  logic         ctx_active_set;
  logic         ctx_active_clear;
  logic [7:0]   ctx_active_index;
  logic         ctx_write;
  logic [7:0]   ctx_write_index;
  logic [255:0] ctx_write_data;

  logic             head_pop;
  logic             group_valid;
  logic [7:0]       group_lane_valid;
  logic [7:0][47:0] group_lane_addr;
  logic [7:0][63:0] group_lane_data;
  logic             group_elem8;
  logic             group_end;
  logic [4:0]       stat;

  spe_scatter_context_store u_context_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_index  (ctx_lookup_index),
    .lookup_active (ctx_lookup_active),
    .active_set    (ctx_active_set),
    .active_clear  (ctx_active_clear),
    .active_index  (ctx_active_index),
    .read_slot     (ctx_read_slot),
    .read          (ctx_read),
    .read_data     (ctx_read_data),
    .write         (ctx_write),
    .write_index   (ctx_write_index),
    .write_data    (ctx_write_data)
  );

  spe_scatter_generator #(
    .LANES         (8),
    .GROUP_CREDITS (4)
  ) u_generator (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_desc         (head_desc),
    .head_last         (head_last),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .ctx_lookup_index  (ctx_lookup_index),
    .ctx_lookup_active (ctx_lookup_active),
    .ctx_read          (ctx_read),
    .ctx_read_slot     (ctx_read_slot),
    .ctx_read_data     (ctx_read_data),
    .ctx_active_set    (ctx_active_set),
    .ctx_active_clear  (ctx_active_clear),
    .ctx_active_index  (ctx_active_index),
    .ctx_write         (ctx_write),
    .ctx_write_index   (ctx_write_index),
    .ctx_write_data    (ctx_write_data),
    .group_taken       (group_taken),
    .group_valid       (group_valid),
    .group_lane_valid  (group_lane_valid),
    .group_lane_addr   (group_lane_addr),
    .group_lane_data   (group_lane_data),
    .group_elem8       (group_elem8),
    .group_end         (group_end),
    .stat_put_done     (stat[0]),
    .stat_err_proto    (stat[1]),
    .stat_err_gen      (stat[2]),
    .stat_err_align    (stat[3]),
    .stat_err_overrun  (stat[4])
  );

  // the fifo head is left free, so any packet sequence is covered
  always_comb begin
    if (rst_n) begin
      assert (u_generator.held_valid || (u_context_store.context_active == '0 && !u_context_store.update_set));
    end
  end

endmodule
