`timescale 1ps/1ps

module spe_top_xcheck_tb;

  localparam int CORE_HIGH = 355;
  localparam int CORE_LOW = 356;
  localparam int CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam int FABRIC_PERIOD = 1250;
  localparam int FABRIC_FIRST_EDGE = 900;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_FABRIC_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;
  localparam int PORT_CONTROLS = 8;
  localparam int PARTITION_CONTROLS = 32;
  localparam int FABRIC_CONTROLS = 2;

  // each reset must be low for its own minimum and the other clock's, whichever is longer
  localparam int RESET_TIME = RESET_CORE_CYCLES * CORE_PERIOD > RESET_FABRIC_CYCLES * FABRIC_PERIOD
                              ? RESET_CORE_CYCLES * CORE_PERIOD : RESET_FABRIC_CYCLES * FABRIC_PERIOD;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_checking = 1'b0;
  logic fabric_checking = 1'b0;
  logic report = 1'b0;
  int core_low_edges = 0;
  int fabric_low_edges = 0;

  logic link_ready;
  logic m_axi_awvalid;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wlast;
  logic m_axi_bready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  int port_failures [PORT_CONTROLS];
  int partition_failing [4];
  int fabric_failures [FABRIC_CONTROLS];

  always begin
    #(CORE_LOW) core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  initial begin
    #(FABRIC_FIRST_EDGE - FABRIC_PERIOD / 2);
    forever begin
      #(FABRIC_PERIOD / 2) hclk = ~hclk;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      fabric_low_edges++;
    end
  end

  // functional mode with idle inputs; nothing is initialised
  spe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(),
    .link_valid(1'b0),
    .link_ready(link_ready),
    .link_data('0),
    .link_last(1'b0),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b0),
    .m_axi_awid(),
    .m_axi_awaddr(),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b0),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(2'b00),
    .m_axi_bresp(2'b00),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0000),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata()
  );

  // core ports
  spe_xcheck_watch #(.NAME("spe_top link_ready")) u_link_ready (
    .clock(core_clk), .checking(core_checking), .report(report), .value(link_ready), .failures(port_failures[0]));
  spe_xcheck_watch #(.NAME("spe_top m_axi_awvalid")) u_awvalid (
    .clock(core_clk), .checking(core_checking), .report(report), .value(m_axi_awvalid), .failures(port_failures[1]));
  spe_xcheck_watch #(.NAME("spe_top m_axi_wvalid")) u_wvalid (
    .clock(core_clk), .checking(core_checking), .report(report), .value(m_axi_wvalid), .failures(port_failures[2]));
  spe_xcheck_watch #(.NAME("spe_top m_axi_bready")) u_bready (
    .clock(core_clk), .checking(core_checking), .report(report), .value(m_axi_bready), .failures(port_failures[3]));
  spe_xcheck_watch #(.NAME("spe_top m_axi_awlen"), .WIDTH(8)) u_awlen (
    .clock(core_clk), .checking(core_checking), .report(report), .value(m_axi_awlen), .failures(port_failures[4]));
  spe_xcheck_watch #(.NAME("spe_top m_axi_awsize"), .WIDTH(3)) u_awsize (
    .clock(core_clk), .checking(core_checking), .report(report), .value(m_axi_awsize), .failures(port_failures[5]));
  spe_xcheck_watch #(.NAME("spe_top m_axi_awburst"), .WIDTH(2)) u_awburst (
    .clock(core_clk), .checking(core_checking), .report(report), .value(m_axi_awburst), .failures(port_failures[6]));
  spe_xcheck_watch #(.NAME("spe_top m_axi_wlast")) u_wlast (
    .clock(core_clk), .checking(core_checking), .report(report), .value(m_axi_wlast), .failures(port_failures[7]));

  // the partitions' control outputs inside the top
  spe_xcheck_partition #(.NAME("u_scatter_0")) u_watch_0 (
    .clock(core_clk),
    .checking(core_checking),
    .report(report),
    .credit_return(dut.u_scatter_0.credit_return),
    .line_req(dut.u_scatter_0.line_req),
    .line_valid(dut.u_scatter_0.line_valid),
    .stat_put_done(dut.u_scatter_0.stat_put_done),
    .stat_err_proto(dut.u_scatter_0.stat_err_proto),
    .stat_err_gen(dut.u_scatter_0.stat_err_gen),
    .stat_err_align(dut.u_scatter_0.stat_err_align),
    .stat_err_overrun(dut.u_scatter_0.stat_err_overrun),
    .failing(partition_failing[0])
  );

  spe_xcheck_partition #(.NAME("u_scatter_1")) u_watch_1 (
    .clock(core_clk),
    .checking(core_checking),
    .report(report),
    .credit_return(dut.u_scatter_1.credit_return),
    .line_req(dut.u_scatter_1.line_req),
    .line_valid(dut.u_scatter_1.line_valid),
    .stat_put_done(dut.u_scatter_1.stat_put_done),
    .stat_err_proto(dut.u_scatter_1.stat_err_proto),
    .stat_err_gen(dut.u_scatter_1.stat_err_gen),
    .stat_err_align(dut.u_scatter_1.stat_err_align),
    .stat_err_overrun(dut.u_scatter_1.stat_err_overrun),
    .failing(partition_failing[1])
  );

  spe_xcheck_partition #(.NAME("u_scatter_2")) u_watch_2 (
    .clock(core_clk),
    .checking(core_checking),
    .report(report),
    .credit_return(dut.u_scatter_2.credit_return),
    .line_req(dut.u_scatter_2.line_req),
    .line_valid(dut.u_scatter_2.line_valid),
    .stat_put_done(dut.u_scatter_2.stat_put_done),
    .stat_err_proto(dut.u_scatter_2.stat_err_proto),
    .stat_err_gen(dut.u_scatter_2.stat_err_gen),
    .stat_err_align(dut.u_scatter_2.stat_err_align),
    .stat_err_overrun(dut.u_scatter_2.stat_err_overrun),
    .failing(partition_failing[2])
  );

  spe_xcheck_partition #(.NAME("u_scatter_3")) u_watch_3 (
    .clock(core_clk),
    .checking(core_checking),
    .report(report),
    .credit_return(dut.u_scatter_3.credit_return),
    .line_req(dut.u_scatter_3.line_req),
    .line_valid(dut.u_scatter_3.line_valid),
    .stat_put_done(dut.u_scatter_3.stat_put_done),
    .stat_err_proto(dut.u_scatter_3.stat_err_proto),
    .stat_err_gen(dut.u_scatter_3.stat_err_gen),
    .stat_err_align(dut.u_scatter_3.stat_err_align),
    .stat_err_overrun(dut.u_scatter_3.stat_err_overrun),
    .failing(partition_failing[3])
  );

  // fabric ports
  spe_xcheck_watch #(.NAME("spe_top ahb_hreadyout")) u_hreadyout (
    .clock(hclk), .checking(fabric_checking), .report(report), .value(ahb_hreadyout), .failures(fabric_failures[0]));
  spe_xcheck_watch #(.NAME("spe_top ahb_hresp")) u_hresp (
    .clock(hclk), .checking(fabric_checking), .report(report), .value(ahb_hresp), .failures(fabric_failures[1]));

  // both resets are held for exactly the minimum, and the release falls between edges of either clock
  initial begin
    #(RESET_TIME);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    core_checking = 1'b1;
    fabric_checking = 1'b1;
    $display("xcheck spe_top: core_rst_n and hresetn low for %0d ps, sampled low at %0d core_clk and %0d hclk edges",
             $time, core_low_edges, fabric_low_edges);
    if (core_low_edges < RESET_CORE_CYCLES || fabric_low_edges < RESET_FABRIC_CYCLES) begin
      $fatal(1, "XCHECK FAIL: spe_top, the resets were shorter than their minimum");
    end
  end

  initial begin
    int total;

    wait (core_checking);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    core_checking = 1'b0;
    fabric_checking = 1'b0;
    report = 1'b1;
    #1;
    total = 0;
    foreach (port_failures[index]) begin
      total += port_failures[index] > 0;
    end
    foreach (partition_failing[index]) begin
      total += partition_failing[index];
    end
    foreach (fabric_failures[index]) begin
      total += fabric_failures[index] > 0;
    end
    if (total > 0) begin
      $fatal(1, "XCHECK FAIL: spe_top, %0d of %0d control outputs unknown after reset", total,
             PORT_CONTROLS + PARTITION_CONTROLS + FABRIC_CONTROLS);
    end
    $display("XCHECK PASS: spe_top, %0d control outputs known for %0d core_clk cycles after reset",
             PORT_CONTROLS + PARTITION_CONTROLS + FABRIC_CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
