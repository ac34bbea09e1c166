module sru_sram #(
  parameter int ROWS = 256
) (
  input logic clk,
  input logic scan_en,
  input logic [ROWS/256-1:0] enable,
  input logic [ROWS/256-1:0] write,
  input logic [ROWS/256-1:0][7:0] row,
  input logic [ROWS/256-1:0][127:0] write_data,
  input logic [ROWS/256-1:0] read_select,
  output logic [ROWS/256-1:0][127:0] macro_read_data,
  output logic [127:0] read_data
);

  localparam int MACRO_ROWS = 256;
  localparam int STACK = ROWS / MACRO_ROWS;

  logic [STACK-1:0] macro_enable;

  // chip enables, held off during scan shift
  if (STACK == 1) begin : gen_single
    assign macro_enable[0] = enable[0] & ~scan_en;
    assign read_data = macro_read_data[0];
  end else begin : gen_stacked
    // Every macro of the stack has its own enable, row and write data, so
    // one macro can be read while another is written or read. read_select
    // names the macro whose data appears on read_data after the read edge.
    // The select is registered in one copy for each 16 bits of read data,
    // so that no select net has a large fan-out in the read stage.
    localparam int COPIES = 8;
    localparam int SLICE = 128 / COPIES;

    logic [COPIES-1:0][STACK-1:0] read_macro;

    for (genvar k = 0; k < STACK; k++) begin : gen_enable
      assign macro_enable[k] = enable[k] & ~scan_en;
    end

    always_ff @(posedge clk) begin
      read_macro <= {COPIES{read_select}};
    end

    for (genvar c = 0; c < COPIES; c++) begin : gen_slice
      always_comb begin
        read_data[c*SLICE +: SLICE] = '0;
        for (int k = 0; k < STACK; k++) begin
          read_data[c*SLICE +: SLICE] = read_data[c*SLICE +: SLICE] | ({SLICE{read_macro[c][k]}} & macro_read_data[k][c*SLICE +: SLICE]);
        end
      end
    end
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
      .addr_in(row[k]),
      .we_in(write[k]),
      .wd_in(write_data[k]),
      .clk(macro_clk),
      .ce_in(macro_enable[k])
    );
  end

endmodule
