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

  for (genvar k = 0; k < STACK; k++) begin : gen_macro
    fakeram_256x128 u_macro (
      .rd_out(macro_read_data[k]),
      .addr_in(row[7:0]),
      .we_in(write),
      .wd_in(write_data),
      .clk(clk),
      .ce_in(macro_enable[k])
    );
  end

endmodule
