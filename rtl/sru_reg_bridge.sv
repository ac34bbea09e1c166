module sru_reg_bridge
  import sru_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic xreq,
  input logic [9:0] transfer_word,
  input logic transfer_write,
  input logic transfer_clear,
  input logic transfer_flush,
  output logic xack,
  output logic [31:0] read_hold,
  input logic init_done,
  input logic flush_busy,
  input logic [EVENTS-1:0][31:0] counts,
  output logic counter_clear,
  output logic flush_start
);

  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] COUNTER_WORD = 10'h010;

  logic xreq_sync;
  logic serve;
  logic hold_clk;
  logic hold_load;
  logic [9:0] counter_index;
  logic [15:0][31:0] counter_words;
  logic [31:0] read_value;

  // the request synchronizer and xack ignore rst. an answer given before a core
  // reset stays up with its data until the register side takes it, and a request
  // seen during reset is served once the reset ends
  sru_sync #(
    .WIDTH(1)
  ) u_xreq_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(xreq),
    .sync_out(xreq_sync)
  );

  assign serve = xreq_sync & ~xack & ~rst;

  always_ff @(posedge clk) begin
    xack <= xreq_sync & (xack | serve);
  end

  // read select
  // the counters are padded with zeros to 16 words, so that every value of
  // the 4-bit index selects a defined word
  assign counter_index = transfer_word - COUNTER_WORD;
  assign counter_words = {{(16 - EVENTS){32'b0}}, counts};

  always_comb begin
    read_value = '0;
    if (transfer_word == STATUS_WORD) begin
      read_value = {30'b0, flush_busy, init_done};
    end else if (transfer_word >= COUNTER_WORD && counter_index < 10'(EVENTS)) begin
      read_value = counter_words[counter_index[3:0]];
    end
  end

  // read data has no reset and holds until the next read, so a core reset never
  // changes it under a pending answer
  assign hold_load = serve & ~transfer_write;

  sru_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .rst(1'b0),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_value;
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_clear <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      counter_clear <= serve & transfer_write & transfer_clear;
      flush_start <= serve & transfer_write & transfer_flush;
    end
  end

endmodule
