module probe(input clk, input a, input b, input c, output q1, output q2);
  wire con, sn, x;
  HAxp5_ASAP7_75t_L u_ha(.A(c), .B(b), .CON(con), .SN(sn));
  INVx1_ASAP7_75t_L u_inv(.A(con), .Y(x));
  DFFHQNx1_ASAP7_75t_R u_r1(.CLK(clk), .D(sn), .QN(q1));
  DFFHQNx1_ASAP7_75t_R u_r2(.CLK(clk), .D(x), .QN(q2));
endmodule
