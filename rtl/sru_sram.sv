module sru_sram #(
  parameter int ROWS = 256
) (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic write,
  input logic [$clog2(ROWS)-1:0] row,
  input logic [127:0] write_data,
  output logic [127:0] read_data
);

  localparam int MACRO_ROWS = 256;
  localparam int STACK = ROWS / MACRO_ROWS;

  logic [127:0] macro_read_data [STACK];
  logic [STACK-1:0] macro_enable;

  // chip enables, held off during scan shift
  if (STACK == 1) begin : gen_single
    assign macro_enable[0] = enable & ~scan_en;
    assign read_data = macro_read_data[0];
  end else begin : gen_stacked
    logic [$clog2(STACK)-1:0] read_select;

    for (genvar k = 0; k < STACK; k++) begin : gen_enable
      assign macro_enable[k] = enable & ~scan_en & (row[$clog2(ROWS)-1:8] == k);
    end

    // macro select for the data that appears after the read edge
    always_ff @(posedge clk) begin
      read_select <= row[$clog2(ROWS)-1:8];
    end

    assign read_data = macro_read_data[read_select];
  end

  // Each macro is clocked only in the cycles that enable it. The gate has
  // no reset term, since the macro holds nothing that a reset clears.
  for (genvar k = 0; k < STACK; k++) begin : gen_macro
    logic macro_clk;

    sru_clock_gate u_gate (
      .clk(clk),
      .enable(macro_enable[k]),
      .rst(1'b0),
      .scan_en(scan_en),
      .gated_clk(macro_clk)
    );

    fakeram_256x128 u_macro (
      .rd_out(macro_read_data[k]),
      .addr_in(row[7:0]),
      .we_in(write),
      .wd_in(write_data),
      .clk(macro_clk),
      .ce_in(macro_enable[k])
    );
  end

endmodule
