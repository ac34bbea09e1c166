module sru_rm_xbar
  import sru_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  input  logic fill_issue_valid,
  output logic fill_issue_ready,
  input  l2_req_t fill_issue,
  input  logic probe_issue_valid,
  output logic probe_issue_ready,
  input  l2_req_t probe_issue,
  input  logic evict_issue_valid,
  output logic evict_issue_ready,
  input  evict_req_t evict_issue,
  input  logic done_issue_valid,
  output logic done_issue_ready,
  input  rm_slot_t done_issue,

  output logic fill_result_valid,
  output fill_rsp_t fill_result,
  output logic probe_result_valid,
  output probe_rsp_t probe_result,
  output replay_t probe_replay,
  output install_t probe_install,
  output logic evict_result_valid,
  output logic evict_result_error,
  output logic evict_result_sweep,
  output ppn_t evict_result_ppn,
  output rm_slot_t evict_result_slot,
  output logic done_result_valid,

  output logic [EVENTS-1:0][EVENT_INC_W-1:0] event_inc
);

  localparam int PORTS = 4;
  localparam int FILL = 0;
  localparam int PROBE = 1;
  localparam int EVICT = 2;
  localparam int DONE = 3;

  // cycle 0: per-bank round robin with write-buffer credit

  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0][RM_BANK_BITS-1:0] port_bank;
  logic [PORTS-1:0] port_grant;

  assign port_valid = {done_issue_valid, evict_issue_valid, probe_issue_valid, fill_issue_valid};
  assign port_bank[FILL] = rm_bank_of(fill_issue.ppn);
  assign port_bank[PROBE] = rm_bank_of(probe_issue.ppn);
  assign port_bank[EVICT] = rm_bank_of(evict_issue.ppn);
  assign port_bank[DONE] = done_issue.bank;

  logic [RM_BANKS-1:0][PORTS-1:0] grant_next;
  logic [RM_BANKS-1:0][PORTS-1:0] grant;
  logic [RM_BANKS-1:0][WB_COUNT_W-1:0] buffer_count;

  for (genvar b = 0; b < RM_BANKS; b++) begin : gen_arbiter
    logic [PORTS-1:0] request;
    logic [PORTS-1:0] granted;
    logic [1:0] priority_port;
    logic stage2;
    logic credit;

    for (genvar p = 0; p < PORTS; p++) begin : gen_request
      assign request[p] = port_valid[p] && port_bank[p] == RM_BANK_BITS'(b);
    end

    // every granted op not yet in the buffer counts as a write. A bank with
    // no read granted now drains an entry at the next edge, and a bank that
    // is refused in the cycle after a grant drains in the cycle after that.
    // A grant is therefore safe while occupancy + stage 1 + stage 2 - drain
    // is at most WB_ENTRIES, which lets the last buffer entry be used.
    // Drains into an idle stacked half come on top and only lower the count.
    if (WB_ENTRIES == 2) begin : gen_two_entries
      assign credit = !(|granted) || buffer_count[b] == 2'd0 || (buffer_count[b] == 2'd1 && !stage2);
    end else begin : gen_entries
      assign credit = !(|granted) || 32'(buffer_count[b]) + 32'(stage2) < WB_ENTRIES;
    end

    always_comb begin
      logic found;
      grant_next[b] = '0;
      found = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        logic [1:0] p;
        p = priority_port + 2'(k);
        if (!found && request[p]) begin
          grant_next[b][p] = credit && !init_active;
          found = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        granted <= '0;
        stage2 <= 1'b0;
        priority_port <= '0;
      end else begin
        granted <= grant_next[b];
        stage2 <= |granted;
        for (int p = 0; p < PORTS; p++) begin
          if (grant_next[b][p]) begin
            priority_port <= 2'(p + 1);
          end
        end
      end
    end

    assign grant[b] = granted;
  end

  always_comb begin
    port_grant = '0;
    for (int b = 0; b < RM_BANKS; b++) begin
      port_grant = port_grant | grant_next[b];
    end
  end

  assign fill_issue_ready = port_grant[FILL];
  assign probe_issue_ready = port_grant[PROBE];
  assign evict_issue_ready = port_grant[EVICT];
  assign done_issue_ready = port_grant[DONE];

  // conflict stalls of the three l2 ports

  logic [1:0] stalls;

  always_ff @(posedge clk) begin
    if (rst) begin
      stalls <= '0;
    end else begin
      stalls <= 2'(fill_issue_valid && !fill_issue_ready)
              + 2'(probe_issue_valid && !probe_issue_ready)
              + 2'(evict_issue_valid && !evict_issue_ready);
    end
  end

  // cycle 1: broadcast request buses

  l2_req_t fill_bus;
  l2_req_t probe_bus;
  evict_req_t evict_bus;
  rm_slot_t done_bus;
  logic [PORTS-1:0] bus_clk;

  for (genvar p = 0; p < PORTS; p++) begin : gen_bus_gate
    sru_clock_gate u_bus_gate (
      .clk(clk),
      .enable(port_valid[p]),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(bus_clk[p])
    );
  end

  always_ff @(posedge bus_clk[FILL]) begin
    if (fill_issue_valid) begin
      fill_bus <= fill_issue;
    end
  end

  always_ff @(posedge bus_clk[PROBE]) begin
    if (probe_issue_valid) begin
      probe_bus <= probe_issue;
    end
  end

  always_ff @(posedge bus_clk[EVICT]) begin
    if (evict_issue_valid) begin
      evict_bus <= evict_issue;
    end
  end

  always_ff @(posedge bus_clk[DONE]) begin
    if (done_issue_valid) begin
      done_bus <= done_issue;
    end
  end

  // banks

  logic [RM_BANKS-1:0] bank_fill_valid;
  fill_rsp_t [RM_BANKS-1:0] bank_fill;
  logic [RM_BANKS-1:0] bank_probe_valid;
  logic [RM_BANKS-1:0] bank_probe_synonym;
  asid_t [RM_BANKS-1:0] bank_probe_asid;
  vpn_t [RM_BANKS-1:0] bank_probe_vpn;
  rm_slot_t [RM_BANKS-1:0] bank_probe_slot;
  logic [RM_BANKS-1:0] bank_evict_valid;
  logic [RM_BANKS-1:0] bank_evict_error;
  logic [RM_BANKS-1:0] bank_evict_sweep;
  rm_slot_t [RM_BANKS-1:0] bank_evict_slot;
  logic [RM_BANKS-1:0] bank_done_valid;

  for (genvar b = 0; b < RM_BANKS; b++) begin : gen_rm_bank
    sru_rm_bank #(.BANK(b)) u_rm_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .init_active(init_active),
      .init_row(init_row),
      .grant(grant[b]),
      .fill_bus(fill_bus),
      .probe_bus(probe_bus),
      .evict_bus(evict_bus),
      .done_bus(done_bus),
      .buffer_count(buffer_count[b]),
      .fill_result_valid(bank_fill_valid[b]),
      .fill_result(bank_fill[b]),
      .probe_result_valid(bank_probe_valid[b]),
      .probe_result_synonym(bank_probe_synonym[b]),
      .probe_result_asid(bank_probe_asid[b]),
      .probe_result_vpn(bank_probe_vpn[b]),
      .probe_result_slot(bank_probe_slot[b]),
      .evict_result_valid(bank_evict_valid[b]),
      .evict_result_error(bank_evict_error[b]),
      .evict_result_sweep(bank_evict_sweep[b]),
      .evict_result_slot(bank_evict_slot[b]),
      .done_result_valid(bank_done_valid[b])
    );
  end

  // cycle 3: result buses, or over banks

  logic any_fill_valid;
  fill_rsp_t any_fill;
  logic any_probe_valid;
  logic any_probe_synonym;
  asid_t any_probe_asid;
  vpn_t any_probe_vpn;
  rm_slot_t any_probe_slot;
  logic any_evict_valid;
  logic any_evict_error;
  logic any_evict_sweep;
  rm_slot_t any_evict_slot;
  logic any_done_valid;

  always_comb begin
    any_fill = '0;
    any_probe_asid = '0;
    any_probe_vpn = '0;
    any_probe_slot = '0;
    any_evict_slot = '0;
    for (int b = 0; b < RM_BANKS; b++) begin
      any_fill = any_fill | bank_fill[b];
      any_probe_asid = any_probe_asid | bank_probe_asid[b];
      any_probe_vpn = any_probe_vpn | bank_probe_vpn[b];
      any_probe_slot = any_probe_slot | bank_probe_slot[b];
      any_evict_slot = any_evict_slot | bank_evict_slot[b];
    end
  end

  assign any_fill_valid = |bank_fill_valid;
  assign any_probe_valid = |bank_probe_valid;
  assign any_probe_synonym = |bank_probe_synonym;
  assign any_evict_valid = |bank_evict_valid;
  assign any_evict_error = |bank_evict_error;
  assign any_evict_sweep = |bank_evict_sweep;
  assign any_done_valid = |bank_done_valid;

  // request fields the banks do not return, held for the three cycles
  // of the bank pipeline

  logic [3:1] probe_sent;
  logic [3:1] evict_sent;
  lookup_req_t probe_shadow2;
  lookup_req_t probe_shadow3;
  ppn_t evict_shadow2;
  ppn_t evict_shadow3;
  logic [3:2] shadow_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_sent <= '0;
      evict_sent <= '0;
    end else begin
      probe_sent <= {probe_sent[2:1], probe_issue_ready};
      evict_sent <= {evict_sent[2:1], evict_issue_ready};
    end
  end

  for (genvar s = 2; s <= 3; s++) begin : gen_shadow_gate
    sru_clock_gate u_shadow_gate (
      .clk(clk),
      .enable(probe_sent[s-1] || evict_sent[s-1]),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(shadow_clk[s])
    );
  end

  always_ff @(posedge shadow_clk[2]) begin
    if (probe_sent[1]) begin
      probe_shadow2 <= {probe_bus.asid, probe_bus.vpn, probe_bus.line};
    end
    if (evict_sent[1]) begin
      evict_shadow2 <= evict_bus.ppn;
    end
  end

  always_ff @(posedge shadow_clk[3]) begin
    if (probe_sent[2]) begin
      probe_shadow3 <= probe_shadow2;
    end
    if (evict_sent[2]) begin
      evict_shadow3 <= evict_shadow2;
    end
  end

  // result registers

  logic probe_cross;
  logic probe_synonym;
  asid_t probe_lead_asid;
  vpn_t probe_lead_vpn;
  rm_slot_t probe_slot;
  lookup_req_t probe_request;
  logic [EVICT:FILL] result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_result_valid <= 1'b0;
      probe_result_valid <= 1'b0;
      evict_result_valid <= 1'b0;
      done_result_valid <= 1'b0;
    end else begin
      fill_result_valid <= any_fill_valid;
      probe_result_valid <= any_probe_valid;
      evict_result_valid <= any_evict_valid;
      done_result_valid <= any_done_valid;
    end
  end

  sru_clock_gate u_fill_result_gate (
    .clk(clk),
    .enable(any_fill_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(result_clk[FILL])
  );

  sru_clock_gate u_probe_result_gate (
    .clk(clk),
    .enable(any_probe_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(result_clk[PROBE])
  );

  sru_clock_gate u_evict_result_gate (
    .clk(clk),
    .enable(any_evict_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(result_clk[EVICT])
  );

  always_ff @(posedge result_clk[FILL]) begin
    if (any_fill_valid) begin
      fill_result <= any_fill;
    end
  end

  always_ff @(posedge result_clk[PROBE]) begin
    if (any_probe_valid) begin
      probe_synonym <= any_probe_synonym;
      probe_cross <= any_probe_asid != probe_shadow3.asid;
      probe_lead_asid <= any_probe_asid;
      probe_lead_vpn <= any_probe_vpn;
      probe_slot <= any_probe_slot;
      probe_request <= probe_shadow3;
    end
  end

  always_ff @(posedge result_clk[EVICT]) begin
    if (any_evict_valid) begin
      evict_result_error <= any_evict_error;
      evict_result_sweep <= any_evict_sweep;
      evict_result_slot <= any_evict_slot;
      evict_result_ppn <= evict_shadow3;
    end
  end

  // probe answer, replay and install

  assign probe_result.synonym = probe_synonym;
  assign probe_result.asid = probe_synonym ? probe_lead_asid : probe_request.asid;
  assign probe_result.vpn = probe_synonym ? probe_lead_vpn : probe_request.vpn;
  assign probe_result.line = probe_request.line;

  assign probe_replay.kind = probe_cross ? REPLAY_CROSS_ASID : REPLAY_SAME_ASID;
  assign probe_replay.asid = probe_lead_asid;
  assign probe_replay.vpn = probe_lead_vpn;
  assign probe_replay.line = probe_request.line;

  assign probe_install.asid = probe_request.asid;
  assign probe_install.vpn = probe_request.vpn;
  assign probe_install.lead_asid = probe_lead_asid;
  assign probe_install.lead_vpn = probe_lead_vpn;
  assign probe_install.slot = probe_slot;

  // events

  always_comb begin
    event_inc = '0;
    event_inc[EV_FILLS] = EVENT_INC_W'(fill_result_valid);
    event_inc[EV_FILL_VICTIMS] = EVENT_INC_W'(fill_result_valid && fill_result.victim);
    event_inc[EV_PROBES] = EVENT_INC_W'(probe_result_valid);
    event_inc[EV_SYNONYMS] = EVENT_INC_W'(probe_result_valid && probe_synonym);
    event_inc[EV_EVICTIONS] = EVENT_INC_W'(evict_result_valid);
    event_inc[EV_COUNT_ERRORS] = EVENT_INC_W'(evict_result_valid && evict_result_error);
    event_inc[EV_CONFLICT_STALLS] = EVENT_INC_W'(stalls);
  end

  // rst reads unknown until rst_n first falls, so the checks wait for a known low
  probe_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) any_probe_valid == probe_sent[3]);
  evict_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) any_evict_valid == evict_sent[3]);
  one_result_a_port: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(bank_fill_valid) && $onehot0(bank_probe_valid) && $onehot0(bank_evict_valid) && $onehot0(bank_done_valid));

endmodule
