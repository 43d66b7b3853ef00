module spe_axi_master #(
  parameter int QUEUE_LINES = 10
) (
  input  logic         clk,
  input  logic         rst_n,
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

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // output queue
  // Every chain line is written into the queue, also when it goes on to the output register at once. The
  // queue learns of a load one cycle late (load_q), so the ready inputs reach only the output registers.
  logic [QUEUE_LINES-1:0][1:0]   queue_id_q;
  logic [QUEUE_LINES-1:0][41:0]  queue_addr_q;
  logic [QUEUE_LINES-1:0][511:0] queue_data_q;
  logic [QUEUE_LINES-1:0][63:0]  queue_strb_q;
  logic [QUEUE_LINES-1:0]        queue_clk;
  logic [QUEUE_LINES-1:0]        write_select_q;
  logic [QUEUE_LINES-1:0]        read_select_q;
  logic [QUEUE_LINES-1:0]        head_select;
  logic [COUNT_BITS-1:0]         queue_count_q;
  logic                          load_q;
  logic                          queue_empty;
  logic [1:0]                    queue_head_id;
  logic [41:0]                   queue_head_addr;
  logic [511:0]                  queue_head_data;
  logic [63:0]                   queue_head_strb;

  // lines stored and not yet loaded: the count less the load of the last cycle
  assign queue_empty = queue_count_q == COUNT_BITS'(load_q);
  assign head_select = load_q ? {read_select_q[QUEUE_LINES-2:0], read_select_q[QUEUE_LINES-1]} : read_select_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_select_q <= QUEUE_LINES'(1);
      read_select_q <= QUEUE_LINES'(1);
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + COUNT_BITS'(chain_valid) - COUNT_BITS'(load_q);
      if (chain_valid) begin
        write_select_q <= {write_select_q[QUEUE_LINES-2:0], write_select_q[QUEUE_LINES-1]};
      end
      if (load_q) begin
        read_select_q <= {read_select_q[QUEUE_LINES-2:0], read_select_q[QUEUE_LINES-1]};
      end
    end
  end

  always_comb begin
    queue_head_id = '0;
    queue_head_addr = '0;
    queue_head_data = '0;
    queue_head_strb = '0;
    for (int entry = 0; entry < QUEUE_LINES; entry++) begin
      queue_head_id = queue_head_id | (queue_id_q[entry] & {2{head_select[entry]}});
      queue_head_addr = queue_head_addr | (queue_addr_q[entry] & {42{head_select[entry]}});
      queue_head_data = queue_head_data | (queue_data_q[entry] & {512{head_select[entry]}});
      queue_head_strb = queue_head_strb | (queue_strb_q[entry] & {64{head_select[entry]}});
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

  // output registers, loaded straight from the ready inputs
  logic         aw_valid_q;
  logic         w_valid_q;
  logic         aw_free;
  logic         w_free;
  logic         output_load;
  logic         aw_clk;
  logic         w_clk;
  logic [1:0]   aw_id_q;
  logic [41:0]  aw_addr_q;
  logic [511:0] w_data_q;
  logic [63:0]  w_strb_q;

  assign aw_free = ~aw_valid_q | m_axi_awready;
  assign w_free = ~w_valid_q | m_axi_wready;
  assign output_load = aw_free & w_free & (chain_valid | ~queue_empty);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      aw_valid_q <= output_load | ~aw_free;
      w_valid_q <= output_load | ~w_free;
      load_q <= output_load;
    end
  end

  spe_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  spe_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  // the loaded line comes from the chain only when the queue is empty
  always_ff @(posedge aw_clk) begin
    aw_id_q <= queue_empty ? chain_id : queue_head_id;
    aw_addr_q <= queue_empty ? chain_addr : queue_head_addr;
  end

  always_ff @(posedge w_clk) begin
    w_data_q <= queue_empty ? chain_data : queue_head_data;
    w_strb_q <= queue_empty ? chain_strb : queue_head_strb;
  end

  assign m_axi_awvalid = aw_valid_q;
  assign m_axi_awid = aw_id_q;
  assign m_axi_awaddr = {aw_addr_q, 6'd0};
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wvalid = w_valid_q;
  assign m_axi_wdata = w_data_q;
  assign m_axi_wstrb = w_strb_q;
  assign m_axi_wlast = 1'b1;

  // release, write and response events
  // A line's place in the queue is released when it moves to the output register.
  logic bready_q;
  logic release_q;
  logic written_q;
  logic error_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      bready_q <= 1'b0;
      release_q <= 1'b0;
      written_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      release_q <= output_load;
      written_q <= aw_valid_q & m_axi_awready;
      error_q <= m_axi_bvalid & bready_q & (m_axi_bresp != 2'd0);
    end
  end

  assign m_axi_bready = bready_q;
  assign line_release = release_q;
  assign line_written = written_q;
  assign response_error = error_q;

`ifndef SYNTHESIS
  // checks
  longint unsigned loaded_q;
  longint unsigned aw_count_q;
  longint unsigned w_count_q;

  always_ff @(posedge clk) begin
    if (reset_n_q !== 1'b1) begin
      loaded_q <= 0;
      aw_count_q <= 0;
      w_count_q <= 0;
    end else begin
      loaded_q <= loaded_q + longint'(output_load);
      aw_count_q <= aw_count_q + longint'(aw_valid_q && m_axi_awready);
      w_count_q <= w_count_q + longint'(w_valid_q && m_axi_wready);
      assert (!(chain_valid && queue_count_q - COUNT_BITS'(load_q) == COUNT_BITS'(QUEUE_LINES)))
        else $error("output queue overflow");
      assert (loaded_q - aw_count_q == longint'(aw_valid_q))
        else $error("address of a line written twice or lost");
      assert (loaded_q - w_count_q == longint'(w_valid_q))
        else $error("data of a line written twice or lost");
      assert (!(output_load && (aw_valid_q && !m_axi_awready || w_valid_q && !m_axi_wready)))
        else $error("line loaded over one still offered");
    end
  end
`endif

endmodule
