module spe_scatter #(
  parameter int LANES = spe_pkg::LANES_DEFAULT
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         bus_valid,
  input  logic         bus_desc,
  input  logic         bus_last,
  input  logic [511:0] bus_data,
  output logic         credit_return,
  output logic         line_req,
  input  logic         line_grant,
  output logic         line_valid,
  output logic [41:0]  line_addr,
  output logic [511:0] line_data,
  output logic [63:0]  line_strb,
  output logic         stat_put_done,
  output logic         stat_err_proto,
  output logic         stat_err_gen,
  output logic         stat_err_align,
  output logic         stat_err_overrun
);

  localparam int GROUP_DEPTH = 4;

  if (LANES < 4 || LANES > 8) begin : g_lanes_range
    $error("LANES must be 4 to 8");
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

  // the reset pin drives one register, which fans out to the partition
  logic         rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // input registers
  logic         in_valid_q;
  logic         in_desc_q;
  logic         in_last_q;
  logic [511:0] in_data_q;
  logic         in_grant_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_grant_q <= 1'b0;
    end else begin
      in_valid_q <= bus_valid;
      in_grant_q <= line_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    in_desc_q <= bus_desc;
    in_last_q <= bus_last;
    in_data_q <= bus_data;
  end

  // input fifo
  logic         head_valid;
  logic [513:0] head_entry;
  logic         head_pop;

  spe_scatter_input_fifo #(
    .WIDTH (514)
  ) u_input_fifo (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (in_valid_q),
    .push_data     ({in_last_q, in_desc_q, in_data_q}),
    .head_valid    (head_valid),
    .head_data     (head_entry),
    .pop           (head_pop),
    .credit_return (credit_return)
  );

  // context store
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

  spe_scatter_context_store u_context_store (
    .clk           (core_clk),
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

  // address generator and lanes
  logic                   group_taken;
  logic                   group_valid;
  logic [LANES-1:0]       group_lane_valid;
  logic [LANES-1:0][47:0] group_lane_addr;
  logic [LANES-1:0][63:0] group_lane_data;
  logic                   group_elem8;
  logic                   group_end;

  spe_scatter_generator #(
    .LANES         (LANES),
    .GROUP_CREDITS (GROUP_DEPTH)
  ) u_generator (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_desc         (head_entry[512]),
    .head_last         (head_entry[513]),
    .head_data         (head_entry[511:0]),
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
    .stat_put_done     (stat_put_done),
    .stat_err_proto    (stat_err_proto),
    .stat_err_gen      (stat_err_gen),
    .stat_err_align    (stat_err_align),
    .stat_err_overrun  (stat_err_overrun)
  );

  // open-line table
  logic                        write_space;
  logic                        write_valid;
  logic                        write_commit;
  logic [LANES-1:0]            write_lane_valid;
  logic [LANES-1:0][6:0]       write_lane_slot;
  logic [LANES-1:0][2:0]       write_lane_bank;
  logic [LANES-1:0][7:0]       write_lane_strobe;
  logic [LANES-1:0][63:0]      write_lane_data;
  logic [LANES-1:0][LANES-1:0] write_same_line;
  logic [1:0]                  close_space;
  logic [1:0]                  close_valid;
  logic [1:0][41:0]            close_line;
  logic [1:0][6:0]             close_slot;
  logic [1:0][63:0]            close_strobe;
  logic                        release_valid;
  logic [6:0]                  release_slot;
  logic [1:0]                  slot_opened;
  logic [6:0]                  slot_opened_id [2];

  spe_scatter_line_table #(
    .LANES       (LANES),
    .GROUP_DEPTH (GROUP_DEPTH)
  ) u_line_table (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .group_valid       (group_valid),
    .group_lane_valid  (group_lane_valid),
    .group_lane_addr   (group_lane_addr),
    .group_lane_data   (group_lane_data),
    .group_elem8       (group_elem8),
    .group_end         (group_end),
    .group_taken       (group_taken),
    .write_space       (write_space),
    .write_valid       (write_valid),
    .write_commit      (write_commit),
    .write_lane_valid  (write_lane_valid),
    .write_lane_slot   (write_lane_slot),
    .write_lane_bank   (write_lane_bank),
    .write_lane_strobe (write_lane_strobe),
    .write_lane_data   (write_lane_data),
    .write_same_line   (write_same_line),
    .close_space       (close_space),
    .close_valid       (close_valid),
    .close_line        (close_line),
    .close_slot        (close_slot),
    .close_strobe      (close_strobe),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .slot_opened       (slot_opened),
    .slot_opened_id    (slot_opened_id)
  );

  // bank crossbar
  logic [7:0]       bank_write;
  logic [7:0][6:0]  bank_slot;
  logic [7:0][7:0]  bank_strobe;
  logic [7:0][63:0] bank_data;
  logic [6:0]       query_slot;
  logic             query_pending;

  spe_scatter_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .write_space       (write_space),
    .write_valid       (write_valid),
    .write_commit      (write_commit),
    .write_lane_valid  (write_lane_valid),
    .write_lane_slot   (write_lane_slot),
    .write_lane_bank   (write_lane_bank),
    .write_lane_strobe (write_lane_strobe),
    .write_lane_data   (write_lane_data),
    .write_same_line   (write_same_line),
    .bank_write        (bank_write),
    .bank_slot         (bank_slot),
    .bank_strobe       (bank_strobe),
    .bank_data         (bank_data),
    .query_slot        (query_slot),
    .query_pending     (query_pending)
  );

  // combining buffer
  logic         buffer_read;
  logic [6:0]   buffer_slot;
  logic [511:0] buffer_data;

  spe_scatter_combine_buffer u_combine_buffer (
    .clk          (core_clk),
    .write        (bank_write),
    .write_slot   (bank_slot),
    .write_strobe (bank_strobe),
    .write_data   (bank_data),
    .read         (buffer_read),
    .read_slot    (buffer_slot),
    .read_data    (buffer_data)
  );

  // drain
  logic announce_now;

  spe_scatter_drain u_drain (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .close_space   (close_space),
    .close_valid   (close_valid),
    .close_line    (close_line),
    .close_slot    (close_slot),
    .close_strobe  (close_strobe),
    .query_slot    (query_slot),
    .query_pending (query_pending),
    .grant         (in_grant_q),
    .announce      (line_req),
    .announce_now  (announce_now),
    .buffer_read   (buffer_read),
    .buffer_slot   (buffer_slot),
    .buffer_data   (buffer_data),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .line_valid    (line_valid),
    .line_addr     (line_addr),
    .line_data     (line_data),
    .line_strb     (line_strb)
  );

  // no bank write may reach a slot that is free or already announced
  logic [127:0] slot_live;
  logic [127:0] slot_announced;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_live <= '0;
      slot_announced <= '0;
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (slot_opened[0] && slot_opened_id[0] == 7'(s)) begin
          slot_live[s] <= 1'b1;
          slot_announced[s] <= 1'b0;
        end else if (slot_opened[1] && slot_opened_id[1] == 7'(s)) begin
          slot_live[s] <= 1'b1;
          slot_announced[s] <= 1'b0;
        end else if (release_valid && release_slot == 7'(s)) begin
          slot_live[s] <= 1'b0;
        end else if (announce_now && query_slot == 7'(s)) begin
          slot_announced[s] <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // checks start once rst_n has been low for 8 edges, by which the logic behind it is reset too: a random
  // start state can hold rst_n high, or low for a few edges, before the first reset
  logic reset_seen = 1'b0;
  logic [3:0] reset_low_q = '0;
  always_ff @(posedge core_clk) begin
    if (rst_n !== 1'b0) begin
      reset_low_q <= '0;
    end else if (reset_low_q != 4'd8) begin
      reset_low_q <= reset_low_q + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    property p_write_to_live_slot;
      @(posedge core_clk) disable iff (!rst_n || !reset_seen)
        bank_write[b] |-> slot_live[bank_slot[b]] && !slot_announced[bank_slot[b]];
    endproperty
    assert property (p_write_to_live_slot);
  end

`endif

endmodule
