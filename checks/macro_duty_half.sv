// second macro of each way, where a way is two macros deep
bind sru_sram macro_duty_monitor u_duty_half1 (
  .clk(clk),
  .enable(macro_enable[1]),
  .gated_clk(gen_macro[1].macro_clk)
);
