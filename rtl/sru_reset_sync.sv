module sru_reset_sync (
  input logic clk,
  input logic rst_n_in,
  output logic rst
);

  logic first_stage_qn;

  // the cell has only QN. stage one is preset and shifts in a zero, and stage
  // two is cleared, so its QN is the active-high reset and falls on the second edge
  DFFASRHQNx1_ASAP7_75t_L u_first_stage (
    .QN(first_stage_qn),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(rst_n_in),
    .CLK(clk)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_stage (
    .QN(rst),
    .D(first_stage_qn),
    .RESETN(rst_n_in),
    .SETN(1'b1),
    .CLK(clk)
  );

endmodule
