// counts, for one macro, the cycles with its chip enable and its clock edges
module macro_duty_monitor (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  longint cycles = 0;
  longint enabled = 0;
  longint clocked = 0;
  logic started = 1'b0;

  // counting starts once the enable is known, after the first reset
  always @(posedge clk) begin
    if (!$isunknown(enable)) begin
      started <= 1'b1;
    end
    if (started) begin
      cycles <= cycles + 1;
      enabled <= enabled + (enable === 1'b1 ? 1 : 0);
    end
  end

  always @(posedge gated_clk) begin
    if (started) begin
      clocked <= clocked + 1;
    end
  end

  final begin
    $display("DUTY %m cycles %0d enabled %0d clocked %0d", cycles, enabled, clocked);
  end

endmodule

bind sru_sram macro_duty_monitor u_duty (
  .clk(clk),
  .enable(macro_enable[0]),
  .gated_clk(gen_macro[0].macro_clk)
);
