module sru_counters
  import sru_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic enable,
  input logic clear,
  input logic [EVENTS-1:0][EVENT_INC_W-1:0] event_inc,
  output logic [EVENTS-1:0][31:0] counts
);

  for (genvar k = 0; k < EVENTS; k++) begin : gen_counter
    logic counter_clk;
    logic counter_load;
    logic [31:0] count;

    assign counter_load = clear | (enable & (event_inc[k] != '0));

    sru_clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_load),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    // a clear wins over the increments of its own cycle
    always_ff @(posedge counter_clk) begin
      if (rst | clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(event_inc[k]);
      end
    end

    assign counts[k] = count;
  end

endmodule
