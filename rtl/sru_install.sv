module sru_install
  import sru_pkg::*;
#(
  parameter int INSTALL_DEPTH = 4,
  parameter int REPLAY_DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic synonym_enable,
  input  logic flush_active,

  input  logic probe_issue,
  output logic replay_credit,
  input  logic probe_result_valid,
  input  logic probe_synonym,
  input  replay_t probe_replay,
  input  install_t probe_install,
  input  logic synonym_sent,

  output logic replay_valid,
  input  logic replay_ready,
  output replay_t replay_data,

  output logic install_valid,
  input  logic install_ready,
  output install_t install,

  output logic [EVENTS-1:0][EVENT_INC_W-1:0] event_inc
);

  localparam int INSTALL_PTR_W = $clog2(INSTALL_DEPTH);
  localparam int INSTALL_COUNT_W = $clog2(INSTALL_DEPTH + 1);
  localparam int REPLAY_PTR_W = $clog2(REPLAY_DEPTH);
  localparam int REPLAY_COUNT_W = $clog2(REPLAY_DEPTH + 1);

  logic found;

  assign found = probe_result_valid && probe_synonym;

  // replay queue
  // a place is reserved when the probe issues and is taken by its synonym
  // result. An entry leaves only after its probe response has been sent.

  replay_t [REPLAY_DEPTH-1:0] replay_entries;
  logic [REPLAY_PTR_W-1:0] replay_head;
  logic [REPLAY_PTR_W-1:0] replay_tail;
  logic [REPLAY_COUNT_W-1:0] replay_count;
  logic [REPLAY_COUNT_W-1:0] replay_reserved;
  logic [REPLAY_COUNT_W-1:0] replay_released;
  logic replay_pop;
  logic replay_clk;

  logic [REPLAY_COUNT_W-1:0] replay_used_next;

  assign replay_pop = replay_valid && replay_ready;

  // places taken or reserved after this edge, before this cycle's issue
  assign replay_used_next = replay_count + REPLAY_COUNT_W'(found) - REPLAY_COUNT_W'(replay_pop)
                          + replay_reserved - REPLAY_COUNT_W'(probe_result_valid);

  // The credit is registered with both outcomes of this cycle's issue
  // compared ahead, because the issue is the late arbitration result.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_credit <= 1'b1;
    end else if (probe_issue) begin
      replay_credit <= replay_used_next + 1'b1 < REPLAY_COUNT_W'(REPLAY_DEPTH);
    end else begin
      replay_credit <= replay_used_next < REPLAY_COUNT_W'(REPLAY_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_head <= '0;
      replay_tail <= '0;
      replay_count <= '0;
      replay_reserved <= '0;
      replay_released <= '0;
    end else begin
      if (found) begin
        replay_tail <= replay_tail + 1'b1;
      end
      if (replay_pop) begin
        replay_head <= replay_head + 1'b1;
      end
      replay_count <= replay_count + REPLAY_COUNT_W'(found) - REPLAY_COUNT_W'(replay_pop);
      replay_reserved <= replay_reserved + REPLAY_COUNT_W'(probe_issue) - REPLAY_COUNT_W'(probe_result_valid);
      replay_released <= replay_released + REPLAY_COUNT_W'(synonym_sent) - REPLAY_COUNT_W'(replay_pop);
    end
  end

  sru_clock_gate u_replay_gate (
    .clk(clk),
    .enable(found),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (found) begin
      replay_entries[replay_tail] <= probe_replay;
    end
  end

  assign replay_valid = !rst && replay_released != '0;
  assign replay_data = replay_entries[replay_head];

  // install queue

  install_t [INSTALL_DEPTH-1:0] install_entries;
  logic [INSTALL_PTR_W-1:0] install_head;
  logic [INSTALL_PTR_W-1:0] install_tail;
  logic [INSTALL_COUNT_W-1:0] install_count;
  logic install_full;
  logic install_offer;
  logic install_push;
  logic install_pop;
  logic install_drop;
  logic install_clk;

  assign install_full = install_count == INSTALL_COUNT_W'(INSTALL_DEPTH);
  assign install_offer = found && synonym_enable;
  assign install_push = install_offer && !flush_active && !install_full;
  assign install_drop = install_offer && (flush_active || install_full);
  assign install_pop = install_valid && install_ready;

  always_ff @(posedge clk) begin
    if (rst || flush_active) begin
      install_head <= '0;
      install_tail <= '0;
      install_count <= '0;
    end else begin
      if (install_push) begin
        install_tail <= install_tail + 1'b1;
      end
      if (install_pop) begin
        install_head <= install_head + 1'b1;
      end
      install_count <= install_count + INSTALL_COUNT_W'(install_push) - INSTALL_COUNT_W'(install_pop);
    end
  end

  sru_clock_gate u_install_gate (
    .clk(clk),
    .enable(install_push),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(install_clk)
  );

  always_ff @(posedge install_clk) begin
    if (install_push) begin
      install_entries[install_tail] <= probe_install;
    end
  end

  assign install_valid = install_count != '0 && !flush_active;
  assign install = install_entries[install_head];

  // events
  // queued installs that a flush throws away count as dropped

  always_comb begin
    event_inc = '0;
    event_inc[EV_INSTALLS_DROPPED] = EVENT_INC_W'(install_drop) + (flush_active ? EVENT_INC_W'(install_count) : '0);
  end

  // rst reads unknown until rst_n first falls, so the checks wait for a known low
  replay_place_reserved: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(probe_result_valid && replay_reserved == '0));
  replay_after_response: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(synonym_sent && replay_released == replay_count));
  replay_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(probe_issue && !replay_credit));

endmodule
