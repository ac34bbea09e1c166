module sru
  import sru_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic lookup0_req_valid,
  output logic lookup0_req_ready,
  input  logic [LOOKUP_REQ_W-1:0] lookup0_req_data,
  output logic lookup0_rsp_valid,
  input  logic lookup0_rsp_ready,
  output logic [LOOKUP_RSP_W-1:0] lookup0_rsp_data,

  input  logic lookup1_req_valid,
  output logic lookup1_req_ready,
  input  logic [LOOKUP_REQ_W-1:0] lookup1_req_data,
  output logic lookup1_rsp_valid,
  input  logic lookup1_rsp_ready,
  output logic [LOOKUP_RSP_W-1:0] lookup1_rsp_data,

  input  logic lookup2_req_valid,
  output logic lookup2_req_ready,
  input  logic [LOOKUP_REQ_W-1:0] lookup2_req_data,
  output logic lookup2_rsp_valid,
  input  logic lookup2_rsp_ready,
  output logic [LOOKUP_RSP_W-1:0] lookup2_rsp_data,

  input  logic lookup3_req_valid,
  output logic lookup3_req_ready,
  input  logic [LOOKUP_REQ_W-1:0] lookup3_req_data,
  output logic lookup3_rsp_valid,
  input  logic lookup3_rsp_ready,
  output logic [LOOKUP_RSP_W-1:0] lookup3_rsp_data,

  output logic replay_valid,
  input  logic replay_ready,
  output logic [REPLAY_W-1:0] replay_data,

  input  logic fill_req_valid,
  output logic fill_req_ready,
  input  logic [L2_REQ_W-1:0] fill_req_data,
  output logic fill_rsp_valid,
  input  logic fill_rsp_ready,
  output logic [FILL_RSP_W-1:0] fill_rsp_data,

  input  logic probe_req_valid,
  output logic probe_req_ready,
  input  logic [L2_REQ_W-1:0] probe_req_data,
  output logic probe_rsp_valid,
  input  logic probe_rsp_ready,
  output logic [PROBE_RSP_W-1:0] probe_rsp_data,

  input  logic evict_req_valid,
  output logic evict_req_ready,
  input  logic [EVICT_REQ_W-1:0] evict_req_data,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  localparam int UNITS = LOOKUP_PORTS + 4;

  // resets

  logic rst;
  logic reg_rst;

  sru_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  sru_reset_sync u_reg_rst_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .rst(reg_rst)
  );

  // init, flush and registers

  logic init_active;
  logic port_init_active;
  logic [ROW_BITS-1:0] init_row;
  logic init_done;
  logic flush_active;
  logic [REMAP_ROW_BITS-1:0] flush_row;
  logic flush_busy;
  logic flush_start;
  logic synonym_enable;
  logic [UNITS-1:0][EVENTS-1:0][EVENT_INC_W-1:0] unit_events;
  logic [EVENTS-1:0][EVENT_INC_W-1:0] event_inc;

  sru_init u_init (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .flush_start(flush_start),
    .init_active(init_active),
    .port_init_active(port_init_active),
    .init_row(init_row),
    .init_done(init_done),
    .flush_active(flush_active),
    .flush_row(flush_row),
    .flush_busy(flush_busy)
  );

  sru_regs u_regs (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .init_done(init_done),
    .flush_busy(flush_busy),
    .event_inc(event_inc),
    .synonym_enable(synonym_enable),
    .flush_start(flush_start)
  );

  // event increments from every unit

  always_comb begin
    for (int k = 0; k < EVENTS; k++) begin
      event_inc[k] = '0;
      for (int u = 0; u < UNITS; u++) begin
        event_inc[k] = event_inc[k] + unit_events[u][k];
      end
    end
  end

  // lookup ports

  logic [LOOKUP_PORTS-1:0] lookup_req_valid;
  logic [LOOKUP_PORTS-1:0] lookup_req_ready;
  logic [LOOKUP_PORTS-1:0][LOOKUP_REQ_W-1:0] lookup_req_data;
  logic [LOOKUP_PORTS-1:0] lookup_rsp_valid;
  logic [LOOKUP_PORTS-1:0] lookup_rsp_ready;
  logic [LOOKUP_PORTS-1:0][LOOKUP_RSP_W-1:0] lookup_rsp_data;

  assign lookup_req_valid = {lookup3_req_valid, lookup2_req_valid, lookup1_req_valid, lookup0_req_valid};
  assign lookup_req_data = {lookup3_req_data, lookup2_req_data, lookup1_req_data, lookup0_req_data};
  assign lookup_rsp_ready = {lookup3_rsp_ready, lookup2_rsp_ready, lookup1_rsp_ready, lookup0_rsp_ready};

  assign {lookup3_req_ready, lookup2_req_ready, lookup1_req_ready, lookup0_req_ready} = lookup_req_ready;
  assign {lookup3_rsp_valid, lookup2_rsp_valid, lookup1_rsp_valid, lookup0_rsp_valid} = lookup_rsp_valid;
  assign {lookup3_rsp_data, lookup2_rsp_data, lookup1_rsp_data, lookup0_rsp_data} = lookup_rsp_data;

  logic [LOOKUP_PORTS-1:0] issue_valid;
  lookup_req_t [LOOKUP_PORTS-1:0] issue_request;
  logic [LOOKUP_PORTS-1:0][REMAP_BANK_BITS-1:0] issue_bank;
  logic [LOOKUP_PORTS-1:0][REMAP_ROW_BITS-1:0] issue_row;
  logic [LOOKUP_PORTS-1:0] issued;
  logic [LOOKUP_PORTS-1:0] result_valid;
  lookup_rsp_t [LOOKUP_PORTS-1:0] result;

  for (genvar p = 0; p < LOOKUP_PORTS; p++) begin : gen_lookup
    sru_lookup_port u_lookup_port (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .init_active(port_init_active),
      .req_valid(lookup_req_valid[p]),
      .req_ready(lookup_req_ready[p]),
      .req_data(lookup_req_data[p]),
      .rsp_valid(lookup_rsp_valid[p]),
      .rsp_ready(lookup_rsp_ready[p]),
      .rsp_data(lookup_rsp_data[p]),
      .issue_valid(issue_valid[p]),
      .issue_request(issue_request[p]),
      .issue_bank(issue_bank[p]),
      .issue_row(issue_row[p]),
      .issued(issued[p]),
      .result_valid(result_valid[p]),
      .result(result[p]),
      .event_inc(unit_events[p])
    );
  end

  // remap side

  logic install_valid;
  logic install_ready;
  install_t install;
  sweep_place_t [SWEEP_PLACES-1:0] sweep_places;
  logic [WALKERS-1:0] walk_req;
  logic [WALKERS-1:0] walk_force;
  logic [WALKERS-1:0][WALK_ROW_BITS-1:0] walk_row;
  logic [WALKERS-1:0] walk_done;

  sru_lookup_xbar u_lookup_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_request(issue_request),
    .issue_bank(issue_bank),
    .issue_row(issue_row),
    .issued(issued),
    .result_valid(result_valid),
    .result(result),
    .install_valid(install_valid),
    .install_ready(install_ready),
    .install(install),
    .sweep_places(sweep_places),
    .walk_req(walk_req),
    .walk_force(walk_force),
    .walk_row(walk_row),
    .walk_done(walk_done),
    .init_active(init_active),
    .init_row(init_row),
    .flush_active(flush_active),
    .flush_row(flush_row),
    .synonym_enable(synonym_enable),
    .event_inc(unit_events[LOOKUP_PORTS])
  );

  // l2 ports

  logic fill_issue_valid;
  logic fill_issue_ready;
  logic [L2_REQ_W-1:0] fill_issue;
  logic fill_result_valid;
  fill_rsp_t fill_result;
  logic probe_issue_enable;
  logic probe_issue_valid;
  logic probe_issue_ready;
  logic [L2_REQ_W-1:0] probe_issue;
  logic probe_result_valid;
  probe_rsp_t probe_result;
  logic evict_issue_enable;
  logic evict_issue_valid;
  logic evict_issue_ready;
  logic [EVICT_REQ_W-1:0] evict_issue;

  sru_l2_port #(
    .REQ_W(L2_REQ_W),
    .RSP_W(FILL_RSP_W),
    .HAS_RESPONSE(1'b1)
  ) u_fill_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .init_active(port_init_active),
    .req_valid(fill_req_valid),
    .req_ready(fill_req_ready),
    .req_data(fill_req_data),
    .issue_enable(1'b1),
    .issue_valid(fill_issue_valid),
    .issue_ready(fill_issue_ready),
    .issue_data(fill_issue),
    .result_valid(fill_result_valid),
    .result_data(fill_result),
    .rsp_valid(fill_rsp_valid),
    .rsp_ready(fill_rsp_ready),
    .rsp_data(fill_rsp_data)
  );

  sru_l2_port #(
    .REQ_W(L2_REQ_W),
    .RSP_W(PROBE_RSP_W),
    .HAS_RESPONSE(1'b1)
  ) u_probe_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .init_active(port_init_active),
    .req_valid(probe_req_valid),
    .req_ready(probe_req_ready),
    .req_data(probe_req_data),
    .issue_enable(probe_issue_enable),
    .issue_valid(probe_issue_valid),
    .issue_ready(probe_issue_ready),
    .issue_data(probe_issue),
    .result_valid(probe_result_valid),
    .result_data(probe_result),
    .rsp_valid(probe_rsp_valid),
    .rsp_ready(probe_rsp_ready),
    .rsp_data(probe_rsp_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  sru_l2_port #(
    .REQ_W(EVICT_REQ_W),
    .RSP_W(1),
    .HAS_RESPONSE(1'b0)
  ) u_evict_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .init_active(port_init_active),
    .req_valid(evict_req_valid),
    .req_ready(evict_req_ready),
    .req_data(evict_req_data),
    .issue_enable(evict_issue_enable),
    .issue_valid(evict_issue_valid),
    .issue_ready(evict_issue_ready),
    .issue_data(evict_issue),
    .result_valid(1'b0),
    .result_data(1'b0),
    .rsp_valid(),
    .rsp_ready(1'b0),
    .rsp_data()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // reverse map

  replay_t probe_replay;
  install_t probe_install;
  logic evict_result_valid;
  logic evict_result_sweep;
  ppn_t evict_result_ppn;
  rm_slot_t evict_result_slot;
  logic done_issue_valid;
  logic done_issue_ready;
  rm_slot_t done_issue;
  logic done_result_valid;

  // count errors are counted inside the reverse-map crossbar
  /* verilator lint_off PINCONNECTEMPTY */
  sru_rm_xbar u_rm_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .fill_issue_valid(fill_issue_valid),
    .fill_issue_ready(fill_issue_ready),
    .fill_issue(fill_issue),
    .probe_issue_valid(probe_issue_valid),
    .probe_issue_ready(probe_issue_ready),
    .probe_issue(probe_issue),
    .evict_issue_valid(evict_issue_valid),
    .evict_issue_ready(evict_issue_ready),
    .evict_issue(evict_issue),
    .done_issue_valid(done_issue_valid),
    .done_issue_ready(done_issue_ready),
    .done_issue(done_issue),
    .fill_result_valid(fill_result_valid),
    .fill_result(fill_result),
    .probe_result_valid(probe_result_valid),
    .probe_result(probe_result),
    .probe_replay(probe_replay),
    .probe_install(probe_install),
    .evict_result_valid(evict_result_valid),
    .evict_result_error(),
    .evict_result_sweep(evict_result_sweep),
    .evict_result_ppn(evict_result_ppn),
    .evict_result_slot(evict_result_slot),
    .done_result_valid(done_result_valid),
    .event_inc(unit_events[LOOKUP_PORTS + 1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // install and replay queues

  logic synonym_sent;
  replay_t replay;

  assign synonym_sent = probe_rsp_valid && probe_rsp_ready && probe_rsp_data[PROBE_RSP_W-1];
  assign replay_data = replay;

  sru_install u_install (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .synonym_enable(synonym_enable),
    .flush_active(flush_active),
    .probe_issue(probe_issue_valid && probe_issue_ready),
    .replay_credit(probe_issue_enable),
    .probe_result_valid(probe_result_valid),
    .probe_synonym(probe_result.synonym),
    .probe_replay(probe_replay),
    .probe_install(probe_install),
    .synonym_sent(synonym_sent),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_data(replay),
    .install_valid(install_valid),
    .install_ready(install_ready),
    .install(install),
    .event_inc(unit_events[LOOKUP_PORTS + 2])
  );

  // sweep

  sru_sweep u_sweep (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .evict_issue(evict_issue_valid && evict_issue_ready),
    .evict_credit(evict_issue_enable),
    .evict_result_valid(evict_result_valid),
    .evict_result_sweep(evict_result_sweep),
    .evict_result_ppn(evict_result_ppn),
    .evict_result_slot(evict_result_slot),
    .sweep_places(sweep_places),
    .walk_req(walk_req),
    .walk_force(walk_force),
    .walk_row(walk_row),
    .walk_done(walk_done),
    .done_issue_valid(done_issue_valid),
    .done_issue_ready(done_issue_ready),
    .done_issue(done_issue),
    .done_result_valid(done_result_valid),
    .event_inc(unit_events[LOOKUP_PORTS + 3])
  );

  // the flow stitches the chains
  assign scan_out = '0;

endmodule
