module spe_axi_master #(
  parameter int QUEUE_LINES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,

  input  logic         chain_valid,
  input  logic [1:0]   chain_id,
  input  logic [41:0]  chain_addr,
  input  logic [511:0] chain_data,
  input  logic [63:0]  chain_strb,
  output logic         line_release,
  output logic         line_written,
  output logic         response_error,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [1:0]   m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp
);

  localparam int COUNT_BITS = $clog2(QUEUE_LINES + 1);
  localparam int DATA_SLICES = 8;

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // output queue
  // Every chain line is written into the queue, and the output registers load only from the queue. The queue
  // learns of a load one cycle late (loaded), so the ready inputs reach only the output registers.
  logic [QUEUE_LINES-1:0][1:0]   queue_id_q;
  logic [QUEUE_LINES-1:0][41:0]  queue_addr_q;
  logic [QUEUE_LINES-1:0][511:0] queue_data_q;
  logic [QUEUE_LINES-1:0][63:0]  queue_strb_q;
  logic [QUEUE_LINES-1:0]        queue_clk;
  logic [QUEUE_LINES-1:0]        write_select_q;
  logic [COUNT_BITS-1:0]         queue_count_q;
  logic                          loaded;
  logic                          head_valid;

  // lines stored and not yet loaded: the count less the load of the last cycle
  assign head_valid = queue_count_q != COUNT_BITS'(loaded);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_select_q <= QUEUE_LINES'(1);
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + COUNT_BITS'(chain_valid) - COUNT_BITS'(loaded);
      if (chain_valid) begin
        write_select_q <= {write_select_q[QUEUE_LINES-2:0], write_select_q[QUEUE_LINES-1]};
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_LINES; entry++) begin : g_entry
    spe_clock_gate u_gate (
      .clk       (clk),
      .enable    (chain_valid & write_select_q[entry]),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[entry])
    );

    logic [1:0]   id_q;
    logic [41:0]  addr_q;
    logic [511:0] data_q;
    logic [63:0]  strb_q;

    always_ff @(posedge queue_clk[entry]) begin
      id_q <= chain_id;
      addr_q <= chain_addr;
      data_q <= chain_data;
      strb_q <= chain_strb;
    end

    assign queue_id_q[entry] = id_q;
    assign queue_addr_q[entry] = addr_q;
    assign queue_data_q[entry] = data_q;
    assign queue_strb_q[entry] = strb_q;
  end

  // output registers, enabled straight from the ready inputs
  // The output register is split into groups of 44 to 64 bits, each with its own clock gate and its own copy of
  // the read pointer, which advances on the same gated clock. The ready inputs then reach only the gate enables
  // and the valid registers, and every data input is a queue select by a local register.
  logic aw_valid_q;
  logic w_valid_q;
  logic aw_free;
  logic w_free;
  logic output_load;
  logic load_enable;

  assign aw_free = ~aw_valid_q | m_axi_awready;
  assign w_free = ~w_valid_q | m_axi_wready;
  assign output_load = aw_free & w_free & head_valid;
  assign load_enable = output_load | ~reset_n_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= output_load | ~aw_free;
      w_valid_q <= output_load | ~w_free;
    end
  end

  // address group
  logic                   aw_clk;
  logic [QUEUE_LINES-1:0] aw_read_select_q;
  logic                   aw_load_toggle_q;
  logic [1:0]             aw_id_q;
  logic [41:0]            aw_addr_q;
  logic [1:0]             aw_head_id;
  logic [41:0]            aw_head_addr;

  spe_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_comb begin
    aw_head_id = '0;
    aw_head_addr = '0;
    for (int entry = 0; entry < QUEUE_LINES; entry++) begin
      aw_head_id = aw_head_id | (queue_id_q[entry] & {2{aw_read_select_q[entry]}});
      aw_head_addr = aw_head_addr | (queue_addr_q[entry] & {42{aw_read_select_q[entry]}});
    end
  end

  always_ff @(posedge aw_clk) begin
    if (!reset_n_q) begin
      aw_read_select_q <= QUEUE_LINES'(1);
      aw_load_toggle_q <= 1'b0;
    end else begin
      aw_read_select_q <= {aw_read_select_q[QUEUE_LINES-2:0], aw_read_select_q[QUEUE_LINES-1]};
      aw_load_toggle_q <= ~aw_load_toggle_q;
    end
    aw_id_q <= aw_head_id;
    aw_addr_q <= aw_head_addr;
  end

  // data groups
  logic [511:0] w_data;

  for (genvar slice = 0; slice < DATA_SLICES; slice++) begin : w_slice
    logic                   slice_clk;
    logic [QUEUE_LINES-1:0] read_select_q;
    logic [63:0]            head_data;
    logic [63:0]            data_q;

    spe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_enable),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_comb begin
      head_data = '0;
      for (int entry = 0; entry < QUEUE_LINES; entry++) begin
        head_data = head_data | (queue_data_q[entry][64*slice +: 64] & {64{read_select_q[entry]}});
      end
    end

    always_ff @(posedge slice_clk) begin
      if (!reset_n_q) begin
        read_select_q <= QUEUE_LINES'(1);
      end else begin
        read_select_q <= {read_select_q[QUEUE_LINES-2:0], read_select_q[QUEUE_LINES-1]};
      end
      data_q <= head_data;
    end

    assign w_data[64*slice +: 64] = data_q;

