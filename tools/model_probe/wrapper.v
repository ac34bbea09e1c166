module probe_top(input clk, input a, input b, input c, output q1, output q2);
  probe u_probe(.clk(clk), .a(a), .b(b), .c(c), .q1(q1), .q2(q2));
endmodule
