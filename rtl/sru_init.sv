module sru_init
  import sru_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic flush_start,
  output logic init_active,
  output logic port_init_active,
  output logic [ROW_BITS-1:0] init_row,
  output logic init_done,
  output logic flush_active,
  output logic [REMAP_ROW_BITS-1:0] flush_row,
  output logic flush_busy
);

  logic sequence_clk;
  logic sequence_load;
  logic flush_accept;

  // a flush asked for during init is dropped, because init clears the remap rows too
  assign flush_accept = flush_start & ~init_active;

  assign sequence_load = init_active | flush_active | flush_start;

  sru_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(sequence_load),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(sequence_clk)
  );

  // init: every row of every macro
  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == '1) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // A copy of init_active holds the request ports, so that neither register
  // drives every bank and every port.
  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      port_init_active <= 1'b1;
    end else if (init_active && init_row == '1) begin
      port_init_active <= 1'b0;
    end
  end

  // remap flush
  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_row <= '0;
    end else if (flush_active) begin
      flush_row <= flush_row + 1'b1;
      if (flush_row == '1) begin
        flush_active <= 1'b0;
      end
    end else if (flush_accept) begin
      flush_active <= 1'b1;
    end
  end

  assign flush_busy = flush_active;

endmodule
