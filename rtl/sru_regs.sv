module sru_regs
  import sru_pkg::*;
(
  input logic reg_clk,
  input logic reg_rst,
  input logic reg_req,
  input logic reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic init_done,
  input logic flush_busy,
  input logic [EVENTS-1:0][EVENT_INC_W-1:0] event_inc,
  output logic synonym_enable,
  output logic flush_start
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] COUNTER_WORD = 10'h010;

  logic [9:0] word;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_counter;
  logic needs_crossing;
  logic idle;
  logic start;
  logic start_crossing;
  logic answer_local;
  logic answer_crossing;
  logic answer;
  logic ctrl_write;
  logic ack_q;
  logic xreq;
  logic xack;
  logic xack_sync;
  logic ctrl_synonym_enable;
  logic ctrl_counter_enable;
  logic [9:0] transfer_word;
  logic transfer_write;
  logic transfer_clear;
  logic transfer_flush;
  logic [31:0] local_read;
  logic [31:0] answer_data;
  logic [31:0] read_hold;
  logic ctrl_clk;
  logic transfer_clk;
  logic read_clk;
  logic counter_enable;
  logic counter_clear;
  logic [EVENTS-1:0][31:0] counts;

  // decode
  assign word = reg_addr[11:2];
  assign is_id = word == ID_WORD;
  assign is_ctrl = word == CTRL_WORD;
  assign is_status = word == STATUS_WORD;
  assign is_counter = word >= COUNTER_WORD && word < COUNTER_WORD + 10'(EVENTS);

  // STATUS and counter reads and CTRL command writes are answered by the clk domain
  always_comb begin
    if (reg_write) begin
      needs_crossing = is_ctrl & (reg_wdata[2] | reg_wdata[3]);
    end else begin
      needs_crossing = is_status | is_counter;
    end
  end

  // transfer control
  assign idle = ~ack_q & ~xreq;
  assign start = reg_req & idle & (~needs_crossing | ~xack_sync);
  assign start_crossing = start & needs_crossing;
  assign answer_local = start & ~needs_crossing;
  assign answer_crossing = xreq & xack_sync;
  assign answer = answer_local | answer_crossing;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ack_q <= 1'b0;
      xreq <= 1'b0;
    end else begin
      if (answer) begin
        ack_q <= 1'b1;
      end else if (~reg_req) begin
        ack_q <= 1'b0;
      end
      if (start_crossing) begin
        xreq <= 1'b1;
      end else if (answer_crossing) begin
        xreq <= 1'b0;
      end
    end
  end

  // reg_ack falls with the reset itself, before any register edge
  assign reg_ack = ack_q & ~reg_rst;

  // the acknowledge synchronizer has no reset. it follows xack through a register
  // reset, so a new transfer never takes a stale acknowledge
  sru_sync #(
    .WIDTH(1)
  ) u_xack_sync (
    .clk(reg_clk),
    .rst(1'b0),
    .async_in(xack),
    .sync_out(xack_sync)
  );

  // CTRL
  assign ctrl_write = start & reg_write & is_ctrl;

  sru_clock_gate u_ctrl_gate (
    .clk(reg_clk),
    .enable(ctrl_write),
    .rst(reg_rst),
    .scan_en(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (reg_rst) begin
      ctrl_synonym_enable <= 1'b1;
      ctrl_counter_enable <= 1'b1;
    end else begin
      ctrl_synonym_enable <= reg_wdata[0];
      ctrl_counter_enable <= reg_wdata[1];
    end
  end

  // transfer held toward the clk domain
  sru_clock_gate u_transfer_gate (
    .clk(reg_clk),
    .enable(start_crossing),
    .rst(reg_rst),
    .scan_en(scan_en),
    .gated_clk(transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (reg_rst) begin
      transfer_word <= '0;
      transfer_write <= 1'b0;
      transfer_clear <= 1'b0;
      transfer_flush <= 1'b0;
    end else begin
      transfer_word <= word;
      transfer_write <= reg_write;
      transfer_clear <= reg_wdata[2];
      transfer_flush <= reg_wdata[3];
    end
  end

  // read data
  always_comb begin
    local_read = '0;
    if (~reg_write & is_id) begin
      local_read = SRU_ID;
    end else if (~reg_write & is_ctrl) begin
      local_read = {30'b0, ctrl_counter_enable, ctrl_synonym_enable};
    end
  end

  always_comb begin
    if (answer_local) begin
      answer_data = local_read;
    end else if (transfer_write) begin
      answer_data = '0;
    end else begin
      answer_data = read_hold;
    end
  end

  sru_clock_gate u_read_gate (
    .clk(reg_clk),
    .enable(answer),
    .rst(reg_rst),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= answer_data;
    end
  end

  // clk domain
  sru_sync #(
    .WIDTH(2)
  ) u_ctrl_sync (
    .clk(clk),
    .rst(rst),
    .async_in({ctrl_counter_enable, ctrl_synonym_enable}),
    .sync_out({counter_enable, synonym_enable})
  );

  sru_reg_bridge u_bridge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .xreq(xreq),
    .transfer_word(transfer_word),
    .transfer_write(transfer_write),
    .transfer_clear(transfer_clear),
    .transfer_flush(transfer_flush),
    .xack(xack),
    .read_hold(read_hold),
    .init_done(init_done),
    .flush_busy(flush_busy),
    .counts(counts),
    .counter_clear(counter_clear),
    .flush_start(flush_start)
  );

  sru_counters u_counters (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(counter_enable),
    .clear(counter_clear),
    .event_inc(event_inc),
    .counts(counts)
  );

endmodule
