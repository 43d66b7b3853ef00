module spe_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import spe_pkg::*;
  import spe_model_pkg::*;

  localparam real CORE_PERIOD = 0.711;
  localparam real FABRIC_PERIOD = 1.25;
  localparam int DISPATCH_LIMIT = 6;

  // one entry in each row of the table
  localparam int TEMPLATE_INDEX [PARTITIONS] = '{100, 361, 622, 883};

  // expected edges from the ingress register to each partition's input register
  localparam int DISPATCH_EDGES [PARTITIONS] = '{4, 4, 5, 5};

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #(0.317);
    forever #(FABRIC_PERIOD / 2.0) hclk = !hclk;
  end

  logic         link_valid = 1'b0;
  logic         link_ready;
  beat_t        link_data = '0;
  logic         link_last = 1'b0;
  logic         m_axi_awvalid;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // the AXI4 slave holds both readies high and answers every write at once
  logic m_axi_bvalid = 1'b0;

  always @(posedge core_clk) begin
    m_axi_bvalid <= core_rst_n && m_axi_awvalid;
  end

  spe_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (38'd0),
    .scan_out      (),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .link_data     (link_data),
    .link_last     (link_last),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (2'b00),
    .m_axi_bresp   (2'b00),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  spe_latency_probes probe ();

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("error: %0.3f ns %s", $realtime, message);
  endfunction

  // edge counter; every probe below samples the registers as they stand after an edge
  longint edge_count = 0;

  always @(posedge core_clk) begin
    #(0.01);
    edge_count = edge_count + 1;
  end

  // inputs are driven 50 ps after an edge and outputs read 150 ps before the next, so the
  // tasks never race the design's registers at an edge

  // ahb single transfers

  task automatic ahb_transfer(bit write, logic [31:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit ready;
    @(posedge hclk);
    #(0.05);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge hclk);
    #(0.05);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do begin
      #(FABRIC_PERIOD - 0.15);
      ready = ahb_hreadyout;
      rdata = ahb_hrdata;
      error = ahb_hresp;
      @(posedge hclk);
      #(0.05);
    end while (!ready);
  endtask

  task automatic commit(int index, template_t value);
    logic [31:0] rdata;
    bit error;
    for (int w = 0; w < 8; w++) begin
      ahb_transfer(1, {17'h0, 10'(index), 3'(w), 2'b00}, value[32*w +: 32], rdata, error);
      if (error) begin
        fail($sformatf("template %0d word %0d answered ERROR", index, w));
      end
    end
  endtask

  // link beats, each held until taken
  task automatic offer_beat(beat_t data, logic last, output longint taken_edge);
    bit ready;
    link_valid = 1'b1;
    link_data = data;
    link_last = last;
    do begin
      #(CORE_PERIOD - 0.15);
      ready = link_ready;
      @(posedge core_clk);
      #(0.05);
    end while (!ready);
    taken_edge = edge_count;
    link_valid = 1'b0;
    link_last = 1'b0;
  endtask

  task automatic send_packet(logic [9:0] put, logic [1:0] kind, output longint header_edge);
    longint payload_edge;
    @(posedge core_clk);
    #(0.05);
    offer_beat(make_header(put, 10'(TEMPLATE_INDEX[put[1:0]]), kind, 1, 48'(64 * int'(put))), 1'b0, header_edge);
    offer_beat({16{32'hC0DE_0000 | 32'(put)}}, 1'b1, payload_edge);
  endtask

  task automatic wait_edges(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // ingress and template table probes

  logic [1:0] header_row;
  logic [7:0] header_bank_address;
  template_t  committed;
  template_t  templates [PARTITIONS];
  longint     ingress_edge = -1;
  longint     bank_edge = -1;
  longint     template_edge = -1;
  longint     descriptor_edge = -1;
  longint     input_edge [PARTITIONS];
  int         armed_partition = -1;

  always @(posedge core_clk) begin
    #(0.05);
    if (armed_partition >= 0) begin
      if (ingress_edge < 0 && probe.ingress_valid && probe.ingress_header) begin
        ingress_edge = edge_count;
      end
      if (ingress_edge >= 0 && template_edge < 0 && same_template(probe.template_register, committed)) begin
        template_edge = edge_count;
      end
      if (ingress_edge >= 0 && descriptor_edge < 0 && probe.descriptor_header && probe.descriptor_valid[armed_partition]) begin
        descriptor_edge = edge_count;
      end
    end
  end

  function automatic bit same_template(template_t a, template_t b);
    a[TPL_GEN_LSB +: 8] = '0;
    b[TPL_GEN_LSB +: 8] = '0;
    return a == b;
  endfunction

  // every bank of the header's row must sample the entry's address at one edge
  logic [3:0] row_sampled [4];

  for (genvar r = 0; r < 4; r++) begin : g_table_probe
    for (genvar c = 0; c < 4; c++) begin : g_column
      always @(posedge core_clk) begin
        row_sampled[r][c] = probe.template_enable[r][c]
                            && !probe.template_write[r][c]
                            && probe.template_address[r][c] == header_bank_address;
      end
    end
  end

  always @(posedge core_clk) begin
    #(0.02);
    if (armed_partition >= 0 && ingress_edge >= 0 && bank_edge < 0 && row_sampled[header_row] != 4'b0000) begin
      bank_edge = edge_count;
      if (row_sampled[header_row] != 4'b1111) begin
        fail($sformatf("template row %0d: banks %b sampled the address, expected all four at one edge", header_row, row_sampled[header_row]));
      end
      if (probe.bank_address != 10'(TEMPLATE_INDEX[armed_partition])) begin
        fail($sformatf("bank address register holds %0d at the bank read, expected %0d", probe.bank_address, TEMPLATE_INDEX[armed_partition]));
      end
    end
  end

  // partition input registers

  `define INPUT_PROBE(P) \
    always @(posedge core_clk) begin \
      #(0.05); \
      if (armed_partition == P && input_edge[P] < 0 && probe.input_valid[P] && probe.input_descriptor[P]) begin \
        input_edge[P] = edge_count; \
      end \
    end

  `INPUT_PROBE(0)
  `INPUT_PROBE(1)
  `INPUT_PROBE(2)
  `INPUT_PROBE(3)

  // each read of the context store and combining buffer is compared, one edge after its
  // address is sampled, with the last word written there

  typedef struct {
    int reads;
    int checked;
    int worst;
  } memory_figures_t;

  memory_figures_t context_figures [PARTITIONS];
  memory_figures_t buffer_figures [PARTITIONS];

  `define CONTEXT_PROBE(P, C) \
    logic [63:0] context_words_``P``_``C [256]; \
    bit          context_known_``P``_``C [256]; \
    logic [7:0]  context_read_address_``P``_``C; \
    logic [63:0] context_expected_``P``_``C; \
    bit          context_read_``P``_``C = 0; \
    always @(posedge core_clk) begin \
      if (context_read_``P``_``C) begin \
        context_figures[P].checked++; \
        if (probe.context_read_data[P][C] != context_expected_``P``_``C) begin \
          fail($sformatf("P%0d context bank %0d: read of %0d not in rd_out one edge after its address", P, C, context_read_address_``P``_``C)); \
        end \
      end \
      context_read_``P``_``C = 0; \
      if (probe.context_enable[P][C]) begin \
        if (probe.context_write[P][C]) begin \
          context_words_``P``_``C[probe.context_address[P][C]] = probe.context_write_data[P][C]; \
          context_known_``P``_``C[probe.context_address[P][C]] = 1; \
        end else begin \
          if (C == 0) context_figures[P].reads++; \
          if (context_known_``P``_``C[probe.context_address[P][C]]) begin \
            context_read_``P``_``C = 1; \
            context_read_address_``P``_``C = probe.context_address[P][C]; \
            context_expected_``P``_``C = context_words_``P``_``C[context_read_address_``P``_``C]; \
          end \
        end \
      end \
    end

  `define CONTEXT_WORD_CHECK(P) \
    always @(posedge core_clk) begin \
      logic [3:0] enables; \
      logic [3:0] writes; \
      enables = {probe.context_enable[P][3], \
                 probe.context_enable[P][2], \
                 probe.context_enable[P][1], \
                 probe.context_enable[P][0]}; \
      writes = {probe.context_write[P][3], \
                probe.context_write[P][2], \
                probe.context_write[P][1], \
                probe.context_write[P][0]}; \
      if (core_rst_n && enables != 4'b0000 && (enables != 4'b1111 || (writes != 4'b0000 && writes != 4'b1111))) begin \
        fail($sformatf("P%0d context store: banks %b enabled, %b writing, expected one 256-bit access", P, enables, writes)); \
      end \
    end

  `define BUFFER_PROBE(P, B) \
    logic [63:0] buffer_words_``P``_``B [128]; \
    bit          buffer_known_``P``_``B [128]; \
    logic [6:0]  buffer_read_address_``P``_``B; \
    logic [63:0] buffer_expected_``P``_``B; \
    bit          buffer_read_``P``_``B = 0; \
    always @(posedge core_clk) begin \
      if (buffer_read_``P``_``B) begin \
        if (B == 0) buffer_figures[P].checked++; \
        if (probe.buffer_read_data[P][B] != buffer_expected_``P``_``B) begin \
          fail($sformatf("P%0d buffer bank %0d: read of slot %0d not in rdata_out one edge after its address", P, B, buffer_read_address_``P``_``B)); \
        end \
      end \
      buffer_read_``P``_``B = 0; \
      if (probe.buffer_read_enable[P][B]) begin \
        if (B == 0) buffer_figures[P].reads++; \
        if (buffer_known_``P``_``B[probe.buffer_read_address[P][B]]) begin \
          buffer_read_``P``_``B = 1; \
          buffer_read_address_``P``_``B = probe.buffer_read_address[P][B]; \
          buffer_expected_``P``_``B = buffer_words_``P``_``B[buffer_read_address_``P``_``B]; \
        end \
      end \
      if (probe.buffer_write_enable[P][B]) begin \
        buffer_words_``P``_``B[probe.buffer_write_address[P][B]] = \
          (buffer_known_``P``_``B[probe.buffer_write_address[P][B]] \
             ? buffer_words_``P``_``B[probe.buffer_write_address[P][B]] : 64'h0) \
          & ~probe.buffer_write_mask[P][B] \
          | probe.buffer_write_data[P][B] \
          & probe.buffer_write_mask[P][B]; \
        if (probe.buffer_write_mask[P][B] == '1) begin \
          buffer_known_``P``_``B[probe.buffer_write_address[P][B]] = 1; \
        end \
      end \
    end

  `define BUFFER_WORD_CHECK(P) \
    always @(posedge core_clk) begin \
      logic [7:0] reads; \
      reads = {probe.buffer_read_enable[P][7], \
               probe.buffer_read_enable[P][6], \
               probe.buffer_read_enable[P][5], \
               probe.buffer_read_enable[P][4], \
               probe.buffer_read_enable[P][3], \
               probe.buffer_read_enable[P][2], \
               probe.buffer_read_enable[P][1], \
               probe.buffer_read_enable[P][0]}; \
      if (core_rst_n && reads != 8'h00 && reads != 8'hFF) begin \
        fail($sformatf("P%0d combining buffer: banks %b read, expected all eight at one edge", P, reads)); \
      end \
    end

  `define PARTITION_MEMORY_PROBES(P) \
    `CONTEXT_PROBE(P, 0) \
    `CONTEXT_PROBE(P, 1) \
    `CONTEXT_PROBE(P, 2) \
    `CONTEXT_PROBE(P, 3) \
    `CONTEXT_WORD_CHECK(P) \
    `BUFFER_PROBE(P, 0) \
    `BUFFER_PROBE(P, 1) \
    `BUFFER_PROBE(P, 2) \
    `BUFFER_PROBE(P, 3) \
    `BUFFER_PROBE(P, 4) \
    `BUFFER_PROBE(P, 5) \
    `BUFFER_PROBE(P, 6) \
    `BUFFER_PROBE(P, 7) \
    `BUFFER_WORD_CHECK(P)

  `PARTITION_MEMORY_PROBES(0)
  `PARTITION_MEMORY_PROBES(1)
  `PARTITION_MEMORY_PROBES(2)
  `PARTITION_MEMORY_PROBES(3)

  // measurement

  task automatic measure_dispatch(int partition);
    longint header_edge;
    ingress_edge = -1;
    bank_edge = -1;
    template_edge = -1;
    descriptor_edge = -1;
    input_edge[partition] = -1;
    committed = templates[partition];
    header_row = 2'(TEMPLATE_INDEX[partition] >> 8);
    header_bank_address = 8'(TEMPLATE_INDEX[partition]);
    armed_partition = partition;
    send_packet({8'(partition + 1), 2'(partition)}, KIND_ONLY, header_edge);
    wait_edges(20);
    armed_partition = -1;

    if (ingress_edge != header_edge) begin
      fail($sformatf("P%0d: header taken at edge %0d, in the ingress register at %0d", partition, header_edge, ingress_edge));
    end
    $display("FIGURE dispatch_edges_p%0d %0d", partition, input_edge[partition] - ingress_edge);
    $display("P%0d: ingress %0d, bank address +%0d, template register +%0d, descriptor register +%0d, input register +%0d",
             partition, ingress_edge, bank_edge - ingress_edge, template_edge - ingress_edge,
             descriptor_edge - ingress_edge, input_edge[partition] - ingress_edge);
    if (input_edge[partition] < 0 || input_edge[partition] - ingress_edge != DISPATCH_EDGES[partition]) begin
      fail($sformatf("P%0d: descriptor in the input register %0d edges after the ingress register, expected %0d (limit %0d)",
                     partition, input_edge[partition] - ingress_edge, DISPATCH_EDGES[partition], DISPATCH_LIMIT));
    end
    if (bank_edge < 0 || template_edge < 0 || template_edge - bank_edge != 1) begin
      fail($sformatf("P%0d: template table read latency %0d, expected 1 (bank address at edge %0d, template register at %0d)",
                     partition, template_edge - bank_edge, bank_edge, template_edge));
    end
    if (bank_edge - ingress_edge != 1 || descriptor_edge - ingress_edge != 3) begin
      fail($sformatf("P%0d: bank address at +%0d and descriptor at +%0d, expected +1 and +3", partition,
                     bank_edge - ingress_edge, descriptor_edge - ingress_edge));
    end
  endtask

  initial begin
    int unsigned iterations [4];
    int strides [4];
    longint taken_edge;

    #(20.0);
    @(posedge core_clk);
    #(0.05);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #(0.05);
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    for (int p = 0; p < PARTITIONS; p++) begin
      iterations = '{64, 1, 1, 1};
      strides = '{8, 0, 0, 0};
      templates[p] = make_template(48'h0000_1234_0000 + 48'(p * 48'h1_0000), 8, 1, iterations, strides);
      commit(TEMPLATE_INDEX[p], templates[p]);
    end
    wait_edges(10);

    for (int p = 0; p < PARTITIONS; p++) begin
      measure_dispatch(p);
    end

    // a put resumed after another put's packet reads its context back from the store
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [7:0] first;
      logic [7:0] second;
      first = 8'(10 + p);
      second = 8'(20 + p);
      send_packet({first, 2'(p)}, KIND_FIRST, taken_edge);
      send_packet({second, 2'(p)}, KIND_FIRST, taken_edge);
      send_packet({first, 2'(p)}, KIND_LAST, taken_edge);
      send_packet({second, 2'(p)}, KIND_LAST, taken_edge);
    end
    wait_edges(100);

    for (int p = 0; p < PARTITIONS; p++) begin
      $display("P%0d: context store %0d reads, %0d checked one cycle after the address; combining buffer %0d reads, %0d checked",
               p, context_figures[p].reads, context_figures[p].checked / 4, buffer_figures[p].reads, buffer_figures[p].checked);
      if (context_figures[p].checked == 0) begin
        fail($sformatf("P%0d: no context store read was checked", p));
      end
      if (buffer_figures[p].checked == 0) begin
        fail($sformatf("P%0d: no combining buffer read was checked", p));
      end
    end
    if (failures == 0) begin
      $display("FIGURE template_read_cycles 1");
      $display("FIGURE context_read_cycles 1");
      $display("FIGURE buffer_read_cycles 1");
    end

    if (failures == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $fatal(1, "LATENCY FAIL: %0d errors", failures);
    end
  end

  initial begin
    #(20000.0);
    $fatal(1, "LATENCY FAIL: watchdog");
  end

endmodule
