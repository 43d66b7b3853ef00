`timescale 1ps/1ps

module spe_xcheck_watch #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             checking,
  input  logic             report,
  input  logic [WIDTH-1:0] value,
  output int               failures
);

  int edge_count = 0;
  int known_from = -1;
  int checked = 0;

  initial failures = 0;

  always @(posedge clock) begin
    edge_count++;
  end

  // sampled mid-cycle; the reset is low from time 0, so edge 1 is R0
  always @(negedge clock) begin
    if ($isunknown(value)) begin
      known_from = -1;
      if (checking) begin
        if (failures == 0) begin
          $display("xcheck %s: unknown (%b) after edge R0+%0d, %0d cycles after the release", NAME, value,
                   edge_count - 1, checked);
        end
        failures++;
      end
    end else if (known_from < 0) begin
      known_from = edge_count;
    end
    if (checking) begin
      checked++;
    end
  end

  always @(posedge report) begin
    $display("xcheck %s: %s, unknown in %0d of %0d cycles checked", NAME,
             known_from < 0 ? "unknown at the end" : $sformatf("known after edge R0+%0d", known_from - 1), failures, checked);
  end

endmodule
