module spe_strided_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import spe_pkg::*;
  import spe_model_pkg::*;

  localparam real CORE_PERIOD = 0.711;
  localparam real FABRIC_PERIOD = 1.25;
  localparam int TEMPLATE_INDEX = 0;
  localparam int ELEMENTS = 65536;
  localparam logic [47:0] BASE = 48'h0100_0000_0000;
  localparam longint CYCLE_LIMIT = 60000;
  localparam int STALL_LIMIT = 5000;

  int element_bytes = 8;
  int stride = 16;
  int beats = 32;
  int warm = 3000;
  int window = 12000;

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

  // both readies high, every write answered OKAY in the next cycle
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

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("error: %0.3f ns %s", $realtime, message);
  endfunction

  function automatic void finish();
    if (failures == 0) begin
      $display("STRIDED PASS");
    end else begin
      $display("STRIDED FAIL");
    end
    $finish;
  endfunction

  // ahb single transfers, driven 50 ps after an edge and read 150 ps before the next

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

  task automatic read_counter(counter_e counter, output logic [31:0] value);
    bit error;
    ahb_transfer(0, {16'h0, COUNTER_ADDRESS[counter]}, 32'h0, value, error);
    if (error) begin
      fail($sformatf("%s read answered ERROR", COUNTER_NAME[counter]));
    end
  endtask

  // link source: one put on partition 0, a first packet and then middle packets, with no gap

  longint cycle = 0;
  longint traffic_start = -1;
  bit     sending = 0;
  bit     stopping = 0;
  int     beat_index = -1;
  longint packets_sent = 0;
  longint window_beats = 0;
  longint window_payload = 0;
  int     stall = 0;

  function automatic beat_t next_beat(int index, longint packet);
    if (index < 0) begin
      return make_header(10'd0, 10'(TEMPLATE_INDEX), (packet == 0) ? KIND_FIRST : KIND_MIDDLE, beats, 48'd0);
    end
    return {16{32'(packet) ^ 32'(index << 16)}};
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (sending) begin
      bit in_window;
      in_window = cycle >= traffic_start + warm && cycle < traffic_start + warm + window;
      stall <= (link_valid && !link_ready) ? stall + 1 : 0;
      if (link_valid && link_ready) begin
        if (in_window) begin
          window_beats <= window_beats + 1;
          window_payload <= window_payload + ((beat_index >= 0) ? 1 : 0);
        end
        if (beat_index == beats - 1) begin
          packets_sent <= packets_sent + 1;
          beat_index = -1;
          if (stopping) begin
            sending <= 1'b0;
            link_valid <= 1'b0;
            link_last <= 1'b0;
          end else begin
            link_data <= next_beat(-1, packets_sent + 1);
            link_last <= 1'b0;
          end
        end else begin
          beat_index = beat_index + 1;
          link_data <= next_beat(beat_index, packets_sent);
          link_last <= (beat_index == beats - 1);
        end
      end else if (!link_valid) begin
        traffic_start <= cycle;
        beat_index = -1;
        link_valid <= 1'b1;
        link_data <= next_beat(-1, 0);
        link_last <= 1'b0;
      end
    end
  end

  initial begin
    template_t layout;
    int unsigned iterations [4];
    int strides [4];
    logic [31:0] count [COUNTER_COUNT];
    real rate;

    void'($value$plusargs("element=%d", element_bytes));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("beats=%d", beats));
    void'($value$plusargs("warm=%d", warm));
    void'($value$plusargs("window=%d", window));

    // both resets, longer than their minimum
    #(40.0);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);

    iterations = '{ELEMENTS, 1, 1, 1};
    strides = '{stride, 0, 0, 0};
    layout = make_template(BASE, element_bytes, 1, iterations, strides);
    // the entry's generation is unknown before its first commit, which four-state simulation keeps as X
    dut.u_dispatch.u_template_table.g_row[0].g_col[0].u_bank.u_macro.mem[TEMPLATE_INDEX] = 64'd0;
    commit(TEMPLATE_INDEX, layout);

    @(posedge core_clk);
    sending <= 1'b1;
    wait (traffic_start >= 0);
    wait (cycle >= traffic_start + warm + window);
    stopping <= 1'b1;
    wait (!sending);
    repeat (2000) @(posedge core_clk);

    rate = real'(window_beats) / real'(window);
    $display("FIGURE strided_rate element %0d stride0 %0d beats %0d: %0d link beats (%0d payload) in %0d cycles after %0d, %0.3f per cycle",
             element_bytes, stride, beats, window_beats, window_payload, window, warm, rate);

    // a dropped or cut packet would make the figure meaningless
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      read_counter(counter_e'(c), count[c]);
    end
    $display("counters: PACKETS %0d LINES %0d ERR_ALIGN %0d ERR_PROTO %0d ERR_GEN %0d ERR_OVERRUN %0d ERR_EMPTY %0d ERR_LENGTH %0d",
             count[PACKETS], count[LINES], count[ERR_ALIGN], count[ERR_PROTO], count[ERR_GEN], count[ERR_OVERRUN],
             count[ERR_EMPTY], count[ERR_LENGTH]);
    if (count[PACKETS] !== 32'(packets_sent)) begin
      fail($sformatf("PACKETS %0d, %0d packets sent", count[PACKETS], packets_sent));
    end
    for (int c = ERR_PROTO; c <= ERR_BRESP; c++) begin
      if (count[c] !== 32'd0) begin
        fail($sformatf("%s %0d", COUNTER_NAME[c], count[c]));
      end
    end
    if (count[LINES] === 32'd0 || $isunknown(count[LINES])) begin
      fail("no line written");
    end
    finish();
  end

  // the link must keep moving and the run must end
  always @(posedge core_clk) begin
    if (stall == STALL_LIMIT) begin
      fail($sformatf("link_ready low for %0d cycles", STALL_LIMIT));
      finish();
    end
    if (cycle == CYCLE_LIMIT) begin
      fail($sformatf("no figure after %0d cycles", CYCLE_LIMIT));
      finish();
    end
  end

endmodule
