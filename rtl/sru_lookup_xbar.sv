module sru_lookup_xbar
  import sru_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [LOOKUP_PORTS-1:0] issue_valid,
  input  lookup_req_t [LOOKUP_PORTS-1:0] issue_request,
  input  logic [LOOKUP_PORTS-1:0][REMAP_BANK_BITS-1:0] issue_bank,
  input  logic [LOOKUP_PORTS-1:0][REMAP_ROW_BITS-1:0] issue_row,
  output logic [LOOKUP_PORTS-1:0] issued,
  output logic [LOOKUP_PORTS-1:0] result_valid,
  output lookup_rsp_t [LOOKUP_PORTS-1:0] result,

  input  logic install_valid,
  output logic install_ready,
  input  install_t install,

  input  sweep_place_t [SWEEP_PLACES-1:0] sweep_places,
  input  logic [WALKERS-1:0] walk_req,
  input  logic [WALKERS-1:0] walk_force,
  input  logic [WALKERS-1:0][WALK_ROW_BITS-1:0] walk_row,
  output logic [WALKERS-1:0] walk_done,

  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,
  input  logic flush_active,
  input  logic [ROW_BITS-1:0] flush_row,
  input  logic synonym_enable,

  output logic [EVENTS-1:0][EVENT_INC_W-1:0] event_inc
);

  localparam int PORT_BITS = $clog2(LOOKUP_PORTS);
  localparam int RSP_W = $bits(lookup_rsp_t);

  // install routing

  logic wipe_now;
  logic install_take;
  logic install_flushed;
  logic [REMAP_BANK_BITS-1:0] install_bank;
  logic [REMAP_ROW_BITS-1:0] install_row;

  // A walker that has waited 64 cycles for a slot goes ahead of an install
  // to its macro, which then waits a cycle in the install queue.
  logic [WALKERS-1:0] walk_want;
  logic [WALKERS-1:0] walk_first;
  logic install_walker_first;

  assign walk_first = walk_force & walk_want;
  assign wipe_now = init_active || flush_active;
  assign install_ready = !rst && !init_active && !install_walker_first;
  assign install_take = install_valid && install_ready && !flush_active;
  assign install_flushed = install_valid && install_ready && flush_active;
  assign install_bank = remap_bank_of(install.asid, install.vpn);
  assign install_row = remap_row_of(install.asid, install.vpn);

  if (STACK == 1) begin : gen_install_single
    assign install_walker_first = walk_first[install_bank];
  end else begin : gen_install_stacked
    assign install_walker_first = walk_first[{install_bank, install_row[REMAP_ROW_BITS-1]}];
  end

  // per-bank arbitration

  logic [REMAP_BANKS-1:0][LOOKUP_PORTS-1:0] grant_lookup_next;
  logic [REMAP_BANKS-1:0] grant_install_next;
  logic [WALKERS-1:0] grant_walk_next;
  logic [REMAP_BANKS-1:0][PORT_BITS-1:0] round_robin;

  for (genvar b = 0; b < REMAP_BANKS; b++) begin : gen_arbiter
    logic install_here;
    logic force_here;
    logic [LOOKUP_PORTS-1:0] lookup_here;
    logic [LOOKUP_PORTS-1:0] lookup_open;
    logic [LOOKUP_PORTS-1:0] pick;
    logic [PORT_BITS-1:0] pick_port;

    assign install_here = install_take && install_bank == REMAP_BANK_BITS'(b);

    for (genvar p = 0; p < LOOKUP_PORTS; p++) begin : gen_request
      assign lookup_here[p] = issue_valid[p] && issue_bank[p] == REMAP_BANK_BITS'(b);
    end

    // round robin, starting at the port after the last one granted
    always_comb begin
      logic [PORT_BITS-1:0] port;
      pick = '0;
      pick_port = round_robin[b];
      for (int k = LOOKUP_PORTS - 1; k >= 0; k--) begin
        port = round_robin[b] + PORT_BITS'(k);
        if (lookup_open[port]) begin
          pick = '0;
          pick[port] = 1'b1;
          pick_port = port;
        end
      end
    end

    assign grant_install_next[b] = !wipe_now && install_here;
    assign grant_lookup_next[b] = {LOOKUP_PORTS{!wipe_now && !install_here && !force_here}} & pick;

    if (STACK == 1) begin : gen_single
      assign force_here = walk_force[b] && walk_want[b];
      assign lookup_open = lookup_here;
      assign grant_walk_next[b] = !wipe_now && !install_here && walk_want[b] && (walk_force[b] || lookup_here == '0);
    end else begin : gen_stacked
      // A forced walker holds back only the lookups to its own half. Each
      // walker takes its half whenever no lookup or install is granted there.
      logic [STACK-1:0] force_half;
      logic [STACK-1:0] used_half;
      logic install_half;
      logic [LOOKUP_PORTS-1:0] lookup_half;

      assign install_half = install_row[REMAP_ROW_BITS-1];

      for (genvar p = 0; p < LOOKUP_PORTS; p++) begin : gen_port
        assign lookup_half[p] = issue_row[p][REMAP_ROW_BITS-1];
        assign lookup_open[p] = lookup_here[p] && !force_half[lookup_half[p]];
      end

      assign force_here = 1'b0;

      for (genvar h = 0; h < STACK; h++) begin : gen_half
        assign force_half[h] = walk_force[b*STACK + h] && walk_want[b*STACK + h];
        assign used_half[h] = install_here ? install_half == 1'(h) : |(pick & ~(lookup_half ^ {LOOKUP_PORTS{1'(h)}}));
        assign grant_walk_next[b*STACK + h] = !wipe_now && walk_want[b*STACK + h] && !used_half[h];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        round_robin[b] <= '0;
      end else if (|grant_lookup_next[b]) begin
        round_robin[b] <= pick_port + 1'b1;
      end
    end
  end

  always_comb begin
    issued = '0;
    for (int b = 0; b < REMAP_BANKS; b++) begin
      issued = issued | grant_lookup_next[b];
    end
  end

  // grant registers

  logic [REMAP_BANKS-1:0][LOOKUP_PORTS-1:0] grant_lookup;
  logic [REMAP_BANKS-1:0] grant_install;
  logic [WALKERS-1:0] grant_walk;
  logic wipe;
  logic [REMAP_ROW_BITS-1:0] wipe_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_lookup <= '0;
      grant_install <= '0;
      grant_walk <= '0;
      wipe <= 1'b0;
      wipe_row <= '0;
    end else begin
      grant_lookup <= grant_lookup_next;
      grant_install <= grant_install_next;
      grant_walk <= grant_walk_next;
      wipe <= wipe_now;
      wipe_row <= init_active ? init_row : flush_row;
    end
  end

  // request buses, one per port

  lookup_req_t [LOOKUP_PORTS-1:0] lookup_bus;
  logic [LOOKUP_PORTS-1:0][REMAP_ROW_BITS-1:0] lookup_bus_row;

  for (genvar p = 0; p < LOOKUP_PORTS; p++) begin : gen_bus
    lookup_req_t bus_request;
    logic [REMAP_ROW_BITS-1:0] bus_row;
    logic bus_clk;

    sru_clock_gate u_bus_gate (
      .clk(clk),
      .enable(issued[p]),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_request <= issue_request[p];
      bus_row <= issue_row[p];
    end

    assign lookup_bus[p] = bus_request;
    assign lookup_bus_row[p] = bus_row;
  end

  // install bus

  install_t install_bus;
  logic [REMAP_ROW_BITS-1:0] install_bus_row;
  logic install_clk;

  sru_clock_gate u_install_gate (
    .clk(clk),
    .enable(install_take),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_bus <= install;
    install_bus_row <= install_row;
  end

  // install check, in the cycle before the write reaches the macro
  // the places are taken live here so that no place can turn valid between
  // the check and the write without the walker seeing the written row

  logic install_swept;
  logic install_keep;
  logic install_dropped;

  always_comb begin
    install_swept = 1'b0;
    for (int i = 0; i < SWEEP_PLACES; i++) begin
      install_swept = install_swept || (sweep_places[i].valid && sweep_places[i].slot == install_bus.slot);
    end
  end

  assign install_keep = !install_swept && !flush_active;
  assign install_dropped = |grant_install && !install_keep;

  // banks

  logic [REMAP_BANKS-1:0][LOOKUP_PORTS-1:0] bank_result_valid;
  lookup_rsp_t [REMAP_BANKS-1:0] bank_result;

  for (genvar b = 0; b < REMAP_BANKS; b++) begin : gen_remap_bank
    sru_remap_bank u_remap_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .wipe(wipe),
      .wipe_row(wipe_row),
      .grant_lookup(grant_lookup[b]),
      .grant_install(grant_install[b]),
      .grant_walk(grant_walk[b*STACK +: STACK]),
      .lookup_bus(lookup_bus),
      .lookup_bus_row(lookup_bus_row),
      .install_bus(install_bus),
      .install_bus_row(install_bus_row),
      .install_keep(install_keep),
      .sweep_places(sweep_places),
      .synonym_enable(synonym_enable),
      .flush_active(flush_active),
      .walk_req(walk_req[b*STACK +: STACK]),
      .walk_row(walk_row[b*STACK +: STACK]),
      .walk_want(walk_want[b*STACK +: STACK]),
      .walk_done(walk_done[b*STACK +: STACK]),
      .result_valid(bank_result_valid[b]),
      .result(bank_result[b])
    );
  end

  // result buses, and-or over the banks

  always_comb begin
    for (int p = 0; p < LOOKUP_PORTS; p++) begin
      logic [RSP_W-1:0] bus;
      bus = '0;
      result_valid[p] = 1'b0;
      for (int b = 0; b < REMAP_BANKS; b++) begin
        bus = bus | ({RSP_W{bank_result_valid[b][p]}} & bank_result[b]);
        result_valid[p] = result_valid[p] || bank_result_valid[b][p];
      end
      result[p] = lookup_rsp_t'(bus);
    end
  end

  // events

  logic [EVENT_INC_W-1:0] stall_count;
  logic [EVENT_INC_W-1:0] drop_count;

  always_comb begin
    stall_count = '0;
    for (int p = 0; p < LOOKUP_PORTS; p++) begin
      stall_count = stall_count + EVENT_INC_W'(issue_valid[p] && !issued[p]);
    end
  end

  assign drop_count = EVENT_INC_W'(install_flushed) + EVENT_INC_W'(install_dropped);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_inc <= '0;
    end else begin
      event_inc <= '0;
      event_inc[EV_CONFLICT_STALLS] <= stall_count;
      event_inc[EV_INSTALLS_DROPPED] <= drop_count;
    end
  end

  // rst reads unknown until rst_n first falls, so the checks wait for a known low
  one_install_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant_install));
  forced_walk_granted: assert property (@(posedge clk) disable iff (rst !== 1'b0) !wipe_now && |walk_first |-> (grant_walk_next & walk_first) == walk_first);

endmodule
