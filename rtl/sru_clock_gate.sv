module sru_clock_gate (
  input logic clk,
  input logic enable,
  input logic rst,
  input logic scan_en,
  output logic gated_clk
);

  // clock the group during reset so that its synchronous reset is applied
  logic gate_enable;

  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK(gated_clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
