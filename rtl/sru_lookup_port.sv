module sru_lookup_port
  import sru_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic init_active,

  input  logic req_valid,
  output logic req_ready,
  input  logic [LOOKUP_REQ_W-1:0] req_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [LOOKUP_RSP_W-1:0] rsp_data,

  output logic issue_valid,
  output lookup_req_t issue_request,
  output logic [REMAP_BANK_BITS-1:0] issue_bank,
  output logic [REMAP_ROW_BITS-1:0] issue_row,
  input  logic issued,
  input  logic result_valid,
  input  lookup_rsp_t result,

  output logic [EVENTS-1:0][EVENT_INC_W-1:0] event_inc
);

  localparam int REQ_DEPTH = 4;
  localparam int RSP_DEPTH = 8;
  localparam int FIFO_DEPTH = RSP_DEPTH - 1;
  localparam int REQ_PTR_W = $clog2(REQ_DEPTH);
  localparam int FIFO_PTR_W = $clog2(FIFO_DEPTH);
  localparam int CREDIT_W = $clog2(RSP_DEPTH + 1);

  // request queue, bank and row worked out on the way in

  lookup_req_t request_in;
  logic push;
  logic pop;

  lookup_req_t [REQ_DEPTH-1:0] queue_request;
  logic [REQ_DEPTH-1:0][REMAP_BANK_BITS-1:0] queue_bank;
  logic [REQ_DEPTH-1:0][REMAP_ROW_BITS-1:0] queue_row;
  logic [REQ_PTR_W-1:0] queue_head;
  logic [REQ_PTR_W-1:0] queue_tail;
  logic [REQ_PTR_W:0] queue_count;
  logic queue_clk;

  assign request_in = lookup_req_t'(req_data);
  assign req_ready = !rst && !init_active && queue_count != (REQ_PTR_W + 1)'(REQ_DEPTH);
  assign push = req_valid && req_ready;
  assign pop = issued;

  sru_clock_gate u_queue_gate (
    .clk(clk),
    .enable(push),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (queue_tail == REQ_PTR_W'(i)) begin
        queue_request[i] <= request_in;
        queue_bank[i] <= remap_bank_of(request_in.asid, request_in.vpn);
        queue_row[i] <= remap_row_of(request_in.asid, request_in.vpn);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (REQ_PTR_W + 1)'(push) - (REQ_PTR_W + 1)'(pop);
    end
  end

  // issue, only with a free response credit

  logic [CREDIT_W-1:0] credits;
  logic rsp_pop;

  assign issue_valid = queue_count != '0 && credits != '0;
  assign issue_request = queue_request[queue_head];
  assign issue_bank = queue_bank[queue_head];
  assign issue_row = queue_row[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(RSP_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(pop) + CREDIT_W'(rsp_pop);
    end
  end

  // result register at the strip

  logic held_valid;
  lookup_rsp_t held;
  logic held_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= result_valid;
    end
  end

  sru_clock_gate u_held_gate (
    .clk(clk),
    .enable(result_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= result;
  end

  // response queue: output register in front of a small fifo

  logic out_valid;
  lookup_rsp_t out_data;
  logic out_free;
  logic out_load;
  logic out_clk;

  lookup_rsp_t [FIFO_DEPTH-1:0] fifo_data;
  logic [FIFO_PTR_W-1:0] fifo_head;
  logic [FIFO_PTR_W-1:0] fifo_tail;
  logic [FIFO_PTR_W-1:0] fifo_count;
  logic fifo_empty;
  logic fifo_push;
  logic fifo_pop;
  logic fifo_clk;

  assign rsp_valid = out_valid && !rst;
  assign rsp_data = out_data;
  assign rsp_pop = rsp_valid && rsp_ready;

  assign fifo_empty = fifo_count == '0;
  assign out_free = !out_valid || rsp_pop;
  assign out_load = out_free && (!fifo_empty || held_valid);
  assign fifo_pop = out_free && !fifo_empty;
  assign fifo_push = held_valid && !(out_free && fifo_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (out_free) begin
        out_valid <= !fifo_empty || held_valid;
      end
      if (fifo_push) begin
        fifo_tail <= fifo_tail == FIFO_PTR_W'(FIFO_DEPTH - 1) ? '0 : fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head == FIFO_PTR_W'(FIFO_DEPTH - 1) ? '0 : fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + FIFO_PTR_W'(fifo_push) - FIFO_PTR_W'(fifo_pop);
    end
  end

  // the pins are driven from here, so this register is reset
  sru_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  // the head is selected by compare over the seven entries, so that no head
  // value reads past the end of the fifo
  lookup_rsp_t fifo_head_data;

  always_comb begin
    fifo_head_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_head == FIFO_PTR_W'(i)) begin
        fifo_head_data = fifo_data[i];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_data <= '0;
    end else begin
      out_data <= fifo_empty ? held : fifo_head_data;
    end
  end

  sru_clock_gate u_fifo_gate (
    .clk(clk),
    .enable(fifo_push),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_tail == FIFO_PTR_W'(i)) begin
        fifo_data[i] <= held;
      end
    end
  end

  // events

  always_ff @(posedge clk) begin
    if (rst) begin
      event_inc <= '0;
    end else begin
      event_inc <= '0;
      event_inc[EV_LOOKUPS] <= EVENT_INC_W'(push);
      event_inc[EV_REMAP_HITS] <= EVENT_INC_W'(rsp_pop && out_data.remapped);
    end
  end

  // rst reads unknown until rst_n first falls, so the checks wait for a known low
  fifo_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fifo_push && !fifo_pop && fifo_count == FIFO_PTR_W'(FIFO_DEPTH)));
  credit_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= CREDIT_W'(RSP_DEPTH));

endmodule
