`timescale 1ps/1ps

module spe_xcheck_partition #(
  parameter string NAME = "spe_scatter"
) (
  input  logic clock,
  input  logic checking,
  input  logic report,
  input  logic credit_return,
  input  logic line_req,
  input  logic line_valid,
  input  logic stat_put_done,
  input  logic stat_err_proto,
  input  logic stat_err_gen,
  input  logic stat_err_align,
  input  logic stat_err_overrun,
  output int   failing
);

  int failures [8];

  spe_xcheck_watch #(.NAME({NAME, " credit_return"})) u_credit_return (
    .clock(clock), .checking(checking), .report(report), .value(credit_return), .failures(failures[0]));
  spe_xcheck_watch #(.NAME({NAME, " line_req"})) u_line_req (
    .clock(clock), .checking(checking), .report(report), .value(line_req), .failures(failures[1]));
  spe_xcheck_watch #(.NAME({NAME, " line_valid"})) u_line_valid (
    .clock(clock), .checking(checking), .report(report), .value(line_valid), .failures(failures[2]));
  spe_xcheck_watch #(.NAME({NAME, " stat_put_done"})) u_stat_put_done (
    .clock(clock), .checking(checking), .report(report), .value(stat_put_done), .failures(failures[3]));
  spe_xcheck_watch #(.NAME({NAME, " stat_err_proto"})) u_stat_err_proto (
    .clock(clock), .checking(checking), .report(report), .value(stat_err_proto), .failures(failures[4]));
  spe_xcheck_watch #(.NAME({NAME, " stat_err_gen"})) u_stat_err_gen (
    .clock(clock), .checking(checking), .report(report), .value(stat_err_gen), .failures(failures[5]));
  spe_xcheck_watch #(.NAME({NAME, " stat_err_align"})) u_stat_err_align (
    .clock(clock), .checking(checking), .report(report), .value(stat_err_align), .failures(failures[6]));
  spe_xcheck_watch #(.NAME({NAME, " stat_err_overrun"})) u_stat_err_overrun (
    .clock(clock), .checking(checking), .report(report), .value(stat_err_overrun), .failures(failures[7]));

  always_comb begin
    failing = 0;
    foreach (failures[index]) begin
      failing += failures[index] > 0;
    end
  end

endmodule
