`timescale 1ps/1ps

module spe_scatter_scan_tb;

  localparam int SHIFT_PERIOD = 5000;

  logic core_clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic done;
  int failures;

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  spe_scatter dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bus_valid(1'b0),
    .bus_desc(1'b0),
    .bus_last(1'b0),
    .bus_data('0),
    .credit_return(),
    .line_req(),
    .line_grant(1'b0),
    .line_valid(),
    .line_addr(),
    .line_data(),
    .line_strb(),
    .stat_put_done(),
    .stat_err_proto(),
    .stat_err_gen(),
    .stat_err_align(),
    .stat_err_overrun()
  );

  spe_scan_check #(.FIRST(0), .CHAINS(8)) u_check (
    .clock(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done),
    .failures(failures)
  );

  initial begin
    wait (done);
    if (failures > 0) begin
      $fatal(1, "SCAN FAIL: spe_scatter, %0d of 8 chains", failures);
    end
    $display("SCAN PASS: spe_scatter, 8 chains");
    $finish;
  end

endmodule
