module spe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import spe_pkg::*;
  import spe_model_pkg::*;

  // minimum reset length: 16 core cycles and 8 fabric cycles
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_FABRIC_CYCLES = 8;
  localparam real FABRIC_PERIOD = 1.25;

  localparam logic [31:0] ID_VALUE = 32'h5350_4501;
  localparam logic [15:0] ID_ADDRESS = 16'h8000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h8004;

  real core_period = 0.711;
  real reset_length;
  string test_name = "workload";
  int unsigned seed = 1;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         link_valid = 1'b0;
  logic         link_ready;
  beat_t        link_data = '0;
  logic         link_last = 1'b0;

  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [1:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  beat_t        m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;

  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [37:0]  scan_out;

  spe_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (38'd0),
    .scan_out      (scan_out),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .link_data     (link_data),
    .link_last     (link_last),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  spe_model model;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25) begin
      $display("error: %0.3f ns %s", $realtime, message);
    end
  endfunction

  function automatic void collect_model_errors();
    while (model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end
  endfunction

  // clocks

  initial begin
    real low;
    void'($value$plusargs("period_ns=%f", core_period));
    low = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - low) core_clk = 1'b1;
      #(low) core_clk = 1'b0;
    end
  end

  // the fabric clock starts at a phase taken from the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(0.001 * real'((seed * 7919) % 1250));
    forever begin
      #(FABRIC_PERIOD / 2.0) hclk = 1'b1;
      #(FABRIC_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  longint core_cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge hclk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // edges each reset pin has been low or high, as the logic sees it
  int core_low_edges = 0;
  int core_high_edges = 0;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_low_edges <= fabric_low_edges + 1;
      fabric_high_edges <= 0;
    end else begin
      fabric_low_edges <= 0;
      fabric_high_edges <= fabric_high_edges + 1;
    end
  end

  // outputs are judged only once each domain has been reset
  bit core_reset_seen = 0;
  bit fabric_reset_seen = 0;

  always @(posedge core_clk) begin
    if (core_low_edges >= RESET_CORE_CYCLES) begin
      core_reset_seen <= 1;
    end
  end

  always @(posedge hclk) begin
    if (fabric_low_edges >= RESET_FABRIC_CYCLES) begin
      fabric_reset_seen <= 1;
    end
  end

  // random data

  function automatic beat_t random_beat();
    beat_t b;
    for (int i = 0; i < 16; i++) begin
      b[i*32 +: 32] = $urandom();
    end
    return b;
  endfunction

  // link source

  class link_packet;
    beat_t  header;
    beat_t  payload [$];
    bit     defer;
    longint not_before;
    bit     accepted;
    realtime accepted_at;
    longint accepted_cycle;
  endclass

  link_packet link_queue [$];
  link_packet link_current;
  int         link_beat = -1;
  int         link_gap_percent = 0;
  longint     link_beats_accepted = 0;
  longint     link_headers_accepted = 0;
  longint     link_packets_queued = 0;
  bit         link_restarted = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_valid <= 1'b0;
      link_last <= 1'b0;
      link_queue.delete();
      link_current = null;
      link_restarted = 1;
    end else begin
      bit hold;
      hold = 0;
      if (link_valid && link_ready) begin
        link_beats_accepted++;
        if (link_beat < 0) begin
          // the first packet after a core reset must open a put
          if (link_restarted && link_current.header[HDR_KIND_LSB +: 2] inside {KIND_MIDDLE, KIND_LAST}) begin
            fail("first packet after a core reset is a middle or last packet");
          end
          link_restarted = 0;
          link_headers_accepted++;
          link_current.accepted = 1;
          link_current.accepted_at = $realtime;
          link_current.accepted_cycle = core_cycle;
          if (!link_current.defer) begin
            model.packet(link_current.header, link_current.payload);
          end
        end
        if (link_last) begin
          link_current = null;
        end else begin
          link_beat++;
        end
      end else if (link_valid) begin
        hold = 1;
      end

      if (!hold) begin
        if (link_current == null && link_queue.size() > 0 && core_cycle >= link_queue[0].not_before) begin
          link_current = link_queue.pop_front();
          link_beat = -1;
        end
        if (link_current != null && (link_gap_percent == 0 || $urandom_range(99) >= link_gap_percent)) begin
          link_valid <= 1'b1;
          if (link_beat < 0) begin
            link_data <= link_current.header;
            link_last <= (link_current.payload.size() == 0);
          end else begin
            link_data <= link_current.payload[link_beat];
            link_last <= (link_beat == link_current.payload.size() - 1);
          end
        end else begin
          link_valid <= 1'b0;
          link_last <= 1'b0;
        end
      end
    end
  end

  function automatic bit link_idle();
    return link_queue.size() == 0 && link_current == null && !link_valid;
  endfunction

  // a beat taken while the ingress is in reset would be lost
  // edges count from R0, the first edge that samples the pin low, and from D0, the first
  // that samples it high again
  always @(posedge core_clk) begin
    if (core_reset_seen && !test_mode) begin
      if (link_ready && (!core_rst_n ? core_low_edges >= 3 : core_high_edges <= 4)) begin
        fail($sformatf("link_ready high at edge %s", !core_rst_n ? $sformatf("R0+%0d", core_low_edges) : $sformatf("D0+%0d", core_high_edges)));
      end
      if (core_rst_n && core_high_edges == 5 && !link_ready) begin
        fail("link_ready low at edge D0+5");
      end
    end
  end

  // axi4 slave

  typedef struct {
    logic [47:0] address;
    logic [1:0]  id;
  } address_entry_t;

  typedef struct {
    beat_t       data;
    logic [63:0] strb;
  } data_entry_t;

  typedef struct {
    logic [1:0] id;
    logic [1:0] resp;
    longint     due;
  } response_entry_t;

  typedef struct {
    int          partition;
    line_addr_t  line;
    logic [63:0] strb;
    beat_t       data;
  } observed_write_t;

  typedef enum int {READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_LOW} ready_mode_e;

  address_entry_t  address_queue [$];
  data_entry_t     data_queue [$];
  response_entry_t response_queue [$];
  observed_write_t observed [$];
  byte unsigned    memory [longint unsigned];

  ready_mode_e aw_ready_mode = READY_HIGH;
  ready_mode_e w_ready_mode = READY_HIGH;
  int          ready_percent = 60;
  int          bresp_error_percent = 0;
  int          response_delay_max = 3;

  longint aw_handshakes = 0;
  longint aw_since_reset = 0;
  longint w_since_reset = 0;

  function automatic logic next_ready(ready_mode_e mode, logic current);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_TOGGLE: return !current;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      address_queue.delete();
      data_queue.delete();
      response_queue.delete();
      aw_since_reset = 0;
      w_since_reset = 0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        address_queue.push_back('{address: m_axi_awaddr, id: m_axi_awid});
        aw_handshakes++;
        aw_since_reset++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        data_queue.push_back('{data: m_axi_wdata, strb: m_axi_wstrb});
        w_since_reset++;
      end

      // pair address and data in order
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        address_entry_t a;
        data_entry_t    d;
        logic [1:0]     resp;
        a = address_queue.pop_front();
        d = data_queue.pop_front();
        for (int i = 0; i < 64; i++) begin
          if (d.strb[i]) begin
            memory[{a.address[47:6], 6'(i)}] = d.data[i*8 +: 8];
          end
        end
        observed.push_back('{partition: int'(a.id), line: a.address[47:6], strb: d.strb, data: d.data});
        resp = 2'b00;
        if (bresp_error_percent > 0 && $urandom_range(99) < bresp_error_percent) begin
          resp = $urandom_range(1) ? 2'b10 : 2'b11;
        end
        response_queue.push_back('{id: a.id, resp: resp, due: core_cycle + longint'($urandom_range(response_delay_max))});
      end

      // write responses in order
      if (m_axi_bvalid && m_axi_bready) begin
        if (m_axi_bresp != 2'b00) begin
          model.bresp_error();
        end
        void'(response_queue.pop_front());
        m_axi_bvalid <= 1'b0;
      end
      if (!(m_axi_bvalid && !m_axi_bready)) begin
        if ((!m_axi_bvalid || m_axi_bready) && response_queue.size() > 0 && response_queue[0].due <= core_cycle
            && !(m_axi_bvalid && m_axi_bready && response_queue.size() == 0)) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bid <= response_queue[0].id;
          m_axi_bresp <= response_queue[0].resp;
        end
      end

      m_axi_awready <= next_ready(aw_ready_mode, m_axi_awready);
      m_axi_wready <= next_ready(w_ready_mode, m_axi_wready);
    end
  end

  // axi4 master rules
  bit          line_open = 0;
  bit          line_address_taken;
  bit          line_data_taken;
  logic [47:0] held_address;
  logic [1:0]  held_id;
  beat_t       held_data;
  logic [63:0] held_strb;

  always @(posedge core_clk) begin
    if (core_reset_seen && !test_mode && (!core_rst_n ? core_low_edges >= 6 : core_high_edges <= 5)) begin
      if (m_axi_awvalid || m_axi_wvalid || m_axi_bready) begin
        fail("AXI4 awvalid, wvalid or bready high between edges R0+6 and D0+5");
      end
    end
    if (!core_rst_n || !core_reset_seen || core_high_edges <= 5) begin
      line_open = 0;
    end else begin
      if (!m_axi_bready) begin
        fail("m_axi_bready low with the core domain out of reset");
      end
      if (m_axi_wvalid && m_axi_wstrb == '0) begin
        fail("write with no strobe set");
      end
      if (m_axi_awvalid) begin
        if (m_axi_awlen != 8'd0 || m_axi_awsize != 3'd6 || m_axi_awburst != 2'd1 || m_axi_awaddr[5:0] != 6'd0) begin
          fail($sformatf("AW attributes: len %0d size %0d burst %0d address 0x%012h", m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awaddr));
        end
      end
      if (m_axi_wvalid && !m_axi_wlast) begin
        fail("wlast low on a single-beat write");
      end

      if (!line_open) begin
        if (m_axi_awvalid || m_axi_wvalid) begin
          if (!(m_axi_awvalid && m_axi_wvalid)) begin
            fail("AW and W of a line were not offered in the same cycle");
          end
          line_open = 1;
          line_address_taken = 0;
          line_data_taken = 0;
          held_address = m_axi_awaddr;
          held_id = m_axi_awid;
          held_data = m_axi_wdata;
          held_strb = m_axi_wstrb;
        end
      end else begin
        if (!line_address_taken && (!m_axi_awvalid || m_axi_awaddr != held_address || m_axi_awid != held_id)) begin
          fail("AW changed or fell before awready");
        end
        if (line_address_taken && m_axi_awvalid) begin
          fail("next AW offered before the W of the line was taken");
        end
        if (!line_data_taken && (!m_axi_wvalid || m_axi_wdata != held_data || m_axi_wstrb != held_strb)) begin
          fail("W changed or fell before wready");
        end
        if (line_data_taken && m_axi_wvalid) begin
          fail("next W offered before the AW of the line was taken");
        end
      end
      if (line_open) begin
        if (m_axi_awvalid && m_axi_awready) begin
          line_address_taken = 1;
        end
        if (m_axi_wvalid && m_axi_wready) begin
          line_data_taken = 1;
        end
        if (line_address_taken && line_data_taken) begin
          line_open = 0;
        end
      end
    end
  end

  // core_rst_n is the AXI4 ARESETn, so no valid may be high at an edge that samples it low
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)) begin
      fail($sformatf("m_axi_awvalid %b and m_axi_wvalid %b at edge R0+%0d with core_rst_n low", m_axi_awvalid, m_axi_wvalid, core_low_edges));
    end
  end

  // ahb-lite master, with a second slave on the bus that adds wait states

  typedef struct {
    int          tag;
    bit          active;
    bit          select;
    bit          write;
    logic [31:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit          done;
    bit          aborted;
    bit          error;
    logic [31:0] rdata;
    int          waits;
    realtime     address_at;
    realtime     done_at;
  } ahb_result_t;

  ahb_request_t ahb_requests [$];
  ahb_result_t  ahb_results [int];
  int           ahb_next_tag = 0;
  int           other_wait_percent = 0;

  ahb_request_t address_phase;
  bit           address_valid = 0;
  bit           data_quiet = 0;
  ahb_request_t data_phase;
  bit           data_valid = 0;
  int           data_waits = 0;
  logic         data_to_dut = 1'b0;
  logic         other_ready = 1'b1;

  assign ahb_hready = data_to_dut ? ahb_hreadyout : other_ready;

  function automatic void drive_address(ahb_request_t r, bit valid);
    ahb_hsel <= valid && r.select;
    ahb_htrans <= (valid && r.active) ? 2'b10 : 2'b00;
    ahb_haddr <= valid ? r.address : 32'h0;
    ahb_hwrite <= valid && r.write;
    ahb_hsize <= valid ? r.size : 3'b010;
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (data_valid && data_phase.active) begin
        ahb_results[data_phase.tag].aborted = 1;
        ahb_results[data_phase.tag].done = 1;
      end
      if (address_valid && address_phase.active) begin
        ahb_results[address_phase.tag].aborted = 1;
        ahb_results[address_phase.tag].done = 1;
      end
      while (ahb_requests.size() > 0) begin
        ahb_request_t r;
        r = ahb_requests.pop_front();
        if (r.active) begin
          ahb_results[r.tag].aborted = 1;
          ahb_results[r.tag].done = 1;
        end
      end
      address_valid = 0;
      data_valid = 0;
      data_to_dut <= 1'b0;
      other_ready <= 1'b1;
      drive_address(address_phase, 0);
    end else if (ahb_hready) begin
      if (data_valid && data_phase.active) begin
        if (data_phase.select) begin
          check_ahb_timing(data_phase, ahb_hresp, data_waits, data_quiet && traffic_quiet());
        end
        ahb_results[data_phase.tag].done = 1;
        ahb_results[data_phase.tag].error = data_phase.select ? ahb_hresp : 1'b0;
        ahb_results[data_phase.tag].rdata = ahb_hrdata;
        ahb_results[data_phase.tag].waits = data_waits;
        ahb_results[data_phase.tag].done_at = $realtime;
      end
      data_phase = address_phase;
      data_valid = address_valid;
      data_waits = 0;
      data_quiet = traffic_quiet();
      if (address_valid && address_phase.active) begin
        ahb_results[address_phase.tag].address_at = $realtime;
      end
      data_to_dut <= address_valid && address_phase.select;
      other_ready <= !(address_valid && !address_phase.select && address_phase.active)
                     || other_wait_percent == 0 || $urandom_range(99) >= other_wait_percent;
      ahb_hwdata <= (address_valid && address_phase.write) ? address_phase.wdata : 32'h0;
      if (ahb_requests.size() > 0) begin
        address_phase = ahb_requests.pop_front();
        address_valid = 1;
      end else begin
        address_valid = 0;
      end
      drive_address(address_phase, address_valid);
    end else begin
      data_waits++;
      if (!data_to_dut) begin
        other_ready <= $urandom_range(99) >= other_wait_percent;
      end
    end
  end

  // with no link traffic and both readies high no header can hold the table port
  function automatic bit traffic_quiet();
    return link_idle() && aw_ready_mode == READY_HIGH && w_ready_mode == READY_HIGH;
  endfunction

  // wait states as the specification gives them
  function automatic void check_ahb_timing(ahb_request_t r, bit error, int waits, bit quiet);
    logic [15:0] address;
    bit address_error;
    bit counter;
    address = r.address[15:0];
    counter = address >= COUNTER_ADDRESS[0] && address <= COUNTER_ADDRESS[COUNTER_COUNT - 1];
    address_error = r.size != 3'b010 || address[1:0] != 2'b00 || (r.write && address[15])
                    || (address[15] && address != ID_ADDRESS && address != STATUS_ADDRESS && !counter);
    if (address_error) begin
      if (!error || waits != 1) begin
        fail($sformatf("0x%04h %s: %s after %0d wait states, expected ERROR after 1", address, r.write ? "write" : "read",
                       error ? "ERROR" : "OKAY", waits));
      end
      return;
    end
    if (error) begin
      return;
    end
    if (address == ID_ADDRESS || address == STATUS_ADDRESS || (r.write && address[4:2] != 3'd7)) begin
      if (waits != 0) begin
        fail($sformatf("0x%04h %s: %0d wait states, expected none", address, r.write ? "write" : "read", waits));
      end
    end else if (counter) begin
      if (waits < 4 || waits > 10) begin
        fail($sformatf("counter read 0x%04h: %0d wait states, expected 4 to 10", address, waits));
      end
    end else if (r.write) begin
      if (waits < 6 || (quiet && waits > 13)) begin
        fail($sformatf("commit 0x%04h: %0d wait states, expected 6 to 13", address, waits));
      end
    end else begin
      if (waits < 5 || (quiet && waits > 12)) begin
        fail($sformatf("template read 0x%04h: %0d wait states, expected 5 to 12", address, waits));
      end
    end
  endfunction

  function automatic int ahb_push(bit select, bit active, bit write, logic [31:0] address,
                                  logic [31:0] wdata = 32'h0, logic [2:0] size = 3'b010);
    ahb_request_t r;
    r.tag = ahb_next_tag++;
    r.active = active;
    r.select = select;
    r.write = write;
    r.address = address;
    r.size = size;
    r.wdata = wdata;
    if (active) begin
      ahb_results[r.tag] = '{done: 0, aborted: 0, error: 0, rdata: 32'h0, waits: 0, address_at: 0, done_at: 0};
    end
    ahb_requests.push_back(r);
    return r.tag;
  endfunction

  task automatic ahb_wait(int tag, output ahb_result_t result);
    int guard;
    guard = 0;
    while (!ahb_results[tag].done) begin
      @(posedge hclk);
      guard++;
      if (guard > 2000) begin
        fail("AHB transfer never completed");
        break;
      end
    end
    result = ahb_results[tag];
    ahb_results.delete(tag);
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data, output ahb_result_t result);
    int tag;
    tag = ahb_push(1, 1, 1, address, data);
    ahb_wait(tag, result);
  endtask

  task automatic ahb_read(logic [31:0] address, output ahb_result_t result);
    int tag;
    tag = ahb_push(1, 1, 0, address);
    ahb_wait(tag, result);
  endtask

  task automatic ahb_idle(int cycles, bit select = 1);
    for (int i = 0; i < cycles; i++) begin
      void'(ahb_push(select, 0, 0, 32'h0));
    end
  endtask

  // ahb-lite slave rules
  bit   error_first = 0;
  int   stall_cycles = 0;

  // the AHB side is in reset for edges R0+2 to D0+1, so its registers hold their reset values
  // when sampled at R0+3 to D0+2
  always @(posedge hclk) begin
    if (fabric_reset_seen && !test_mode && (!hresetn ? fabric_low_edges >= 3 : fabric_high_edges <= 2) && (!ahb_hreadyout || ahb_hresp)) begin
      fail("ahb_hreadyout low or ahb_hresp high while the AHB side is in reset");
    end
    if (!hresetn || !fabric_reset_seen) begin
      error_first = 0;
      stall_cycles = 0;
    end else if (data_to_dut) begin
      if (fabric_high_edges > 2 && data_valid && !data_phase.active && (!ahb_hreadyout || ahb_hresp)) begin
        fail("IDLE transfer not given a zero-wait OKAY");
      end
      if (error_first) begin
        if (!(ahb_hresp && ahb_hreadyout)) begin
          fail("ERROR response not two cycles long");
        end
        error_first = 0;
      end else if (ahb_hresp && ahb_hreadyout) begin
        fail("ERROR response without its first cycle");
      end else if (ahb_hresp) begin
        error_first = 1;
      end
      stall_cycles = ahb_hreadyout ? 0 : stall_cycles + 1;
      if (stall_cycles == 1000) begin
        fail("ahb_hreadyout low for 1000 cycles");
      end
    end else begin
      error_first = 0;
    end
  end

  // templates

  function automatic logic [31:0] template_address(int index, int word);
    return {17'h0, 10'(index), 3'(word), 2'b00};
  endfunction

  // the model takes the entry only when word 7 is answered OKAY
  task automatic write_template(int index, template_t value, output bit ok);
    int tags [8];
    ahb_result_t result;
    ok = 1;
    for (int w = 0; w < 8; w++) begin
      tags[w] = ahb_push(1, 1, 1, template_address(index, w), value[32*w +: 32]);
    end
    for (int w = 0; w < 8; w++) begin
      ahb_wait(tags[w], result);
      if (result.error || result.aborted) begin
        ok = 0;
      end
    end
    if (ok) begin
      model.commit(index, value);
    end
  endtask

  task automatic commit_template(int index, template_t value);
    bit ok;
    write_template(index, value, ok);
    if (!ok) begin
      fail($sformatf("template %0d commit answered ERROR", index));
    end
  endtask

  task automatic read_template(int index, output template_t value, output bit ok);
    int tags [8];
    ahb_result_t result;
    ok = 1;
    for (int w = 0; w < 8; w++) begin
      tags[w] = ahb_push(1, 1, 0, template_address(index, w));
    end
    for (int w = 0; w < 8; w++) begin
      ahb_wait(tags[w], result);
      value[32*w +: 32] = result.rdata;
      if (result.error || result.aborted) begin
        ok = 0;
      end
    end
  endtask

  function automatic bit same_template(template_t a, template_t b);
    a[TPL_GEN_LSB +: 8] = '0;
    b[TPL_GEN_LSB +: 8] = '0;
    return a == b;
  endfunction

  function automatic template_t contiguous_template(logic [47:0] base, int element_bytes, int elements);
    int unsigned iterations [4];
    int strides [4];
    iterations = '{elements, 1, 1, 1};
    strides = '{element_bytes, 0, 0, 0};
    return make_template(base, element_bytes, 1, iterations, strides);
  endfunction

  function automatic template_t nest_template(logic [47:0] base, int element_bytes, int depth,
                                              int i0, int i1, int i2, int i3, int s0, int s1, int s2, int s3);
    int unsigned iterations [4];
    int strides [4];
    iterations = '{i0, i1, i2, i3};
    strides = '{s0, s1, s2, s3};
    return make_template(base, element_bytes, depth, iterations, strides);
  endfunction

  // puts

  int next_context [PARTITIONS];

  function automatic logic [9:0] new_put(int partition);
    logic [9:0] put;
    put = {8'(next_context[partition]), 2'(partition)};
    next_context[partition] = (next_context[partition] + 1) % CONTEXTS;
    return put;
  endfunction

  function automatic link_packet make_packet(logic [9:0] put, int template_index, logic [1:0] kind, int beats,
                                             logic [47:0] offset);
    link_packet packet;
    packet = new();
    packet.header = make_header(put, 10'(template_index), kind, beats, offset);
    for (int i = 0; i < beats; i++) begin
      packet.payload.push_back(random_beat());
    end
    return packet;
  endfunction

  task automatic send_put(logic [9:0] put, int template_index, int sizes [$], logic [47:0] offset = '0);
    for (int i = 0; i < sizes.size(); i++) begin
      logic [1:0] kind;
      if (sizes.size() == 1) begin
        kind = KIND_ONLY;
      end else if (i == 0) begin
        kind = KIND_FIRST;
      end else if (i == sizes.size() - 1) begin
        kind = KIND_LAST;
      end else begin
        kind = KIND_MIDDLE;
      end
      send_packet(make_packet(put, template_index, kind, sizes[i], offset));
    end
  endtask

  task automatic send_packet(link_packet packet);
    link_queue.push_back(packet);
    link_packets_queued++;
  endtask

  task automatic wait_link_idle();
    int guard;
    guard = 0;
    while (!link_idle()) begin
      @(posedge core_clk);
      guard++;
      if (guard > 200000) begin
        fail("link source never drained");
        break;
      end
    end
  endtask

  // where the line count is not exact, a long quiet spell on the AXI4 port stands in for it
  task automatic wait_quiet();
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    wait_link_idle();
    while (1) begin
      @(posedge core_clk);
      guard++;
      if (!m_axi_awvalid && !m_axi_wvalid && !m_axi_bvalid && response_queue.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (model.lines_exact && aw_since_reset == longint'(model.counter[LINES]) && quiet >= 16) begin
        break;
      end
      if (quiet >= 400) begin
        break;
      end
      if (guard > 100000) begin
        fail("design never went quiet");
        break;
      end
    end
  endtask

  // scoreboard

  task automatic check_observed();
    while (observed.size() > 0) begin
      observed_write_t w;
      w = observed.pop_front();
      model.check_write(w.partition, w.line, w.strb, w.data);
    end
    collect_model_errors();
  endtask

  task automatic check_counters(string where);
    ahb_result_t result;
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      logic [31:0] expected;
      ahb_read({16'h0, COUNTER_ADDRESS[c]}, result);
      if (result.error || result.aborted) begin
        fail($sformatf("%s: reading %s answered ERROR", where, COUNTER_NAME[c]));
        continue;
      end
      if (counter_e'(c) == LINES) begin
        expected = 32'(aw_since_reset);
        if (model.lines_exact && model.counter[LINES] != aw_since_reset) begin
          fail($sformatf("%s: %0d lines written, %0d predicted", where, aw_since_reset, model.counter[LINES]));
        end
      end else begin
        expected = 32'(model.counter[c]);
      end
      if (result.rdata != expected) begin
        fail($sformatf("%s: %s = %0d, expected %0d", where, COUNTER_NAME[c], result.rdata, expected));
      end
    end
  endtask

  task automatic checkpoint(string where);
    wait_quiet();
    check_observed();
    model.check_image(memory);
    collect_model_errors();
    if (aw_since_reset != w_since_reset) begin
      fail($sformatf("%s: %0d AW and %0d W handshakes since reset", where, aw_since_reset, w_since_reset));
    end
    check_counters(where);
    model.clear_lines();
    memory.delete();
    $display("checkpoint %s: %0d errors so far", where, failures);
  endtask

  // resets

  link_packet probe_packet;
  int         probe_tag = -1;
  bit         probe_in_reset = 0;
  int         status_in_reset_tag = -1;
  int         counter_in_reset_tag = -1;
  int         counter_after_reset_tag = -1;

  task automatic reset_pins(bit core, bit fabric, real length);
    @(posedge core_clk);
    #(0.005 + 0.001 * real'($urandom_range(int'(core_period * 1000.0) - 10)));
    assert_reset_now(core, fabric, length);
  endtask

  // assertion is asynchronous, and each pin is released 50 ps after an edge of its own clock
  // because both resets must be released synchronously. A core reset loses what is in flight,
  // so the writes seen so far are checked byte by byte and the reference state restarts.
  // Probes are queued at the release so that they are offered in the first cycle after it.
  task automatic assert_reset_now(bit core, bit fabric, real length);
    realtime start;
    start = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (fabric) begin
      hresetn = 1'b0;
    end
    if (core && !fabric && probe_in_reset) begin
      fork
        begin
          #(7.5);
          status_in_reset_tag = ahb_push(1, 1, 0, {16'h0, STATUS_ADDRESS});
          counter_in_reset_tag = ahb_push(1, 1, 0, {16'h0, COUNTER_ADDRESS[PACKETS]});
        end
      join_none
    end
    #(length);
    if (core) begin
      @(posedge core_clk);
      #(0.05);
      check_observed();
      model.core_reset();
      memory.delete();
      for (int p = 0; p < PARTITIONS; p++) begin
        next_context[p] = 0;
      end
      core_rst_n = 1'b1;
      if (probe_packet != null) begin
        send_packet(probe_packet);
        probe_packet = null;
      end
    end
    if (fabric) begin
      @(posedge hclk);
      #(0.05);
      hresetn = 1'b1;
    end
    if (probe_tag == -2) begin
      probe_tag = ahb_push(1, 1, 0, {16'h0, ID_ADDRESS});
      if (fabric) begin
        counter_after_reset_tag = ahb_push(1, 1, 0, {16'h0, COUNTER_ADDRESS[PACKETS]});
      end
    end
  endtask

  // STATUS bit 0 tells when the core side answers again
  task automatic wait_core_ready();
    ahb_result_t result;
    int guard;
    guard = 0;
    do begin
      ahb_read({16'h0, STATUS_ADDRESS}, result);
      guard++;
      if (guard > 100) begin
        fail("STATUS never showed the core domain out of reset");
        break;
      end
    end while (result.error || result.aborted || result.rdata[0] != 1'b1);
  endtask

  // traffic

  logic [47:0] region_base [PARTITIONS];

  // one contiguous template per partition and element size, at indices 4p (8-byte) and 4p+1 (4-byte)
  task automatic commit_basic_templates();
    for (int p = 0; p < PARTITIONS; p++) begin
      commit_template(4*p, contiguous_template(region_base[p], 8, 65536));
      commit_template(4*p + 1, contiguous_template(region_base[p] + 48'h0100_0000, 4, 65536));
    end
  endtask

  // random nest on one partition's region, indices 16 and up
  function automatic template_t random_template(int partition);
    int element_bytes;
    int depth;
    int counts [4];
    int strides [4];
    logic [47:0] base;
    element_bytes = $urandom_range(1) ? 8 : 4;
    depth = $urandom_range(1, 4);
    for (int k = 0; k < 4; k++) begin
      counts[k] = (k == 0) ? $urandom_range(1, 20) : $urandom_range(1, 6);
      case ($urandom_range(4))
        0: strides[k] = element_bytes;
        1: strides[k] = 64;
        2: strides[k] = -element_bytes * $urandom_range(1, 24);
        default: strides[k] = element_bytes * $urandom_range(0, 300);
      endcase
    end
    base = region_base[partition] + 48'h0200_0000 + 48'(element_bytes * $urandom_range(0, 4000));
    return nest_template(base, element_bytes, depth, counts[0], counts[1], counts[2], counts[3],
                         strides[0], strides[1], strides[2], strides[3]);
  endfunction

  function automatic void random_sizes(int beats_max, ref int sizes [$]);
    int packets;
    sizes.delete();
    packets = $urandom_range(1, 3);
    for (int i = 0; i < packets; i++) begin
      sizes.push_back($urandom_range(1, beats_max));
    end
  endfunction

  // packets of different puts alternate on the link
  task automatic random_traffic(int puts, int templates_per_partition);
    link_packet pending [PARTITIONS][$];
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int t = 0; t < templates_per_partition; t++) begin
        commit_template(16 + 8*p + t, random_template(p));
      end
    end
    for (int n = 0; n < puts; n++) begin
      int p;
      int sizes [$];
      int index;
      logic [9:0] put;
      logic [47:0] offset;
      p = $urandom_range(PARTITIONS - 1);
      index = ($urandom_range(3) == 0) ? 4*p + $urandom_range(1) : 16 + 8*p + $urandom_range(templates_per_partition - 1);
      random_sizes(6, sizes);
      put = new_put(p);
      offset = 48'(64 * $urandom_range(0, 64));
      for (int i = 0; i < sizes.size(); i++) begin
        logic [1:0] kind;
        kind = (sizes.size() == 1) ? KIND_ONLY : (i == 0) ? KIND_FIRST : (i == sizes.size() - 1) ? KIND_LAST : KIND_MIDDLE;
        pending[p].push_back(make_packet(put, index, kind, sizes[i], offset));
      end
    end
    // interleave partitions; each partition's packets stay in order
    while (1) begin
      int choices [$];
      for (int p = 0; p < PARTITIONS; p++) begin
        if (pending[p].size() > 0) begin
          choices.push_back(p);
        end
      end
      if (choices.size() == 0) begin
        break;
      end
      begin
        int p;
        p = choices[$urandom_range(choices.size() - 1)];
        send_packet(pending[p].pop_front());
      end
    end
  endtask

  // rates

  longint window_cycle;
  longint window_beats;

  task automatic window_start();
    window_cycle = core_cycle;
    window_beats = link_beats_accepted;
  endtask

  function automatic int window_rate();
    longint cycles;
    cycles = core_cycle - window_cycle;
    if (cycles <= 0) begin
      return 0;
    end
    return int'((link_beats_accepted - window_beats) * 1000 / cycles);
  endfunction

  // the window ends when the last header is taken, so the source never runs dry inside it
  task automatic measure_rate(int warm_headers, output int rate);
    longint start_headers;
    start_headers = link_headers_accepted;
    while (link_headers_accepted < start_headers + warm_headers) begin
      @(posedge core_clk);
    end
    window_start();
    while (link_headers_accepted < link_packets_queued) begin
      @(posedge core_clk);
    end
    rate = window_rate();
  endtask

  // tests

  task automatic test_workload();
    int rate;
    int puts;
    commit_basic_templates();
    puts = 140;
    for (int n = 0; n < puts; n++) begin
      int p;
      int sizes [$];
      p = n % PARTITIONS;
      sizes = '{32};
      send_put(new_put(p), 4*p, sizes, 48'(2048 * (n / PARTITIONS)));
    end
    measure_rate(12, rate);
    $display("FIGURE link_beats_per_kcycle %0d", rate);
    if (rate < 970) begin
      fail($sformatf("workload: %0d beats per kcycle, stated 1000", rate));
    end
    checkpoint("workload");
  endtask

  // The table's rate r counts payload beats. A run of N-beat packets to one partition also
  // pays one cycle for each descriptor, one to close its lines and any set-up cycles, so the
  // link takes (N + 1) / (N / r + 2 + setup) beats a cycle. A rate stated only roughly is
  // printed and not judged.
  task automatic rate_run(string figure, int stated, int beats, int warm, int setup = 0);
    int rate;
    int bound;
    measure_rate(warm, rate);
    $display("FIGURE %s %0d", figure, rate);
    bound = 0;
    if (stated > 0) begin
      bound = (beats + 1) * 1000 * stated / (beats * 1000 + (2 + setup) * stated);
    end
    if (stated > 0 && rate < bound * 97 / 100) begin
      fail($sformatf("%s: %0d beats per kcycle, stated %0d", figure, rate, bound));
    end else begin
      $display("%s: %0d beats per kcycle, stated %0s", figure, rate, stated > 0 ? $sformatf("%0d", bound) : "roughly");
    end
    checkpoint(figure);
  endtask

  task automatic one_partition_puts(int index, int puts, int beats, int partition = 0);
    int sizes [$];
    sizes = '{beats};
    for (int n = 0; n < puts; n++) begin
      send_put(new_put(partition), index, sizes, 48'(64 * 1024 * n));
    end
  endtask

  // The four partitions are identical, so the same puts must run at the same rate on each
  // of them, within 1%, whether or not the specification states that rate exactly.
  task automatic rate_by_partition(string figure, template_t layout, int puts, int beats, output int rates [PARTITIONS]);
    longint fine [PARTITIONS];
    longint low;
    longint high;
    for (int p = 0; p < PARTITIONS; p++) begin
      template_t t;
      t = layout;
      t[TPL_BASE_LSB +: 48] = region_base[p] + 48'h0400_0000;
      commit_template(80 + p, t);
      one_partition_puts(80 + p, puts, beats, p);
      measure_rate(2, rates[p]);
      fine[p] = (link_beats_accepted - window_beats) * 1000000 / (core_cycle - window_cycle);
      checkpoint($sformatf("%s on P%0d", figure, p));
    end
    low = fine[0];
    high = fine[0];
    for (int p = 1; p < PARTITIONS; p++) begin
      low = (fine[p] < low) ? fine[p] : low;
      high = (fine[p] > high) ? fine[p] : high;
    end
    $display("%s by partition: %0d %0d %0d %0d", figure, rates[0], rates[1], rates[2], rates[3]);
    if ((high - low) * 100 > high) begin
      fail($sformatf("%s: partitions differ, %0d to %0d beats per Mcycle", figure, low, high));
    end
  endtask

  task automatic test_rates();
    commit_basic_templates();

    // 4-byte puts of 64 beats in link order over the four partitions
    for (int n = 0; n < 24; n++) begin
      int p;
      int sizes [$];
      p = n % PARTITIONS;
      sizes = '{64};
      send_put(new_put(p), 4*p + 1, sizes, 48'(4096 * (n / PARTITIONS)));
    end
    rate_run("link_beats_4byte_per_kcycle", 0, 64, 4);

    one_partition_puts(0, 8, 32);
    rate_run("link_beats_8byte_one_partition_per_kcycle", 1000, 32, 2);
    one_partition_puts(1, 8, 32);
    rate_run("link_beats_4byte_one_partition_per_kcycle", 500, 32, 2);

    // stride0 = 16 with two rows filling each line, so at most 8 lines are open
    commit_template(64, nest_template(region_base[0] + 48'h0400_0000, 8, 3, 32, 2, 4096, 1, 16, 8, 512, 0));
    one_partition_puts(64, 8, 32);
    rate_run("link_beats_stride16_per_kcycle", 500, 32, 2);

    // transposes of 8 x 8
    commit_template(64, nest_template(region_base[0] + 48'h0400_0000, 8, 3, 8, 8, 4096, 1, 64, 8, 512, 0));
    one_partition_puts(64, 6, 32);
    rate_run("link_beats_transpose_per_kcycle", 125, 32, 2);

    // every element in a line of its own
    begin
      int rates [PARTITIONS];
      rate_by_partition("link_beats_stride64_per_kcycle", nest_template(0, 8, 1, 65536, 1, 1, 1, 64, 0, 0, 0), 6, 16, rates);
      $display("FIGURE link_beats_stride64_per_kcycle %0d", rates[0]);
    end

    // rows of five elements 64 bytes apart, each row's last line also the next row's first,
    // so that lines open and close one at a time as well as in pairs
    begin
      int rates [PARTITIONS];
      rate_by_partition("link_beats_shared_row_end_per_kcycle", nest_template(0, 8, 2, 5, 4096, 1, 1, 64, 256, 0, 0), 4, 16, rates);
    end

    // two loops on one partition, contiguous in memory
    for (int n0 = 1; n0 <= 12; n0++) begin
      int n1;
      if (n0 > 7 && n0 != 12) begin
        continue;
      end
      n1 = (256 + n0 - 1) / n0;
      commit_template(65, nest_template(region_base[0] + 48'h0500_0000, 8, 2, n0, n1, 1, 1, 8, 8 * n0, 0, 0));
      one_partition_puts(65, 5, 32);
      rate_run($sformatf("link_beats_two_loop_%0d_per_kcycle", n0), 1000, 32, 1);
    end

    // contiguous layouts in three and four loops whose inner loops hold one or two elements,
    // a one-iteration loop's stride left at 0
    commit_template(65, nest_template(region_base[0] + 48'h0500_0000, 8, 3, 1, 1, 4096, 1, 8, 8, 8, 0));
    one_partition_puts(65, 5, 32);
    rate_run("link_beats_contiguous_1x1xn_per_kcycle", 1000, 32, 1);
    commit_template(65, nest_template(region_base[0] + 48'h0500_0000, 8, 3, 2, 1, 2048, 1, 8, 16, 16, 0));
    one_partition_puts(65, 5, 32);
    rate_run("link_beats_contiguous_2x1xn_per_kcycle", 1000, 32, 1);
    commit_template(65, nest_template(region_base[0] + 48'h0500_0000, 8, 4, 1, 1, 1, 4096, 8, 8, 8, 8));
    one_partition_puts(65, 5, 32);
    rate_run("link_beats_contiguous_1x1x1xn_per_kcycle", 1000, 32, 1);
    commit_template(65, nest_template(region_base[0] + 48'h0500_0000, 8, 4, 1, 2, 1, 2048, 0, 8, 0, 16));
    one_partition_puts(65, 5, 32);
    rate_run("link_beats_contiguous_1x2x1xn_per_kcycle", 1000, 32, 1);
    commit_template(65, nest_template(region_base[0] + 48'h0500_0000, 8, 4, 2, 2, 2, 512, 8, 16, 32, 64));
    one_partition_puts(65, 5, 32);
    rate_run("link_beats_contiguous_2x2x2xn_per_kcycle", 1000, 32, 1);
    commit_template(65, nest_template(region_base[0] + 48'h0500_0000, 4, 3, 1, 2, 4096, 1, 4, 4, 8, 0));
    one_partition_puts(65, 5, 32);
    rate_run("link_beats_contiguous_4byte_1x2xn_per_kcycle", 500, 32, 1);

    // one-beat packets that alternate two layouts pay the 8 cycles of set-up each time
    for (int p = 0; p < PARTITIONS; p++) begin
      int sizes [$];
      sizes = '{1};
      commit_template(84 + p, contiguous_template(region_base[p] + 48'h0600_0000, 8, 4096));
      for (int n = 0; n < 40; n++) begin
        send_put(new_put(p), (n % 2) ? 84 + p : 4*p, sizes, 48'(64 * n));
      end
      rate_run($sformatf("link_beats_layout_change_p%0d_per_kcycle", p), 1000, 1, 12, 8);
    end
  endtask

  task automatic test_lines();
    int sizes [$];

    commit_basic_templates();

    // three one-beat packets of one put, back to back, both element sizes
    for (int p = 0; p < PARTITIONS; p++) begin
      sizes = '{1, 1, 1};
      send_put(new_put(p), 4*p, sizes, 48'h8);
      send_put(new_put(p), 4*p + 1, sizes, 48'h1004);
    end
    checkpoint("three one-beat packets");

    // three-packet puts of all partitions interleaved beat-tight
    for (int r = 0; r < 4; r++) begin
      logic [9:0] puts [PARTITIONS];
      for (int p = 0; p < PARTITIONS; p++) begin
        puts[p] = new_put(p);
      end
      for (int k = 0; k < 3; k++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          send_packet(make_packet(puts[p], 4*p + (r % 2), (k == 0) ? KIND_FIRST : (k == 2) ? KIND_LAST : KIND_MIDDLE,
                                  1 + (r / 2), 48'(8192 * r + 64 * p + 4)));
        end
      end
    end
    checkpoint("interleaved three-packet puts");

    // two puts of one partition alternating, so a context is read every other packet
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int size = 0; size < 2; size++) begin
        logic [9:0] x;
        logic [9:0] y;
        x = new_put(p);
        y = new_put(p);
        for (int k = 0; k < 3; k++) begin
          logic [1:0] kind;
          kind = (k == 0) ? KIND_FIRST : (k == 2) ? KIND_LAST : KIND_MIDDLE;
          send_packet(make_packet(x, 4*p + size, kind, 1, 48'h20000));
          send_packet(make_packet(y, 4*p + size, kind, 1, 48'h24000));
        end
      end
    end
    checkpoint("alternating puts on one partition");

    // transpose: eight lines fill in one cycle
    for (int p = 0; p < PARTITIONS; p++) begin
      commit_template(16 + p, nest_template(region_base[p] + 48'h0300_0000, 8, 2, 8, 8, 1, 1, 64, 8, 0, 0));
      commit_template(20 + p, nest_template(region_base[p] + 48'h0310_0000, 4, 2, 16, 16, 1, 1, 64, 4, 0, 0));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      sizes = '{8};
      send_put(new_put(p), 16 + p, sizes);
      sizes = '{16};
      send_put(new_put(p), 20 + p, sizes);
    end
    checkpoint("transpose");

    // transpose cut at packet ends, so its lines are written more than once
    for (int p = 0; p < PARTITIONS; p++) begin
      sizes = '{3, 3, 2};
      send_put(new_put(p), 16 + p, sizes, 48'h1000);
      sizes = '{5, 1, 10};
      send_put(new_put(p), 20 + p, sizes, 48'h1000);
    end
    checkpoint("transpose at packet ends");

    // a lone contiguous put into an empty output queue
    for (int p = 0; p < PARTITIONS; p++) begin
      sizes = '{1};
      send_put(new_put(p), 4*p, sizes, 48'h40000);
      checkpoint("lone one-beat put");
      sizes = '{32};
      send_put(new_put(p), 4*p, sizes, 48'h50000);
      checkpoint("lone contiguous put");
    end

    // more than 16 lines open, wrap at 2^48, deep nests
    for (int p = 0; p < PARTITIONS; p++) begin
      commit_template(24 + p, nest_template(region_base[p] + 48'h0320_0000, 8, 2, 24, 8, 1, 1, 64, 8, 0, 0));
      commit_template(28 + p, nest_template(48'hFFFF_FFFF_FF00 - 48'(p * 4096), 8, 1, 64, 1, 1, 1, 8, 0, 0, 0));
      commit_template(32 + p, nest_template(region_base[p] + 48'h0330_0000, 4, 4, 3, 2, 5, 4, 4, 256, -24, 4096));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      sizes = '{24};
      send_put(new_put(p), 24 + p, sizes);
      sizes = '{4, 4};
      send_put(new_put(p), 28 + p, sizes);
      sizes = '{2, 3, 3};
      send_put(new_put(p), 32 + p, sizes);
    end
    checkpoint("eviction, wrap and deep nests");

    // Nests that end inside a cycle, each followed by a payload beat beyond its end: loops 0
    // and 1 folded, and rows short enough that one cycle wraps twice, the second time into
    // the last iteration of each outer loop or out of the nest.
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [47:0] base;
      base = region_base[p] + 48'h0340_0000;
      commit_template(96 + 8*p, nest_template(base, 8, 2, 4, 4, 1, 1, 8, 32, 0, 0));
      commit_template(97 + 8*p, nest_template(base + 48'h1_0000, 4, 3, 3, 5, 3, 1, 4, 12, 256, 0));
      commit_template(98 + 8*p, nest_template(base + 48'h2_0000, 8, 2, 4, 2, 1, 1, 8, 64, 0, 0));
      commit_template(99 + 8*p, nest_template(base + 48'h3_0000, 8, 3, 4, 1, 2, 1, 8, 0, 128, 0));
      commit_template(100 + 8*p, nest_template(base + 48'h4_0000, 8, 4, 4, 1, 1, 2, 8, 0, 0, 256));
      commit_template(101 + 8*p, nest_template(base + 48'h5_0000, 8, 3, 2, 2, 3, 1, 8, 64, 1024, 0));
      commit_template(102 + 8*p, nest_template(base + 48'h6_0000, 8, 4, 2, 2, 2, 2, 8, 64, 512, 4096));
      commit_template(103 + 8*p, nest_template(base + 48'h7_0000, 4, 3, 3, 2, 2, 1, 4, 32, 256, 0));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      sizes = '{1, 2};
      send_put(new_put(p), 96 + 8*p, sizes);
      sizes = '{2, 2};
      send_put(new_put(p), 97 + 8*p, sizes);
      sizes = '{2};
      send_put(new_put(p), 98 + 8*p, sizes);
      send_put(new_put(p), 99 + 8*p, sizes);
      send_put(new_put(p), 100 + 8*p, sizes);
      send_put(new_put(p), 103 + 8*p, sizes);
      sizes = '{1, 2};
      send_put(new_put(p), 101 + 8*p, sizes);
      sizes = '{2, 1};
      send_put(new_put(p), 102 + 8*p, sizes);
    end
    checkpoint("nest ends inside a cycle");

    // rows of two elements whose outer loops do not continue them, so that a cycle takes two whole rows
    // and carries twice into a loop 1 of four iterations
    for (int p = 0; p < PARTITIONS; p++) begin
      commit_template(200 + p, nest_template(region_base[p] + 48'h0300_0000, 8, 3, 2, 4, 3, 1, 8, 64, 1024, 0));
      sizes = '{3};
      send_put(new_put(p), 200 + p, sizes);
      sizes = '{1, 2};
      send_put(new_put(p), 200 + p, sizes);
    end
    checkpoint("two row wraps in a cycle");

    // random strided puts
    link_gap_percent = 20;
    random_traffic(60, 4);
    checkpoint("random strided puts");
    link_gap_percent = 0;
  endtask

  // the commit races the second header, so the outcome is read from ERR_GEN and the model is
  // then given the events in that order. The new template is required when word 7 was
  // answered before the header was taken, and the old one when word 7 started after it.
  task automatic test_generation();
    ahb_result_t result;
    ahb_result_t commit_result;
    commit_basic_templates();
    for (int delta = -22; delta <= 4; delta++) begin
      int p;
      int index;
      template_t value;
      logic [9:0] put;
      link_packet second;
      int word7;
      longint gen_errors_before;
      bit new_template;

      p = (delta + 22) % PARTITIONS;
      index = 40 + p;
      value = contiguous_template(region_base[p] + 48'h0500_0000 + 48'((delta + 22) * 4096), 8, 64);
      commit_template(index, value);
      put = new_put(p);
      send_packet(make_packet(put, index, KIND_FIRST, 2, '0));
      second = make_packet(put, index, KIND_LAST, 2, '0);
      second.defer = 1;
      checkpoint("generation first packet");
      gen_errors_before = model.counter[ERR_GEN];

      // stage words 0 to 6 again, then race word 7 against the second header
      for (int w = 0; w < 7; w++) begin
        ahb_write(template_address(index, w), value[32*w +: 32], result);
      end
      @(posedge core_clk);
      second.not_before = core_cycle + 40;
      send_packet(second);
      #(core_period * real'(41 + delta) - 1.5 * FABRIC_PERIOD);
      word7 = ahb_push(1, 1, 1, template_address(index, 7), value[255:224]);
      ahb_wait(word7, commit_result);
      wait_link_idle();
      repeat (120) @(posedge core_clk);

      ahb_read({16'h0, COUNTER_ADDRESS[ERR_GEN]}, result);
      new_template = (result.rdata != 32'(gen_errors_before));
      $display("generation offset %0d: word 7 at %0.3f, answered at %0.3f, header at %0.3f ns: %s template", delta,
               commit_result.address_at, commit_result.done_at, second.accepted_at, new_template ? "new" : "old");
      if (commit_result.error || commit_result.aborted) begin
        fail($sformatf("generation offset %0d: commit answered ERROR", delta));
      end
      if (commit_result.done_at < second.accepted_at && !new_template) begin
        fail($sformatf("generation offset %0d: commit answered before the header, old template used", delta));
      end
      if (commit_result.address_at > second.accepted_at && new_template) begin
        fail($sformatf("generation offset %0d: word 7 came after the header, new template used", delta));
      end

      if (new_template) begin
        model.commit(index, value);
        model.packet(second.header, second.payload);
      end else begin
        model.packet(second.header, second.payload);
        model.commit(index, value);
      end
      checkpoint($sformatf("generation offset %0d", delta));
    end

    generation_wrap();
    later_packet_template();
    queued_header_commit(0);
    queued_header_commit(1);
  endtask

  // A header taken before word 7 must see the old entry even while it still waits for a credit
  // behind a slow packet. With a middle packet the old generation is kept, and only the last
  // packet, taken after the commit, counts in ERR_GEN.
  task automatic queued_header_commit(bit middle);
    template_t slow;
    template_t old_value;
    template_t new_value;
    link_packet waiting;
    int word7;
    ahb_result_t commit_result;
    ahb_result_t result;
    string kind_name;
    kind_name = "only";
    if (middle) begin
      kind_name = "middle";
    end
    slow = nest_template(48'h0200_0000, 4, 1, 65536, 1, 1, 1, 128, 0, 0, 0);
    old_value = contiguous_template(48'h0050_0000, 8, 65536);
    new_value = nest_template(48'h0990_0000, 8, 1, 65536, 1, 1, 1, 64, 0, 0, 0);
    commit_template(10, slow);
    commit_template(20, old_value);

    if (middle) begin
      send_packet(make_packet(10'd4, 20, KIND_FIRST, 1, '0));
    end
    send_packet(make_packet(10'd0, 10, KIND_ONLY, 64, '0));
    waiting = make_packet(10'd4, 20, middle ? KIND_MIDDLE : KIND_ONLY, 2, '0);
    send_packet(waiting);
    while (!waiting.accepted) begin
      @(posedge core_clk);
    end
    repeat (3) @(posedge hclk);

    for (int w = 0; w < 7; w++) begin
      ahb_write(template_address(20, w), new_value[32*w +: 32], result);
    end
    word7 = ahb_push(1, 1, 1, template_address(20, 7), new_value[255:224]);
    ahb_wait(word7, commit_result);
    if (commit_result.error || commit_result.aborted) begin
      fail("queued header: commit answered ERROR");
    end
    model.commit(20, new_value);
    $display("queued %s header: taken at %0.3f, word 7 at %0.3f, answered at %0.3f ns", kind_name,
             waiting.accepted_at, commit_result.address_at, commit_result.done_at);
    if (middle) begin
      send_packet(make_packet(10'd4, 20, KIND_LAST, 2, '0));
    end
    checkpoint($sformatf("commit behind a queued %s header", kind_name));
  endtask

  // the staging register keeps its words, so each further commit is a word 7 write
  task automatic recommit(int index, template_t value, int times);
    ahb_result_t result;
    for (int n = 0; n < times; n++) begin
      ahb_write(template_address(index, 7), value[255:224], result);
      if (result.error || result.aborted) begin
        fail($sformatf("template %0d recommit answered ERROR", index));
      end
      model.commit(index, value);
    end
  endtask

  task automatic read_generation(int index, output logic [7:0] value);
    ahb_result_t result;
    ahb_read(template_address(index, 1), result);
    value = result.rdata[31:24];
    model.learn_generation(index, value);
  endtask

  // 255 commits between two packets are seen, 256 are not
  task automatic generation_wrap();
    template_t value;
    logic [9:0] put;
    value = contiguous_template(region_base[1] + 48'h0700_0000, 8, 64);
    commit_template(44, value);
    for (int wrap = 255; wrap <= 256; wrap++) begin
      put = new_put(1);
      send_packet(make_packet(put, 44, KIND_FIRST, 1, 48'(wrap * 1024)));
      wait_link_idle();
      repeat (30) @(posedge core_clk);
      recommit(44, value, wrap);
      send_packet(make_packet(put, 44, KIND_LAST, 2, 48'(wrap * 1024)));
      checkpoint($sformatf("%0d commits between two packets", wrap));
    end
  endtask

  // A later packet is placed from its own entry and only the generation is compared. The
  // entries differ only in base, because a position in one nest means nothing in another.
  task automatic later_packet_template();
    template_t first;
    template_t second;
    logic [7:0] first_generation;
    logic [7:0] second_generation;
    logic [9:0] put;
    int guard;
    first = contiguous_template(region_base[3] + 48'h0800_0000, 8, 64);
    second = contiguous_template(region_base[3] + 48'h0810_0000, 8, 64);
    commit_template(45, first);
    commit_template(46, second);
    read_generation(45, first_generation);
    read_generation(46, second_generation);
    guard = 0;
    while (second_generation != first_generation && guard < 256) begin
      recommit(46, second, 1);
      second_generation = second_generation + 8'd1;
      guard++;
    end
    read_generation(46, second_generation);
    if (second_generation != first_generation) begin
      fail("could not bring two entries to one generation");
    end
    put = new_put(3);
    send_packet(make_packet(put, 45, KIND_FIRST, 1, '0));
    send_packet(make_packet(put, 46, KIND_LAST, 2, '0));
    checkpoint("later packet names another entry of the same generation");

    recommit(46, second, 1);
    put = new_put(3);
    send_packet(make_packet(put, 45, KIND_FIRST, 1, 48'h1000));
    send_packet(make_packet(put, 46, KIND_LAST, 2, 48'h1000));
    checkpoint("later packet names another entry of another generation");
  endtask

  task automatic test_axi();
    commit_basic_templates();
    for (int mode = 0; mode < 5; mode++) begin
      case (mode)
        0: begin aw_ready_mode = READY_HIGH; w_ready_mode = READY_HIGH; end
        1: begin aw_ready_mode = READY_TOGGLE; w_ready_mode = READY_TOGGLE; end
        2: begin aw_ready_mode = READY_RANDOM; w_ready_mode = READY_RANDOM; ready_percent = 60; end
        3: begin aw_ready_mode = READY_RANDOM; w_ready_mode = READY_TOGGLE; ready_percent = 25; end
        default: begin aw_ready_mode = READY_HIGH; w_ready_mode = READY_RANDOM; ready_percent = 15; end
      endcase
      bresp_error_percent = (mode >= 3) ? 20 : 0;
      random_traffic(24, 2);
      for (int p = 0; p < PARTITIONS; p++) begin
        int sizes [$];
        sizes = '{8};
        send_put(new_put(p), 4*p, sizes, 48'(64 * 1024 + 1024 * mode));
      end
      checkpoint($sformatf("AXI4 ready mode %0d", mode));
    end

    // all four partitions requesting at once: hold both readies low until every partition
    // has lines waiting, then release
    aw_ready_mode = READY_LOW;
    w_ready_mode = READY_LOW;
    bresp_error_percent = 0;
    for (int n = 0; n < 8; n++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        int sizes [$];
        sizes = '{4};
        send_put(new_put(p), 4*p, sizes, 48'(128 * 1024 + 256 * n));
      end
    end
    wait_link_idle();
    repeat (200) @(posedge core_clk);
    aw_ready_mode = READY_HIGH;
    w_ready_mode = READY_HIGH;
    checkpoint("four partitions requesting");

    aw_ready_mode = READY_LOW;
    w_ready_mode = READY_LOW;
    for (int n = 0; n < 8; n++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        int sizes [$];
        sizes = '{4};
        send_put(new_put(p), 4*p + 1, sizes, 48'(192 * 1024 + 256 * n));
      end
    end
    wait_link_idle();
    repeat (200) @(posedge core_clk);
    aw_ready_mode = READY_RANDOM;
    w_ready_mode = READY_RANDOM;
    ready_percent = 50;
    checkpoint("four partitions requesting, random stalls");

    // one partition closes more lines than it has slots and drain entries while both
    // readies are low, so credits must hold the link
    begin
      int sizes [$];
      longint taken;
      aw_ready_mode = READY_LOW;
      w_ready_mode = READY_LOW;
      sizes = '{64, 64, 64};
      taken = link_beats_accepted;
      send_put(new_put(2), 8, sizes, 48'h30_0000);
      repeat (1500) @(posedge core_clk);
      if (link_beats_accepted - taken >= 195) begin
        fail("link not held while the partition had no slot to fill");
      end
      aw_ready_mode = READY_HIGH;
      w_ready_mode = READY_HIGH;
      checkpoint("free slots exhausted");
    end

    // Each partition in turn fills its queues while both readies are low, and then drains
    // them while the readies are high 45% of the time. Every row gives a full line, which
    // closes at once, and a one-element line, which stays open, so lines drain in another
    // order than they opened while nearly every slot that can be in use at once is. The
    // partitions are identical, so each must take the same number of beats before the
    // link is held.
    begin
      int held [PARTITIONS];
      for (int p = 0; p < PARTITIONS; p++) begin
        int sizes [$];
        longint taken;
        commit_template(88 + p, nest_template(region_base[p] + 48'h0700_0000, 8, 2, 9, 4096, 1, 1, 8, 128, 0, 0));
        aw_ready_mode = READY_LOW;
        w_ready_mode = READY_LOW;
        sizes = '{64, 64, 64};
        taken = link_beats_accepted;
        send_put(new_put(p), 88 + p, sizes);
        repeat (300) @(posedge core_clk);
        held[p] = int'(link_beats_accepted - taken);
        aw_ready_mode = READY_RANDOM;
        w_ready_mode = READY_RANDOM;
        ready_percent = 45;
        wait_link_idle();
        aw_ready_mode = READY_HIGH;
        w_ready_mode = READY_HIGH;
        checkpoint($sformatf("full and partial lines on P%0d", p));
      end
      $display("beats taken with both readies low, by partition: %0d %0d %0d %0d", held[0], held[1], held[2], held[3]);
      for (int p = 1; p < PARTITIONS; p++) begin
        if (held[p] != held[0]) begin
          fail($sformatf("P%0d took %0d beats with both readies low, P0 %0d", p, held[p], held[0]));
        end
      end
    end
  endtask

  task automatic expect_response(string what, ahb_result_t result, bit error, int max_waits = -1);
    string answered;
    string expected;
    answered = result.error ? "ERROR" : "OKAY";
    expected = error ? "ERROR" : "OKAY";
    if (result.aborted) begin
      fail($sformatf("%s: transfer aborted", what));
    end else if (result.error != error) begin
      fail($sformatf("%s: answered %s, expected %s", what, answered, expected));
    end else if (max_waits >= 0 && !error && result.waits > max_waits) begin
      fail($sformatf("%s: %0d wait states, expected at most %0d", what, result.waits, max_waits));
    end
  endtask

  task automatic test_ahb();
    ahb_result_t result;
    template_t value;
    template_t readback;
    bit ok;
    int tags [$];

    // id and status, no wait state
    ahb_read({16'h0, ID_ADDRESS}, result);
    expect_response("ID", result, 0, 0);
    if (result.rdata != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", result.rdata));
    end
    ahb_read(32'hABCD_0000 | ID_ADDRESS, result);
    expect_response("ID with high address bits", result, 0, 0);
    if (result.rdata != ID_VALUE) begin
      fail("haddr[31:16] not ignored");
    end
    ahb_read({16'h0, STATUS_ADDRESS}, result);
    expect_response("STATUS", result, 0, 0);
    if (result.rdata[0] != 1'b1) begin
      fail("STATUS bit 0 low with the core domain out of reset");
    end

    // error cases
    tags.delete();
    tags.push_back(ahb_push(1, 1, 0, {16'h0, ID_ADDRESS}, 0, 3'b000));
    tags.push_back(ahb_push(1, 1, 0, {16'h0, ID_ADDRESS}, 0, 3'b001));
    tags.push_back(ahb_push(1, 1, 0, {16'h0, ID_ADDRESS} | 32'h2));
    tags.push_back(ahb_push(1, 1, 1, {16'h0, ID_ADDRESS}, 32'h1));
    tags.push_back(ahb_push(1, 1, 1, {16'h0, COUNTER_ADDRESS[PUTS_DONE]}, 32'h1));
    tags.push_back(ahb_push(1, 1, 0, 32'h0000_8008));
    tags.push_back(ahb_push(1, 1, 0, 32'h0000_800C));
    tags.push_back(ahb_push(1, 1, 0, 32'h0000_8038));
    tags.push_back(ahb_push(1, 1, 0, 32'h0000_FFFC));
    tags.push_back(ahb_push(1, 1, 1, template_address(3, 2) | 32'h1, 32'h5));
    foreach (tags[i]) begin
      ahb_wait(tags[i], result);
      expect_response($sformatf("error case %0d", i), result, 1);
    end

    // idle transfers to this slave and wait states on another slave between accesses
    other_wait_percent = 60;
    for (int r = 0; r < 20; r++) begin
      tags.delete();
      ahb_idle($urandom_range(0, 2), $urandom_range(1));
      void'(ahb_push(0, 1, $urandom_range(1), 32'h0001_0000 | 32'($urandom_range(255) * 4)));
      tags.push_back(ahb_push(1, 1, 0, {16'h0, ID_ADDRESS}));
      ahb_idle($urandom_range(0, 1), 1);
      void'(ahb_push(0, 1, 0, 32'h0002_0000));
      tags.push_back(ahb_push(1, 1, 0, {16'h0, STATUS_ADDRESS}));
      tags.push_back(ahb_push(1, 1, 0, 32'h0000_8008));
      tags.push_back(ahb_push(1, 1, 0, {16'h0, ID_ADDRESS}));
      ahb_wait(tags[0], result);
      expect_response("ID between idle transfers", result, 0);
      if (result.rdata != ID_VALUE) begin
        fail($sformatf("ID between idle transfers reads 0x%08h", result.rdata));
      end
      ahb_wait(tags[1], result);
      expect_response("STATUS after another slave's transfer", result, 0);
      ahb_wait(tags[2], result);
      expect_response("unmapped between transfers", result, 1);
      ahb_wait(tags[3], result);
      expect_response("ID after ERROR", result, 0);
      if (result.rdata != ID_VALUE) begin
        fail($sformatf("ID after ERROR reads 0x%08h", result.rdata));
      end
    end
    other_wait_percent = 0;

    // templates back to back with no wait states, at random phases of the two clocks
    for (int burst = 0; burst < 6; burst++) begin
      template_t values [8];
      int entries [8];
      #(0.001 * real'($urandom_range(1249)));
      @(posedge hclk);
      tags.delete();
      for (int t = 0; t < 8; t++) begin
        int p;
        p = t % PARTITIONS;
        entries[t] = 128 + 8 * burst + t;
        values[t] = random_template(p);
        values[t][55:51] = 5'($urandom());
        values[t][TPL_GEN_LSB +: 8] = 8'($urandom());
        for (int w = 0; w < 8; w++) begin
          tags.push_back(ahb_push(1, 1, 1, template_address(entries[t], w), values[t][32*w +: 32]));
        end
      end
      foreach (tags[i]) begin
        ahb_wait(tags[i], result);
        expect_response("back-to-back template word", result, 0);
        if (i % 8 == 7) begin
          model.commit(entries[i / 8], values[i / 8]);
        end
      end
      for (int t = 0; t < 8; t++) begin
        read_template(entries[t], readback, ok);
        if (!ok || !same_template(readback, values[t])) begin
          fail($sformatf("template %0d reads back %064h, written %064h", entries[t], readback, values[t]));
        end
      end
      // every entry drives a put, so every descriptor field reaches memory
      for (int t = 0; t < 8; t++) begin
        int sizes [$];
        sizes = '{2, 2};
        send_put(new_put(t % PARTITIONS), entries[t], sizes, 48'(64 * t));
      end
      checkpoint($sformatf("template burst %0d", burst));
    end

    // generation increments on each commit and ignores the host's value
    begin
      logic [7:0] generation_before;
      value = contiguous_template(region_base[0], 8, 8);
      commit_template(200, value);
      read_template(200, readback, ok);
      generation_before = readback[TPL_GEN_LSB +: 8];
      value[TPL_GEN_LSB +: 8] = generation_before + 8'd77;
      commit_template(200, value);
      read_template(200, readback, ok);
      if (readback[TPL_GEN_LSB +: 8] != generation_before + 8'd1) begin
        fail($sformatf("generation went from %0d to %0d on one commit", generation_before, readback[TPL_GEN_LSB +: 8]));
      end
    end

    // a commit does not clear the staging register
    begin
      template_t first;
      first = contiguous_template(region_base[1] + 48'h40, 8, 16);
      commit_template(201, first);
      ahb_write(template_address(202, 7), 32'h0, result);
      expect_response("word 7 alone", result, 0);
      first[255:224] = 32'h0;
      model.commit(202, first);
      read_template(202, readback, ok);
      if (!same_template(readback, first)) begin
        fail("staging register changed by a commit");
      end
    end

    commit_basic_templates();
    random_traffic(16, 2);
    checkpoint("ahb counters");
  endtask

  task automatic test_malformed();
    link_packet packet;
    int sizes [$];
    logic [9:0] put;
    commit_basic_templates();
    for (int p = 0; p < PARTITIONS; p++) begin
      commit_template(48 + p, contiguous_template(region_base[p] + 48'h0600_0000, 8, 20));
      commit_template(52 + p, nest_template(region_base[p] + 48'h0610_0000, 8, 2, 4, 4, 1, 1, 8, 36, 0, 0));
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      // header carrying link_last
      send_packet(make_packet(new_put(p), 4*p, KIND_ONLY, 0, '0));

      // beat count differs from the payload
      packet = make_packet(new_put(p), 4*p, KIND_ONLY, 3, 48'h1000);
      packet.header[HDR_BEATS_LSB +: 7] = 7'd5;
      send_packet(packet);
      packet = make_packet(new_put(p), 4*p, KIND_ONLY, 4, 48'h2000);
      packet.header[HDR_BEATS_LSB +: 7] = 7'd2;
      send_packet(packet);

      // misaligned base and stride leave the context alone
      put = new_put(p);
      send_packet(make_packet(put, 4*p, KIND_FIRST, 1, 48'h3000));
      send_packet(make_packet(put, 4*p, KIND_MIDDLE, 1, 48'h3004));
      send_packet(make_packet(put, 52 + p, KIND_LAST, 1, 48'h3000));
      send_packet(make_packet(put, 4*p, KIND_LAST, 1, 48'h3000));

      // middle and last without a first
      send_packet(make_packet(new_put(p), 4*p, KIND_MIDDLE, 1, 48'h4000));
      send_packet(make_packet(new_put(p), 4*p, KIND_LAST, 2, 48'h4000));

      // a first or only on an open put restarts it
      put = new_put(p);
      send_packet(make_packet(put, 4*p, KIND_FIRST, 2, 48'h5000));
      send_packet(make_packet(put, 4*p, KIND_FIRST, 1, 48'h5000));
      send_packet(make_packet(put, 4*p, KIND_ONLY, 1, 48'h5000));

      // overrun: 20 elements in four beats
      sizes = '{4};
      send_put(new_put(p), 48 + p, sizes, 48'h0);
      sizes = '{2, 2, 1};
      send_put(new_put(p), 48 + p, sizes, 48'h1000);
    end
    checkpoint("malformed packets");

    for (int p = 0; p < PARTITIONS; p++) begin
      // a misaligned last packet ends the put, so its identifier is free for the next
      for (int size = 0; size < 2; size++) begin
        put = new_put(p);
        send_packet(make_packet(put, 4*p + size, KIND_FIRST, 1, 48'h6000));
        send_packet(make_packet(put, 4*p + size, KIND_LAST, 1, 48'h6002));
        send_packet(make_packet(put, 4*p + size, KIND_FIRST, 1, 48'h6000));
        send_packet(make_packet(put, 4*p + size, KIND_LAST, 1, 48'h6000));
        send_packet(make_packet(put, 4*p + size, KIND_ONLY, 1, 48'h6802));
        send_packet(make_packet(put, 4*p + size, KIND_ONLY, 1, 48'h6800));
      end

      // after a dropped middle packet the last one takes its positions
      put = new_put(p);
      send_packet(make_packet(put, 4*p, KIND_FIRST, 1, 48'h7000));
      send_packet(make_packet(put, 4*p, KIND_MIDDLE, 2, 48'h7004));
      send_packet(make_packet(put, 4*p, KIND_LAST, 2, 48'h7000));
    end
    checkpoint("misaligned last and dropped middle packets");

    // generation change between packets, with no race
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [9:0] first_put;
      logic [9:0] second_put;
      first_put = new_put(p);
      second_put = new_put(p);
      send_packet(make_packet(first_put, 52 + p, KIND_FIRST, 1, 48'h8000));
      send_packet(make_packet(second_put, 52 + p, KIND_FIRST, 1, 48'h9000));
      wait_link_idle();
      repeat (20) @(posedge core_clk);
      commit_template(52 + p, nest_template(region_base[p] + 48'h0610_0000, 8, 2, 4, 4, 1, 1, 8, 36, 0, 0));
      send_packet(make_packet(first_put, 52 + p, KIND_MIDDLE, 1, 48'h8000));
      send_packet(make_packet(first_put, 52 + p, KIND_LAST, 1, 48'h8000));
      send_packet(make_packet(first_put, 52 + p, KIND_LAST, 1, 48'h8000));
      send_packet(make_packet(second_put, 52 + p, KIND_LAST, 1, 48'h9000));
    end
    checkpoint("generation change");

    // every context of every partition opens and closes once
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        send_packet(make_packet({8'(c), 2'(p)}, 4*p, KIND_FIRST, 1, 48'h10_0000 + 48'(128 * c)));
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        send_packet(make_packet({8'(c), 2'(p)}, 4*p, KIND_LAST, 1, 48'h10_0000 + 48'(128 * c)));
      end
    end
    checkpoint("every context");
  endtask

  // a commit cut by a reset must land whole or not at all, and OKAY means it landed
  task automatic reset_sweep(bit core, bit fabric, string name);
    ahb_result_t result;
    template_t old_value;
    template_t new_value;
    template_t readback;
    bit ok;
    for (int step = 0; step < 20; step++) begin
      int index;
      int word7;
      logic [7:0] old_generation;
      index = 300 + step;
      old_value = contiguous_template(region_base[step % PARTITIONS] + 48'(step * 64), 8, 16 + step);
      new_value = contiguous_template(region_base[step % PARTITIONS] + 48'h8000 + 48'(step * 64), 4, 40 + step);
      commit_template(index, old_value);
      read_template(index, readback, ok);
      old_generation = readback[TPL_GEN_LSB +: 8];
      for (int w = 0; w < 7; w++) begin
        ahb_write(template_address(index, w), new_value[32*w +: 32], result);
      end
      word7 = ahb_push(1, 1, 1, template_address(index, 7), new_value[255:224]);
      @(posedge hclk);
      #(core_period * (real'(step) * 0.7 + 0.3));
      assert_reset_now(core, fabric, reset_length);
      ahb_wait(word7, result);
      wait_core_ready();
      read_template(index, readback, ok);
      if (!ok) begin
        fail($sformatf("%s step %0d: template read after reset answered ERROR", name, step));
      end else if (same_template(readback, new_value)) begin
        if (readback[TPL_GEN_LSB +: 8] != old_generation + 8'd1) begin
          fail($sformatf("%s step %0d: new entry with generation %0d after %0d", name, step, readback[TPL_GEN_LSB +: 8], old_generation));
        end
        model.commit(index, new_value);
      end else if (same_template(readback, old_value)) begin
        if (!result.error && !result.aborted) begin
          fail($sformatf("%s step %0d: commit answered OKAY but the entry is old", name, step));
        end
      end else begin
        fail($sformatf("%s step %0d: entry is neither old nor new: %064h", name, step, readback));
      end
      begin
        string outcome;
        string entry;
        outcome = result.aborted ? "aborted" : result.error ? "ERROR" : "OKAY";
        entry = same_template(readback, new_value) ? "new" : "old";
        $display("%s step %0d: commit %s, entry %s", name, step, outcome, entry);
      end
    end

    // a fabric reset clears the staging register
    if (fabric) begin
      template_t expected;
      for (int w = 0; w < 7; w++) begin
        ahb_write(template_address(330, w), 32'hA5A5_0000 + 32'(w), result);
      end
      reset_pins(core, fabric, reset_length);
      wait_core_ready();
      ahb_write(template_address(330, 7), 32'h0000_0040, result);
      expect_response("word 7 after a fabric reset", result, 0);
      expected = '0;
      expected[255:224] = 32'h0000_0040;
      model.commit(330, expected);
      read_template(330, readback, ok);
      if (!ok || !same_template(readback, expected)) begin
        fail($sformatf("%s: staging register not cleared, entry %064h", name, readback));
      end
    end

    // counter read crossing
    for (int step = 0; step < 12; step++) begin
      int tag;
      tag = ahb_push(1, 1, 0, {16'h0, COUNTER_ADDRESS[PACKETS]});
      @(posedge hclk);
      #(core_period * (real'(step) * 0.7 + 0.5));
      assert_reset_now(core, fabric, reset_length);
      ahb_wait(tag, result);
      @(posedge hclk);
      ahb_read({16'h0, ID_ADDRESS}, result);
      expect_response($sformatf("%s counter read step %0d, then ID", name, step), result, 0);
      wait_core_ready();
    end
  endtask

  task automatic reset_traffic(bit core, bit fabric, string name);
    ahb_result_t result;
    for (int round = 0; round < 4; round++) begin
      int p;
      commit_basic_templates();
      aw_ready_mode = (round % 2) ? READY_RANDOM : READY_HIGH;
      w_ready_mode = (round % 2) ? READY_RANDOM : READY_HIGH;
      random_traffic(10, 1);
      repeat ($urandom_range(20, 300)) @(posedge core_clk);

      p = round % PARTITIONS;
      if (core) begin
        probe_packet = make_packet({8'd0, 2'(p)}, 4*p, KIND_ONLY, 2, 48'h7000);
      end
      probe_tag = -2;
      probe_in_reset = core && !fabric;
      if (core) begin
        reset_pins(core, fabric, reset_length);
        next_context[p] = 1;
      end else begin
        @(posedge hclk);
        #(0.001 * real'($urandom_range(1200)));
        assert_reset_now(core, fabric, reset_length);
      end

      if (probe_in_reset) begin
        ahb_wait(status_in_reset_tag, result);
        if (result.error || result.aborted || result.rdata != 32'h0) begin
          fail($sformatf("%s: STATUS read during the reset gave 0x%08h", name, result.rdata));
        end
        ahb_wait(counter_in_reset_tag, result);
        if (!result.error) begin
          fail($sformatf("%s: counter read during the reset answered OKAY", name));
        end
        probe_in_reset = 0;
      end
      ahb_wait(probe_tag, result);
      probe_tag = -1;
      if (result.aborted || result.error || result.rdata != ID_VALUE) begin
        fail($sformatf("%s: ID read in the first cycle after reset gave %s 0x%08h", name,
                       result.aborted ? "aborted" : result.error ? "ERROR" : "OKAY", result.rdata));
      end

      // the slave relearns the core state, so a counter read at D0+2 ends with ERROR
      if (fabric) begin
        ahb_wait(counter_after_reset_tag, result);
        if (!result.error) begin
          fail($sformatf("%s: counter read at D0+2 after a fabric reset answered OKAY", name));
        end
      end
      aw_ready_mode = READY_HIGH;
      w_ready_mode = READY_HIGH;
      if (core) begin
        wait_core_ready();
      end
      checkpoint($sformatf("%s round %0d", name, round));
    end

    // hresetn alone leaves core traffic alone
    if (fabric && !core) begin
      commit_basic_templates();
      random_traffic(30, 1);
      repeat (40) @(posedge core_clk);
      @(posedge hclk);
      #(0.001 * real'($urandom_range(1200)));
      assert_reset_now(0, 1, reset_length);
      checkpoint("core traffic across a fabric reset");
    end
  endtask

  // the slave holds an AW whose W is stalled when the core reset comes
  task automatic reset_split_write();
    int sizes [$];
    commit_basic_templates();
    aw_ready_mode = READY_HIGH;
    w_ready_mode = READY_LOW;
    sizes = '{4};
    send_put(new_put(0), 0, sizes, 48'h9000);
    while (!(m_axi_awvalid && m_axi_awready)) begin
      @(posedge core_clk);
    end
    repeat (3) @(posedge core_clk);
    reset_pins(1, 0, reset_length);
    w_ready_mode = READY_HIGH;
    wait_core_ready();
    commit_basic_templates();
    for (int p = 0; p < PARTITIONS; p++) begin
      sizes = '{3};
      send_put(new_put(p), 4*p, sizes, 48'hA000);
    end
    checkpoint("split write across a core reset");
  endtask

  // AW and W of a line are offered with both readies low when the core reset falls
  function automatic void expect_valids_low(string where);
    if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0) begin
      fail($sformatf("offered line in reset: m_axi_awvalid %b and m_axi_wvalid %b %s", m_axi_awvalid, m_axi_wvalid, where));
    end
  endfunction

  task automatic watch_reset_valids();
    @(negedge core_rst_n);
    #(0.001);
    expect_valids_low("1 ps after the fall of core_rst_n");
    while (core_rst_n === 1'b0) begin
      @(core_clk or posedge core_rst_n);
      if (core_rst_n === 1'b0 && core_clk) begin
        expect_valids_low($sformatf("at edge R0+%0d", core_low_edges));
      end else if (core_rst_n === 1'b0) begin
        expect_valids_low(core_low_edges == 0 ? "at the falling edge before R0" : $sformatf("at the falling edge after R0+%0d", core_low_edges - 1));
      end
    end
    #(0.001);
    expect_valids_low("1 ps after the rise of core_rst_n");
    while (core_high_edges <= 5) begin
      @(posedge core_clk);
      if (core_high_edges <= 5) begin
        expect_valids_low($sformatf("at edge D0+%0d", core_high_edges));
      end
    end
  endtask

  task automatic reset_offered_line();
    int sizes [$];
    commit_basic_templates();
    aw_ready_mode = READY_LOW;
    w_ready_mode = READY_LOW;
    sizes = '{4};
    send_put(new_put(1), 4, sizes, 48'hD000);
    while (!(m_axi_awvalid && m_axi_wvalid)) begin
      @(posedge core_clk);
    end
    repeat (4) @(posedge core_clk);
    fork
      watch_reset_valids();
      reset_pins(1, 0, reset_length);
    join
    aw_ready_mode = READY_HIGH;
    w_ready_mode = READY_HIGH;
    wait_core_ready();
    commit_basic_templates();
    for (int p = 0; p < PARTITIONS; p++) begin
      sizes = '{2};
      send_put(new_put(p), 4*p, sizes, 48'hE000);
    end
    checkpoint("line offered across a core reset");
  endtask

  // test mode hands the reset pins to the flops
  task automatic scan_mode_reset();
    // scan_en stays low: in a netlist it makes every register shift its chain, which no functional check
    // can follow (the scan chains are exercised by the project's scan shift simulation)
    @(posedge core_clk);
    #(0.1);
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(0.1);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(posedge core_clk);
    #(0.1);
    test_mode = 1'b0;
    reset_pins(1, 1, reset_length);
    wait_core_ready();
  endtask

  // A put left open by a core reset must not give ERR_PROTO on its identifier afterwards.
  // Every context is left open, so a middle packet on any of them must then be refused.
  task automatic reset_open_puts(bit fabric);
    commit_basic_templates();
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        send_packet(make_packet({8'(c), 2'(p)}, 4*p, KIND_FIRST, 1, 48'hB000 + 48'(128 * c)));
      end
    end
    checkpoint("every context open");
    reset_pins(1, fabric, reset_length);
    wait_core_ready();
    for (int p = 0; p < PARTITIONS; p++) begin
      send_packet(make_packet({8'd200, 2'(p)}, 4*p, KIND_FIRST, 1, 48'hC000));
      send_packet(make_packet({8'd200, 2'(p)}, 4*p, KIND_LAST, 1, 48'hC000));
    end
    checkpoint("puts left open by a core reset");
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        send_packet(make_packet({8'(c), 2'(p)}, 4*p, KIND_MIDDLE, 1, 48'hB000 + 48'(128 * c)));
      end
    end
    checkpoint("every context free after a core reset");
  endtask

  task automatic test_reset(bit core, bit fabric, string name);
    if (core && fabric) begin
      scan_mode_reset();
    end
    if (core) begin
      reset_open_puts(fabric);
    end
    reset_traffic(core, fabric, name);
    reset_sweep(core, fabric, name);
    if (core) begin
      reset_split_write();
      reset_offered_line();
    end
    aw_ready_mode = READY_HIGH;
    w_ready_mode = READY_HIGH;
    commit_basic_templates();
    random_traffic(12, 1);
    checkpoint($sformatf("%s final", name));
  endtask

  task automatic test_random();
    commit_basic_templates();
    link_gap_percent = $urandom_range(0, 30);
    aw_ready_mode = READY_RANDOM;
    w_ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(40, 95);
    bresp_error_percent = 5;
    other_wait_percent = 30;
    for (int round = 0; round < 3; round++) begin
      random_traffic(40, 4);
      repeat (100) @(posedge core_clk);
      // counters are live; reading them mid-traffic must not disturb anything
      for (int c = 0; c < 3; c++) begin
        ahb_result_t result;
        ahb_read({16'h0, COUNTER_ADDRESS[$urandom_range(COUNTER_COUNT - 1)]}, result);
        expect_response("counter read under traffic", result, 0);
      end
      checkpoint($sformatf("random round %0d", round));
    end
  endtask

  // main

  initial begin
    realtime limit;
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_length = real'(RESET_CORE_CYCLES) * core_period;
    if (real'(RESET_FABRIC_CYCLES) * FABRIC_PERIOD > reset_length) begin
      reset_length = real'(RESET_FABRIC_CYCLES) * FABRIC_PERIOD;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      region_base[p] = 48'(p + 1) << 40;
      next_context[p] = 0;
    end

    // both resets together, longer than the minimum, from power-up
    #(2.0 * reset_length);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wait (core_reset_seen && fabric_reset_seen);
    repeat (8) @(posedge hclk);

    case (test_name)
      "workload": test_workload();
      "rates": test_rates();
      "lines": test_lines();
      "generation": test_generation();
      "axi": test_axi();
      "ahb": test_ahb();
      "malformed": test_malformed();
      "reset_core": test_reset(1, 0, "core reset");
      "reset_fabric": test_reset(0, 1, "fabric reset");
      "reset_both": test_reset(1, 1, "both resets");
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish();
  end

  // no run needs more than 2 ms of simulated time
  initial begin
    #2000000;
    fail("watchdog: run did not finish");
    finish();
  end

  function automatic void finish();
    $display("test %s seed %0d: %0d core cycles, %0d lines, %0d errors", test_name, seed, core_cycle, aw_handshakes, failures);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