`ifndef SYNTHESIS
    // the same start as the checks below, for this slice
    logic slice_reset_seen = 1'b0;
    logic [3:0] slice_reset_low_q = '0;
    always_ff @(posedge clk) begin
      if (reset_n_q !== 1'b0) begin
        slice_reset_low_q <= '0;
      end else if (slice_reset_low_q != 4'd8) begin
        slice_reset_low_q <= slice_reset_low_q + 4'd1;
      end else begin
        slice_reset_seen <= 1'b1;
      end
    end
    always_ff @(posedge clk) begin
      if (slice_reset_seen && reset_n_q === 1'b1) begin
        assert (read_select_q == aw_read_select_q)
          else $error("read pointer copies differ");
      end
    end
`endif
  end

  // strobe group
  logic                   w_clk;
  logic [QUEUE_LINES-1:0] w_read_select_q;
  logic [63:0]            w_strb_q;
  logic [63:0]            w_head_strb;

  spe_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_comb begin
    w_head_strb = '0;
    for (int entry = 0; entry < QUEUE_LINES; entry++) begin
      w_head_strb = w_head_strb | (queue_strb_q[entry] & {64{w_read_select_q[entry]}});
    end
  end

  always_ff @(posedge w_clk) begin
    if (!reset_n_q) begin
      w_read_select_q <= QUEUE_LINES'(1);
    end else begin
      w_read_select_q <= {w_read_select_q[QUEUE_LINES-2:0], w_read_select_q[QUEUE_LINES-1]};
    end
    w_strb_q <= w_head_strb;
  end

  // The valids are gated with the ARESETn pin itself, because the reset pipeline clears their registers only at
  // edge R0+5 and no scan flop of the kit has an asynchronous clear. The registers are clear well before a reset
  // of the minimum length ends, so no valid rises with the pin.
  assign m_axi_awvalid = aw_valid_q & aresetn;
  assign m_axi_awid = aw_id_q;
  assign m_axi_awaddr = {aw_addr_q, 6'd0};
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wvalid = w_valid_q & aresetn;
  assign m_axi_wdata = w_data;
  assign m_axi_wstrb = w_strb_q;
  assign m_axi_wlast = 1'b1;

  // handshakes seen one cycle late
  // The address group's toggle flips on every load. Comparing it with a plain copy gives the load one cycle
  // later, and an address that was offered and then dropped or replaced was taken. While scan_en opens every
  // gate the toggle runs freely, so no load is counted then or in the cycle after.
  logic load_seen_q;
  logic aw_offered_q;
  logic scan_en_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      load_seen_q <= 1'b0;
      aw_offered_q <= 1'b0;
    end else begin
      load_seen_q <= aw_load_toggle_q;
      aw_offered_q <= aw_valid_q;
    end
    scan_en_q <= scan_en;
  end

  assign loaded = (aw_load_toggle_q ^ load_seen_q) & ~scan_en & ~scan_en_q;

  // release, write and response events
  // A line's place in the queue is released in the cycle after it moves to the output register.
  logic bready_q;
  logic error_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      bready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      error_q <= m_axi_bvalid & bready_q & (m_axi_bresp != 2'd0);
    end
  end

  assign m_axi_bready = bready_q;
  assign line_release = loaded;
  assign line_written = aw_offered_q & (~aw_valid_q | loaded);
  assign response_error = error_q;

`ifndef SYNTHESIS
  // checks
  // a random start state can hold reset_n_q high before the first reset, so the checks start once it has
  // been low for 8 edges, by which the partitions behind it are reset too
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

  longint unsigned loaded_q;
  longint unsigned aw_count_q;
  longint unsigned w_count_q;
  logic            load_q;
  logic            aw_taken_q;

  always_ff @(posedge clk) begin
    if (reset_n_q !== 1'b1 || !reset_seen) begin
      loaded_q <= 0;
      aw_count_q <= 0;
      w_count_q <= 0;
      load_q <= 1'b0;
      aw_taken_q <= 1'b0;
    end else begin
      loaded_q <= loaded_q + longint'(output_load);
      aw_count_q <= aw_count_q + longint'(aw_valid_q && m_axi_awready);
      w_count_q <= w_count_q + longint'(w_valid_q && m_axi_wready);
      load_q <= output_load;
      aw_taken_q <= aw_valid_q && m_axi_awready;
      assert (!(chain_valid && queue_count_q - COUNT_BITS'(loaded) == COUNT_BITS'(QUEUE_LINES)))
        else $error("output queue overflow");
      assert (loaded_q - aw_count_q == longint'(aw_valid_q))
        else $error("address of a line written twice or lost");
      assert (loaded_q - w_count_q == longint'(w_valid_q))
        else $error("data of a line written twice or lost");
      assert (!(output_load && (aw_valid_q && !m_axi_awready || w_valid_q && !m_axi_wready)))
        else $error("line loaded over one still offered");
      assert (loaded == load_q && line_written == aw_taken_q)
        else $error("late handshake differs from the ready inputs");
      assert (w_read_select_q == aw_read_select_q)
        else $error("read pointer copies differ");
    end
  end
`endif

endmodule
