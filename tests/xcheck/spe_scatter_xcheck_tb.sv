`timescale 1ps/1ps

module spe_scatter_xcheck_tb;

  localparam int CORE_HIGH = 355;
  localparam int CORE_LOW = 356;
  localparam int CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int CONTROLS = 8;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic checking = 1'b0;
  logic report = 1'b0;
  int low_edges = 0;

  logic credit_return;
  logic line_req;
  logic line_valid;
  logic stat_put_done;
  logic stat_err_proto;
  logic stat_err_gen;
  logic stat_err_align;
  logic stat_err_overrun;
  int failing;

  always begin
    #(CORE_LOW) core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      low_edges++;
    end
  end

  // idle inputs; nothing is initialised
  spe_scatter dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(),
    .bus_valid(1'b0),
    .bus_desc(1'b0),
    .bus_last(1'b0),
    .bus_data('0),
    .credit_return(credit_return),
    .line_req(line_req),
    .line_grant(1'b0),
    .line_valid(line_valid),
    .line_addr(),
    .line_data(),
    .line_strb(),
    .stat_put_done(stat_put_done),
    .stat_err_proto(stat_err_proto),
    .stat_err_gen(stat_err_gen),
    .stat_err_align(stat_err_align),
    .stat_err_overrun(stat_err_overrun)
  );

  spe_xcheck_partition #(.NAME("spe_scatter")) u_watch (
    .clock(core_clk),
    .checking(checking),
    .report(report),
    .credit_return(credit_return),
    .line_req(line_req),
    .line_valid(line_valid),
    .stat_put_done(stat_put_done),
    .stat_err_proto(stat_err_proto),
    .stat_err_gen(stat_err_gen),
    .stat_err_align(stat_err_align),
    .stat_err_overrun(stat_err_overrun),
    .failing(failing)
  );

  initial begin
    // held for exactly the minimum; the release falls between two edges
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck spe_scatter: core_rst_n low for %0d ps, sampled low at %0d core_clk edges", $time, low_edges);
    if (low_edges < RESET_CYCLES) begin
      $fatal(1, "XCHECK FAIL: spe_scatter, the reset was shorter than its minimum");
    end

    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    checking = 1'b0;
    report = 1'b1;
    #1;
    if (failing > 0) begin
      $fatal(1, "XCHECK FAIL: spe_scatter, %0d of %0d control outputs unknown after reset", failing, CONTROLS);
    end
    $display("XCHECK PASS: spe_scatter, %0d control outputs known for %0d cycles after reset", CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
