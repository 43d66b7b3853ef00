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

  // output queue
  logic [QUEUE_LINES-1:0][1:0]   queue_id_q;
  logic [QUEUE_LINES-1:0][41:0]  queue_addr_q;
  logic [QUEUE_LINES-1:0][511:0] queue_data_q;
  logic [QUEUE_LINES-1:0][63:0]  queue_strb_q;
  logic [QUEUE_LINES-1:0]        queue_clk;
  logic [QUEUE_LINES-1:0]        write_select_q;
  logic [QUEUE_LINES-1:0]        read_select_q;
  logic [COUNT_BITS-1:0]         queue_count_q;
  logic                          queue_empty;
  logic [1:0]                    queue_head_id;
  logic [41:0]                   queue_head_addr;
  logic [511:0]                  queue_head_data;
  logic [63:0]                   queue_head_strb;
  logic                          enqueue;
  logic                          dequeue;

  // output registers
  logic         aw_valid_q;
  logic         w_valid_q;
  logic         aw_free;
  logic         w_free;
  logic         output_load;
  logic         bypass;
  logic         aw_clk;
  logic         w_clk;
  logic [1:0]   aw_id_q;
  logic [41:0]  aw_addr_q;
  logic [511:0] w_data_q;
  logic [63:0]  w_strb_q;

  // the ready inputs go straight into the load enables, so a handshake is never seen late
  assign aw_free = ~aw_valid_q | m_axi_awready;
  assign w_free = ~w_valid_q | m_axi_wready;
  assign queue_empty = queue_count_q == '0;
  assign output_load = aw_free & w_free & (chain_valid | ~queue_empty);
  assign bypass = output_load & queue_empty;
  assign enqueue = chain_valid & ~bypass;
  assign dequeue = output_load & ~queue_empty;

  // one-hot pointers and precomputed counts keep the ready inputs a few gates away from every register
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;

  assign count_up = queue_count_q + 1'b1;
  assign count_down = queue_count_q - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= QUEUE_LINES'(1);
      read_select_q <= QUEUE_LINES'(1);
      queue_count_q <= '0;
    end else begin
      if (enqueue && !dequeue) begin
        queue_count_q <= count_up;
      end else if (dequeue && !enqueue) begin
        queue_count_q <= count_down;
      end
      if (enqueue) begin
        write_select_q <= {write_select_q[QUEUE_LINES-2:0], write_select_q[QUEUE_LINES-1]};
      end
      if (dequeue) begin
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
      queue_head_id = queue_head_id | (queue_id_q[entry] & {2{read_select_q[entry]}});
      queue_head_addr = queue_head_addr | (queue_addr_q[entry] & {42{read_select_q[entry]}});
      queue_head_data = queue_head_data | (queue_data_q[entry] & {512{read_select_q[entry]}});
      queue_head_strb = queue_head_strb | (queue_strb_q[entry] & {64{read_select_q[entry]}});
    end
  end

  for (genvar entry = 0; entry < QUEUE_LINES; entry++) begin : g_entry
    spe_clock_gate u_gate (
      .clk       (clk),
      .enable    (enqueue & write_select_q[entry]),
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= output_load | ~aw_free;
      w_valid_q <= output_load | ~w_free;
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
  logic bready_q;
  logic release_q;
  logic written_q;
  logic error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      release_q <= 1'b0;
      written_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      release_q <= (aw_valid_q | w_valid_q) & aw_free & w_free;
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
    if (rst_n !== 1'b1) begin
      loaded_q <= 0;
      aw_count_q <= 0;
      w_count_q <= 0;
    end else begin
      loaded_q <= loaded_q + longint'(output_load);
      aw_count_q <= aw_count_q + longint'(aw_valid_q && m_axi_awready);
      w_count_q <= w_count_q + longint'(w_valid_q && m_axi_wready);
      assert (!(enqueue && !dequeue && queue_count_q == COUNT_BITS'(QUEUE_LINES)))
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
