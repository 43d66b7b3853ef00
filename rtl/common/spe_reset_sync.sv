module spe_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic              clk,
  input  logic              rst_n_async,
  input  logic              test_mode,
  output logic [STAGES-1:0] rst_n_taps
);

  // no scan flop has an asynchronous reset, so assertion is also synchronized
  logic [STAGES-1:0] chain;

  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_n_async};
  end

  // test_mode hands every tap to the pin so scan can control the reset
  assign rst_n_taps = test_mode ? {STAGES{rst_n_async}} : chain;

endmodule
