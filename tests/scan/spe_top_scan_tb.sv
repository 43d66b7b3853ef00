`timescale 1ps/1ps

module spe_top_scan_tb;

  localparam int SHIFT_PERIOD = 5000;
  localparam int FABRIC_OFFSET = 1250;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [37:0] scan_in;
  logic [37:0] scan_out;
  logic core_done;
  logic fabric_done;
  int core_failures;
  int fabric_failures;

  // both clocks shift at 5 ns, the fabric clock a quarter period later
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(SHIFT_PERIOD / 2) hclk = ~hclk;
  end

  spe_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_valid(1'b0),
    .link_ready(),
    .link_data('0),
    .link_last(1'b0),
    .m_axi_awvalid(),
    .m_axi_awready(1'b0),
    .m_axi_awid(),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awsize(),
    .m_axi_awburst(),
    .m_axi_wvalid(),
    .m_axi_wready(1'b0),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(),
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
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata()
  );

  spe_scan_check #(.FIRST(0), .CHAINS(37)) u_core_check (
    .clock(core_clk),
    .scan_in(scan_in[36:0]),
    .scan_out(scan_out[36:0]),
    .done(core_done),
    .failures(core_failures)
  );

  spe_scan_check #(.FIRST(37), .CHAINS(1)) u_fabric_check (
    .clock(hclk),
    .scan_in(scan_in[37:37]),
    .scan_out(scan_out[37:37]),
    .done(fabric_done),
    .failures(fabric_failures)
  );

  initial begin
    wait (core_done && fabric_done);
    if (core_failures + fabric_failures > 0) begin
      $fatal(1, "SCAN FAIL: spe_top, %0d of 38 chains", core_failures + fabric_failures);
    end
    $display("SCAN PASS: spe_top, 38 chains");
    $finish;
  end

endmodule
