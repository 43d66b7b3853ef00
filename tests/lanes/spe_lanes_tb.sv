module spe_lanes_tb;

  parameter int LANES = spe_pkg::LANES_DEFAULT;

  spe_tb bench ();

  // spe_top sets no parameter of its partitions, so the lane count reaches them only by name
  defparam bench.dut.u_scatter_0.LANES = LANES;
  defparam bench.dut.u_scatter_1.LANES = LANES;
  defparam bench.dut.u_scatter_2.LANES = LANES;
  defparam bench.dut.u_scatter_3.LANES = LANES;

  initial begin
    $display("lanes by partition: %0d %0d %0d %0d", bench.dut.u_scatter_0.LANES, bench.dut.u_scatter_1.LANES,
             bench.dut.u_scatter_2.LANES, bench.dut.u_scatter_3.LANES);
  end

endmodule
