module sru_l2_port
  import sru_pkg::*;
#(
  parameter int REQ_W = L2_REQ_W,
  parameter int RSP_W = FILL_RSP_W,
  parameter bit HAS_RESPONSE = 1'b1,
  parameter int REQ_DEPTH = 4,
  parameter int RSP_DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic init_active,

  input  logic req_valid,
  output logic req_ready,
  input  logic [REQ_W-1:0] req_data,

  input  logic issue_enable,
  output logic issue_valid,
  input  logic issue_ready,
  output logic [REQ_W-1:0] issue_data,

  // the eviction port has no response side
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic result_valid,
  input  logic [RSP_W-1:0] result_data,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [RSP_W-1:0] rsp_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int REQ_PTR_W = $clog2(REQ_DEPTH);
  localparam int REQ_COUNT_W = $clog2(REQ_DEPTH + 1);
  localparam int RSP_PTR_W = $clog2(RSP_DEPTH);
  localparam int RSP_COUNT_W = $clog2(RSP_DEPTH + 1);

  // request queue

  logic [REQ_DEPTH-1:0][REQ_W-1:0] req_entries;
  logic [REQ_PTR_W-1:0] req_head;
  logic [REQ_PTR_W-1:0] req_tail;
  logic [REQ_COUNT_W-1:0] req_count;
  logic req_push;
  logic req_pop;
  logic req_clk;
  logic rsp_credit;

  assign req_ready = !rst && !init_active && req_count != REQ_COUNT_W'(REQ_DEPTH);
  assign req_push = req_valid && req_ready;
  assign req_pop = issue_valid && issue_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_head <= '0;
      req_tail <= '0;
      req_count <= '0;
    end else begin
      if (req_push) begin
        req_tail <= req_tail + 1'b1;
      end
      if (req_pop) begin
        req_head <= req_head + 1'b1;
      end
      req_count <= req_count + REQ_COUNT_W'(req_push) - REQ_COUNT_W'(req_pop);
    end
  end

  sru_clock_gate u_req_gate (
    .clk(clk),
    .enable(req_push),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(req_clk)
  );

  always_ff @(posedge req_clk) begin
    if (req_push) begin
      req_entries[req_tail] <= req_data;
    end
  end

  // in-order issue

  assign issue_valid = req_count != '0 && issue_enable && rsp_credit;
  assign issue_data = req_entries[req_head];

  if (HAS_RESPONSE) begin : gen_response
    logic [RSP_DEPTH-1:0][RSP_W-1:0] rsp_entries;
    logic [RSP_PTR_W-1:0] rsp_head;
    logic [RSP_PTR_W-1:0] rsp_tail;
    logic [RSP_COUNT_W-1:0] rsp_count;
    logic [RSP_COUNT_W-1:0] credits;
    logic rsp_pop;
    logic rsp_clk;

    // a request issues only with a free response entry, so results
    // never wait for space
    assign rsp_credit = credits != '0;
    assign rsp_pop = rsp_valid && rsp_ready;

    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_head <= '0;
        rsp_tail <= '0;
        rsp_count <= '0;
        credits <= RSP_COUNT_W'(RSP_DEPTH);
      end else begin
        if (result_valid) begin
          rsp_tail <= rsp_tail + 1'b1;
        end
        if (rsp_pop) begin
          rsp_head <= rsp_head + 1'b1;
        end
        rsp_count <= rsp_count + RSP_COUNT_W'(result_valid) - RSP_COUNT_W'(rsp_pop);
        credits <= credits - RSP_COUNT_W'(req_pop) + RSP_COUNT_W'(rsp_pop);
      end
    end

    sru_clock_gate u_rsp_gate (
      .clk(clk),
      .enable(result_valid),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      if (result_valid) begin
        rsp_entries[rsp_tail] <= result_data;
      end
    end

    assign rsp_valid = !rst && rsp_count != '0;
    assign rsp_data = rsp_entries[rsp_head];

    // rst reads unknown until rst_n first falls, so the checks wait for a known low
    response_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(result_valid && rsp_count == RSP_COUNT_W'(RSP_DEPTH)));
  end else begin : gen_no_response
    assign rsp_credit = 1'b1;
    assign rsp_valid = 1'b0;
    assign rsp_data = '0;

    no_result: assert property (@(posedge clk) disable iff (rst !== 1'b0) !result_valid);
  end

  issue_from_queue: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(issue_ready && !issue_valid));

endmodule
