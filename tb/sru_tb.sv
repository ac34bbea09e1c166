module sru_tb;
  import sru_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [ASID_W+VPN_W-1:0] key_t;

  localparam int OP_FILL = 0;
  localparam int OP_PROBE = 1;
  localparam int OP_EVICT = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int SYNC_EDGES = 2;
  localparam int INIT_CYCLES = MACRO_ROWS * STACK;
  localparam int READY_LIMIT = INIT_CYCLES + 14;
  localparam int SWEEP_MARGIN = 8;
  localparam int ENABLE_MARGIN = 8;

  // remap rows and walker limits
  // Each stacked half of a remap bank has its own walker pointer and forced slot, so a sweep
  // needs one visit per row of a half, and a half that has waited 64 cycles takes a forced slot.
  localparam int REMAP_ROWS = 1 << REMAP_ROW_BITS;
  localparam int HALF_ROWS = REMAP_ROWS / STACK;
  localparam int SWEEP_MIN_CYCLES = HALF_ROWS;
  localparam int SWEEP_BOUND = (WALK_FORCE_CYCLES + 1) * HALF_ROWS + 512;

  // A row whose entry must be cleared ends its forced slot at the check of the row before it, so
  // its clear waits for the next forced slot and the row costs three cycles more.
  localparam int CLEAR_SWEEP_BOUND = (WALK_FORCE_CYCLES + 3) * HALF_ROWS + 512;

  // A forced slot holds its half for four cycles, until the check of its row restarts the count,
  // and the walker reads one row in each of them. A sweep with nothing to clear therefore
  // needs a quarter as many forced slots as a half has rows.
  localparam int FORCED_ROWS = 4;
  localparam int FIRST_SLOT_LIMIT = 2 * (WALK_FORCE_CYCLES + 1);
  localparam int CLEAN_SWEEP_LIMIT = HALF_ROWS / FORCED_ROWS * (WALK_FORCE_CYCLES + FORCED_ROWS + 3) + 128;

  // clocks and resets
  real period_ns = 0.847;
  real reg_period_ns = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // ports
  logic lookup_req_valid [LOOKUP_PORTS];
  logic lookup_req_ready [LOOKUP_PORTS];
  lookup_req_t lookup_req_data [LOOKUP_PORTS];
  logic lookup_rsp_valid [LOOKUP_PORTS];
  logic lookup_rsp_ready [LOOKUP_PORTS];
  lookup_rsp_t lookup_rsp_data [LOOKUP_PORTS];
  logic replay_valid, replay_ready;
  replay_t replay_data;
  logic fill_req_valid, fill_req_ready;
  l2_req_t fill_req_data;
  logic fill_rsp_valid, fill_rsp_ready;
  fill_rsp_t fill_rsp_data;
  logic probe_req_valid, probe_req_ready;
  l2_req_t probe_req_data;
  logic probe_rsp_valid, probe_rsp_ready;
  probe_rsp_t probe_rsp_data;
  logic evict_req_valid, evict_req_ready;
  evict_req_t evict_req_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  bit reg_hold_through_reset = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  sru dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .lookup0_req_valid(lookup_req_valid[0]),
    .lookup0_req_ready(lookup_req_ready[0]),
    .lookup0_req_data(lookup_req_data[0]),
    .lookup0_rsp_valid(lookup_rsp_valid[0]),
    .lookup0_rsp_ready(lookup_rsp_ready[0]),
    .lookup0_rsp_data(lookup_rsp_data[0]),
    .lookup1_req_valid(lookup_req_valid[1]),
    .lookup1_req_ready(lookup_req_ready[1]),
    .lookup1_req_data(lookup_req_data[1]),
    .lookup1_rsp_valid(lookup_rsp_valid[1]),
    .lookup1_rsp_ready(lookup_rsp_ready[1]),
    .lookup1_rsp_data(lookup_rsp_data[1]),
    .lookup2_req_valid(lookup_req_valid[2]),
    .lookup2_req_ready(lookup_req_ready[2]),
    .lookup2_req_data(lookup_req_data[2]),
    .lookup2_rsp_valid(lookup_rsp_valid[2]),
    .lookup2_rsp_ready(lookup_rsp_ready[2]),
    .lookup2_rsp_data(lookup_rsp_data[2]),
    .lookup3_req_valid(lookup_req_valid[3]),
    .lookup3_req_ready(lookup_req_ready[3]),
    .lookup3_req_data(lookup_req_data[3]),
    .lookup3_rsp_valid(lookup_rsp_valid[3]),
    .lookup3_rsp_ready(lookup_rsp_ready[3]),
    .lookup3_rsp_data(lookup_rsp_data[3]),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_data(replay_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_data(fill_req_data),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_data(fill_rsp_data),
    .probe_req_valid(probe_req_valid),
    .probe_req_ready(probe_req_ready),
    .probe_req_data(probe_req_data),
    .probe_rsp_valid(probe_rsp_valid),
    .probe_rsp_ready(probe_rsp_ready),
    .probe_rsp_data(probe_rsp_data),
    .evict_req_valid(evict_req_valid),
    .evict_req_ready(evict_req_ready),
    .evict_req_data(evict_req_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error reporting and check counts
  int errors = 0;
  longint cycle = 0;
  int checks_lookup = 0;
  int checks_fill = 0;
  int checks_probe = 0;
  int checks_replay = 0;
  int checks_register = 0;
  int checks_protocol = 0;
  int checks_reset = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t cycle %0d: %s", $time, cycle, what);
    end
  endfunction

  // reverse-map model, one list of possible states per set
  typedef struct packed {
    rm_state_t state;
    logic has_remap;
    count_t count;
    ppn_t ppn;
    asid_t lead_asid;
    vpn_t lead_vpn;
    logic [31:0] gen;
    logic [31:0] swept_at;
  } way_t;

  // event counts that depend on the grant order are kept as ranges, so that states
  // which differ only in them merge
  class candidate;
    way_t ways [2];
    int nf;
    int np;
    int ne;
    int done;
    int errors_low;
    int errors_high;
    int started_low;
    int started_high;
    fill_rsp_t fill_pred [$];
    probe_rsp_t probe_pred [$];
    logic [31:0] probe_gen [$];

    function candidate copy();
      candidate other = new;
      other.ways = ways;
      other.nf = nf;
      other.np = np;
      other.ne = ne;
      other.done = done;
      other.errors_low = errors_low;
      other.errors_high = errors_high;
      other.started_low = started_low;
      other.started_high = started_high;
      other.fill_pred = fill_pred;
      other.probe_pred = probe_pred;
      other.probe_gen = probe_gen;
      return other;
    endfunction

    function void widen(candidate other);
      if (other.errors_low < errors_low) errors_low = other.errors_low;
      if (other.errors_high > errors_high) errors_high = other.errors_high;
      if (other.started_low < started_low) started_low = other.started_low;
      if (other.started_high > started_high) started_high = other.started_high;
    endfunction

    function void clear_counts();
      done = 0;
      errors_low = 0;
      errors_high = 0;
      started_low = 0;
      started_high = 0;
    endfunction

    function int depth();
      return nf + np + ne + done;
    endfunction

    function string signature();
      string text;
      text = $sformatf("%h.%h.%0d.%0d.%0d.%0d", ways[0], ways[1], nf, np, ne, done);
      foreach (fill_pred[i]) text = {text, $sformatf(":%h", fill_pred[i])};
      text = {text, "/"};
      foreach (probe_pred[i]) text = {text, $sformatf(":%h%h", probe_pred[i], probe_gen[i])};
      return text;
    endfunction
  endclass

  class rm_set;
    l2_req_t fills [$];
    logic [31:0] fill_gen [$];
    longint fill_accept [$];
    l2_req_t probes [$];
    longint probe_accept [$];
    evict_req_t evicts [$];
    longint evict_accept [$];
    int fill_base;
    int probe_base;
    int evict_base;
    int obs_fill;
    int obs_probe;
    candidate cands [$];
    logic [31:0] watch [$];

    function new();
      candidate first = new;
      first.ways[0] = '0;
      first.ways[1] = '0;
      cands.push_back(first);
    endfunction
  endclass

  rm_set sets [int];
  candidate settled [$];
  longint model_nodes = 0;
  int model_widest = 0;
  logic [31:0] next_gen = 1;
  longint gen_dead [logic [31:0]];

  function automatic int set_id_of(ppn_t ppn);
    return int'(rm_bank_of(ppn)) * (1 << RM_SET_BITS) + int'(rm_set_of(ppn));
  endfunction

  function automatic rm_set set_of(ppn_t ppn);
    int id = set_id_of(ppn);
    if (!sets.exists(id)) sets[id] = new;
    return sets[id];
  endfunction

  function automatic int find_way(candidate c, ppn_t ppn);
    for (int w = 0; w < 2; w++) begin
      if (c.ways[w].state != RM_FREE && c.ways[w].ppn == ppn) return w;
    end
    return -1;
  endfunction

  function automatic void apply_fill(candidate c, l2_req_t r, logic [31:0] gen);
    fill_rsp_t rsp;
    int w;
    int free_way;
    int live_way;
    rsp = {1'b1, r.ppn};
    w = find_way(c, r.ppn);
    if (w >= 0) begin
      if (c.ways[w].state == RM_LIVE && c.ways[w].lead_asid == r.asid && c.ways[w].lead_vpn == r.vpn
          && c.ways[w].count < PAGE_LINES) begin
        c.ways[w].count++;
        rsp.victim = 1'b0;
      end
    end else begin
      free_way = -1;
      live_way = -1;
      for (int k = 1; k >= 0; k--) begin
        if (c.ways[k].state == RM_FREE) free_way = k;
      end
      if (free_way >= 0) begin
        c.ways[free_way] = '{state: RM_LIVE, has_remap: 1'b0, count: 1, ppn: r.ppn, lead_asid: r.asid,
                             lead_vpn: r.vpn, gen: gen, swept_at: '0};
        rsp.victim = 1'b0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (c.ways[k].state == RM_LIVE && (live_way < 0 || c.ways[k].count < c.ways[live_way].count)) live_way = k;
        end
        if (live_way >= 0) rsp.ppn = c.ways[live_way].ppn;
      end
    end
    c.fill_pred.push_back(rsp);
    c.nf++;
  endfunction

  function automatic void apply_probe(candidate c, l2_req_t r);
    int w;
    probe_rsp_t rsp;
    logic [31:0] gen;
    w = find_way(c, r.ppn);
    rsp = {1'b0, r.asid, r.vpn, r.line};
    gen = '0;
    if (w >= 0 && c.ways[w].state == RM_LIVE && !(c.ways[w].lead_asid == r.asid && c.ways[w].lead_vpn == r.vpn)) begin
      c.ways[w].has_remap = 1'b1;
      rsp = {1'b1, c.ways[w].lead_asid, c.ways[w].lead_vpn, r.line};
      gen = c.ways[w].gen;
    end
    c.probe_pred.push_back(rsp);
    c.probe_gen.push_back(gen);
    c.np++;
  endfunction

  function automatic void apply_evict(candidate c, evict_req_t r, longint accepted_at);
    int w;
    w = find_way(c, r.ppn);
    if (w < 0) begin
      c.errors_low++;
      c.errors_high++;
    end else if (c.ways[w].state == RM_SWEEP) begin
      if (r.lines != 0) begin
        c.errors_low++;
        c.errors_high++;
      end
    end else if (r.lines != 0) begin
      if (r.lines < c.ways[w].count) begin
        c.ways[w].count -= r.lines;
      end else begin
        if (r.lines > c.ways[w].count) begin
          c.errors_low++;
          c.errors_high++;
        end
        if (c.ways[w].has_remap) begin
          c.ways[w].state = RM_SWEEP;
          c.ways[w].count = 0;
          c.ways[w].swept_at = 32'(accepted_at);
          c.started_low++;
          c.started_high++;
        end else begin
          c.ways[w] = '0;
        end
      end
    end
    c.ne++;
  endfunction

  function automatic bit has_next(rm_set s, candidate c, int op, longint limit);
    case (op)
      OP_FILL: return c.nf < s.fill_base + s.fills.size() && s.fill_accept[c.nf - s.fill_base] <= limit;
      OP_PROBE: return c.np < s.probe_base + s.probes.size() && s.probe_accept[c.np - s.probe_base] <= limit;
      default: return c.ne < s.evict_base + s.evicts.size() && s.evict_accept[c.ne - s.evict_base] <= limit;
    endcase
  endfunction

  function automatic void step(rm_set s, candidate c, int op);
    case (op)
      OP_FILL: apply_fill(c, s.fills[c.nf - s.fill_base], s.fill_gen[c.nf - s.fill_base]);
      OP_PROBE: apply_probe(c, s.probes[c.np - s.probe_base]);
      default: apply_evict(c, s.evicts[c.ne - s.evict_base], s.evict_accept[c.ne - s.evict_base]);
    endcase
  endfunction

  function automatic bit at_goal(candidate c, int op, int target);
    case (op)
      OP_FILL: return c.nf > target;
      OP_PROBE: return c.np > target;
      default: return c.ne > target;
    endcase
  endfunction

  // every state is advanced through each interleaving of the other ports' pending operations
  // and sweep completions, in order of depth so that equal states merge before either grows.
  // another port's operation can come first only if it was accepted by limit, and a sweep
  // lasts at least one visit per remap row
  function automatic void settle(rm_set s, int op, int target, longint limit);
    candidate layer [int][$];
    candidate seen [string];
    candidate c;
    candidate n;
    string sig;
    int nodes;
    int depth;
    nodes = 0;
    settled.delete();
    foreach (s.cands[i]) begin
      sig = s.cands[i].signature();
      if (seen.exists(sig)) begin
        seen[sig].widen(s.cands[i]);
      end else begin
        seen[sig] = s.cands[i];
        if (at_goal(s.cands[i], op, target)) settled.push_back(s.cands[i]);
        else layer[s.cands[i].depth()].push_back(s.cands[i]);
      end
    end
    while (layer.first(depth)) begin
      c = layer[depth].pop_front();
      if (layer[depth].size() == 0) layer.delete(depth);
      nodes++;
      model_nodes++;
      if (nodes > 20000) begin
        fail("reverse-map model: too many grant orders to follow on one set");
        break;
      end
      for (int kind = 0; kind < 3; kind++) begin
        if (has_next(s, c, kind, kind == op ? 64'h7fffffffffffffff : limit)) begin
          n = c.copy();
          step(s, n, kind);
          sig = n.signature();
          if (seen.exists(sig)) begin
            seen[sig].widen(n);
          end else begin
            seen[sig] = n;
            if (at_goal(n, op, target)) settled.push_back(n);
            else layer[n.depth()].push_back(n);
          end
        end
      end
      for (int w = 0; w < 2; w++) begin
        if (c.ways[w].state == RM_SWEEP && cycle >= longint'(c.ways[w].swept_at) + SWEEP_MIN_CYCLES) begin
          n = c.copy();
          n.ways[w] = '0;
          n.done++;
          sig = n.signature();
          if (seen.exists(sig)) begin
            seen[sig].widen(n);
          end else begin
            seen[sig] = n;
            layer[n.depth()].push_back(n);
          end
        end
      end
    end
    if (nodes > model_widest) model_widest = nodes;
  endfunction

  function automatic void tidy(rm_set s);
    int lowest;
    bit live;
    lowest = s.evict_base + s.evicts.size();
    foreach (s.cands[i]) if (s.cands[i].ne < lowest) lowest = s.cands[i].ne;
    while (s.fill_base < s.obs_fill) begin
      void'(s.fills.pop_front());
      void'(s.fill_gen.pop_front());
      void'(s.fill_accept.pop_front());
      s.fill_base++;
    end
    while (s.probe_base < s.obs_probe) begin
      void'(s.probes.pop_front());
      void'(s.probe_accept.pop_front());
      s.probe_base++;
    end
    while (s.evict_base < lowest) begin
      void'(s.evicts.pop_front());
      void'(s.evict_accept.pop_front());
      s.evict_base++;
    end
    // a generation also lives on in any order that has yet to apply the fill that makes it
    for (int i = s.watch.size() - 1; i >= 0; i--) begin
      live = 1'b0;
      foreach (s.cands[j]) begin
        for (int w = 0; w < 2; w++) begin
          if (s.cands[j].ways[w].state == RM_LIVE && s.cands[j].ways[w].gen == s.watch[i]) live = 1'b1;
        end
        foreach (s.fill_gen[k]) begin
          if (s.fill_gen[k] == s.watch[i] && s.cands[j].nf <= s.fill_base + k) live = 1'b1;
        end
      end
      if (!live) begin
        gen_dead[s.watch[i]] = cycle;
        s.watch.delete(i);
      end
    end
  endfunction

  function automatic string fill_outcomes(candidate list [$]);
    string text = "";
    foreach (list[i]) text = {text, $sformatf(" {%0d,%h}", list[i].fill_pred[0].victim, list[i].fill_pred[0].ppn)};
    return text;
  endfunction

  function automatic string probe_outcomes(candidate list [$]);
    string text = "";
    foreach (list[i]) text = {text, $sformatf(" {%0d,%h,%h,%h}", list[i].probe_pred[0].synonym,
                                             list[i].probe_pred[0].asid, list[i].probe_pred[0].vpn,
                                             list[i].probe_pred[0].line)};
    return text;
  endfunction

  function automatic void model_fill_response(rm_set s, l2_req_t req, fill_rsp_t seen_rsp);
    candidate kept [$];
    settle(s, OP_FILL, s.obs_fill, cycle - 4);
    foreach (settled[i]) if (settled[i].fill_pred[0] == seen_rsp) kept.push_back(settled[i]);
    if (kept.size() == 0) begin
      fail($sformatf("fill ppn %h asid %h vpn %h: response {%0d,%h}, model allows%s", req.ppn, req.asid, req.vpn,
                     seen_rsp.victim, seen_rsp.ppn, fill_outcomes(settled)));
      kept = settled;
    end
    foreach (kept[i]) void'(kept[i].fill_pred.pop_front());
    s.cands = kept;
    s.obs_fill++;
    tidy(s);
  endfunction

  // grant orders that agree on the answer can still disagree on which fill installed the
  // leading page, so a synonym keeps the generation of every order that is left
  logic [31:0] synonym_gens [$];

  function automatic void model_probe_response(rm_set s, l2_req_t req, probe_rsp_t seen_rsp);
    candidate kept [$];
    bit known;
    settle(s, OP_PROBE, s.obs_probe, cycle - 4);
    foreach (settled[i]) if (settled[i].probe_pred[0] == seen_rsp) kept.push_back(settled[i]);
    if (kept.size() == 0) begin
      fail($sformatf("probe ppn %h asid %h vpn %h line %h: response {%0d,%h,%h,%h}, model allows%s", req.ppn,
                     req.asid, req.vpn, req.line, seen_rsp.synonym, seen_rsp.asid, seen_rsp.vpn, seen_rsp.line,
                     probe_outcomes(settled)));
      kept = settled;
    end
    synonym_gens.delete();
    foreach (kept[i]) begin
      known = 1'b0;
      foreach (synonym_gens[j]) if (synonym_gens[j] == kept[i].probe_gen[0]) known = 1'b1;
      if (!known) synonym_gens.push_back(kept[i].probe_gen[0]);
    end
    foreach (kept[i]) begin
      void'(kept[i].probe_pred.pop_front());
      void'(kept[i].probe_gen.pop_front());
    end
    s.cands = kept;
    s.obs_probe++;
    tidy(s);
  endfunction

  function automatic void model_force_evict(rm_set s, int target);
    bit all_done = 1'b1;
    foreach (s.cands[i]) if (s.cands[i].ne <= target) all_done = 1'b0;
    if (all_done) return;
    settle(s, OP_EVICT, target, 64'h7fffffffffffffff);
    s.cands = settled;
    tidy(s);
  endfunction

  // after a long quiet time every sweep has visited every remap row and freed its way
  function automatic void model_sweeps_finished();
    foreach (sets[id]) begin
      foreach (sets[id].cands[i]) begin
        for (int w = 0; w < 2; w++) begin
          if (sets[id].cands[i].ways[w].state == RM_SWEEP) begin
            sets[id].cands[i].ways[w] = '0;
            sets[id].cands[i].done++;
          end
        end
      end
      tidy(sets[id]);
    end
  endfunction

  function automatic void model_force_all();
    foreach (sets[id]) begin
      if (sets[id].evicts.size() > 0) model_force_evict(sets[id], sets[id].evict_base + sets[id].evicts.size() - 1);
    end
  endfunction

  // remap table model, each probe synonym a possible install
  typedef struct {
    key_t lead;
    logic [31:0] gens [$];
    longint probe_accept;
    longint probe_response;
    bit maybe_installed;
  } install_record_t;

  typedef struct {
    longint request;
    longint done;
  } flush_record_t;

  typedef struct {
    longint from;
    int value;
  } enable_span_t;

  install_record_t records [key_t][$];
  flush_record_t flushes [$];
  enable_span_t enable_history [$];
  int probes_pending_key [key_t];

  function automatic bit maybe_enabled(longint first, longint last);
    longint span_end;
    foreach (enable_history[i]) begin
      span_end = (i + 1 < enable_history.size()) ? enable_history[i + 1].from : 64'h7fffffffffffffff;
      if (enable_history[i].from <= last && span_end > first && enable_history[i].value != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit record_flushed(install_record_t r, longint accept);
    foreach (flushes[i]) begin
      if (r.probe_response < flushes[i].request && accept > flushes[i].done + 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the leader counts as live while any generation it may have is live
  function automatic bit leader_live(install_record_t r, longint accept);
    foreach (r.gens[i]) begin
      if (!(gen_dead.exists(r.gens[i]) && accept > gen_dead[r.gens[i]] + SWEEP_MARGIN)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit hit_allowed(key_t key, key_t lead, longint accept, longint answer);
    install_record_t r;
    if (!records.exists(key)) return 1'b0;
    if (!maybe_enabled(accept, answer)) return 1'b0;
    foreach (records[key][i]) begin
      r = records[key][i];
      if (r.lead == lead && r.maybe_installed && r.probe_accept < answer && !record_flushed(r, accept)
          && leader_live(r, accept)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // exact event counts since the last counter clear
  longint count_lookups;
  longint count_hits;
  longint count_fills;
  longint count_victims;
  longint count_probes;
  longint count_synonyms;
  longint count_evictions;

  function automatic void clear_event_counts();
    count_lookups = 0;
    count_hits = 0;
    count_fills = 0;
    count_victims = 0;
    count_probes = 0;
    count_synonyms = 0;
    count_evictions = 0;
    foreach (sets[id]) begin
      foreach (sets[id].cands[i]) sets[id].cands[i].clear_counts();
    end
  endfunction

  // page pool, the bench's view as the L2
  ppn_t page_ppn [$];
  key_t page_owner [$];
  key_t page_second [$];
  int page_lines [$];
  int page_of [ppn_t];
  int pool_first = 0;
  int pool_end = 0;

  function automatic int pool_pick();
    return $urandom_range((pool_end > 0 ? pool_end : page_ppn.size()) - 1, pool_first);
  endfunction

  function automatic key_t random_key();
    key_t k;
    k = {$urandom(), $urandom()};
    return k;
  endfunction

  function automatic ppn_t random_ppn();
    ppn_t p;
    p = {$urandom(), $urandom()};
    return p;
  endfunction

  function automatic ppn_t ppn_in_set(int bank, int set);
    ppn_t p;
    p = random_ppn();
    p[11:RM_BANK_BITS] = set[RM_SET_BITS-1:0];
    p[RM_BANK_BITS-1:0] = bank[RM_BANK_BITS-1:0] ^ p[12 +: RM_BANK_BITS];
    return p;
  endfunction

  function automatic key_t key_in_bank(int bank);
    key_t k;
    do k = random_key(); while (int'(remap_bank_of(k[VPN_W +: ASID_W], k[VPN_W-1:0])) != bank);
    return k;
  endfunction

  function automatic int remap_index_of_key(key_t k);
    return int'(remap_index_of(k[VPN_W +: ASID_W], k[VPN_W-1:0]));
  endfunction

  // a random key whose low vpn bits are set to land on one remap index
  function automatic key_t key_at_index(int index);
    key_t k;
    k = random_key();
    k[10:0] = k[10:0] ^ 11'(remap_index_of_key(k)) ^ 11'(index);
    return k;
  endfunction

  function automatic int add_page(ppn_t ppn, key_t owner, key_t second);
    page_ppn.push_back(ppn);
    page_owner.push_back(owner);
    page_second.push_back(second);
    page_lines.push_back(0);
    page_of[ppn] = page_ppn.size() - 1;
    return page_ppn.size() - 1;
  endfunction

  function automatic l2_req_t l2_request(ppn_t ppn, key_t key);
    l2_req_t r;
    r.asid = key[VPN_W +: ASID_W];
    r.vpn = key[VPN_W-1:0];
    r.line = $urandom();
    r.ppn = ppn;
    return r;
  endfunction

  function automatic lookup_req_t lookup_request(key_t key);
    lookup_req_t r;
    r.asid = key[VPN_W +: ASID_W];
    r.vpn = key[VPN_W-1:0];
    r.line = $urandom();
    return r;
  endfunction

  // traffic settings, set by the tests
  int lookup_pct [LOOKUP_PORTS] = '{0, 0, 0, 0};
  int fill_pct = 0;
  int probe_pct = 0;
  int evict_pct = 0;
  int fill_second_pct = 3;
  int probe_second_pct = 10;
  bit probe_second_held = 1'b0;
  int lookup_pool_pct = 70;
  int evict_max_lines = 64;
  bit l2_follows_victims = 1'b1;
  int lookup_ready_mode [LOOKUP_PORTS] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int fill_ready_mode = READY_ALWAYS;
  int probe_ready_mode = READY_ALWAYS;
  int replay_ready_mode = READY_ALWAYS;
  int ready_pct = 50;

  // directed requests, tagged so that the tests can wait for their answers
  typedef struct {
    l2_req_t req;
    int tag;
  } l2_item_t;

  typedef struct {
    evict_req_t req;
    int tag;
  } evict_item_t;

  typedef struct {
    lookup_req_t req;
    int tag;
  } lookup_item_t;

  l2_item_t fill_queue [$];
  l2_item_t probe_queue [$];
  evict_item_t evict_queue [$];
  evict_item_t victim_queue [$];
  lookup_item_t lookup_queue [LOOKUP_PORTS][$];
  int next_tag = 1;
  fill_rsp_t fill_answer [int];
  probe_rsp_t probe_answer [int];
  lookup_rsp_t lookup_answer [int];
  longint evict_accepted [int];
  longint lookup_latency_of [int];

  // presented requests
  bit lookup_cur_valid [LOOKUP_PORTS] = '{0, 0, 0, 0};
  lookup_item_t lookup_cur [LOOKUP_PORTS];
  bit fill_cur_valid = 1'b0;
  l2_item_t fill_cur;
  bit probe_cur_valid = 1'b0;
  l2_item_t probe_cur;
  bit evict_cur_valid = 1'b0;
  evict_item_t evict_cur;
  bit lookup_ready_next [LOOKUP_PORTS] = '{1, 1, 1, 1};
  bit fill_ready_next = 1'b1;
  bit probe_ready_next = 1'b1;
  bit replay_ready_next = 1'b1;

  // requests in flight
  typedef struct {
    l2_req_t req;
    int index;
    longint accept;
    int tag;
  } l2_pending_t;

  typedef struct {
    lookup_req_t req;
    longint accept;
    int tag;
  } lookup_pending_t;

  typedef struct {
    lookup_req_t req;
    key_t lead;
    longint accept;
    longint answer;
    int port;
  } deferred_t;

  typedef struct {
    longint due;
    int set_id;
    int index;
  } force_t;

  l2_pending_t fill_pending [$];
  l2_pending_t probe_pending [$];
  lookup_pending_t lookup_pending [LOOKUP_PORTS][$];
  replay_t replay_expected [$];
  deferred_t deferred [$];
  force_t force_queue [$];
  force_t evict_order [$];

  // statistics
  longint accepted_lookups = 0;
  longint accepted_l2 = 0;
  longint accepted_evictions = 0;
  longint accepted_fills = 0;
  longint accepted_probes = 0;
  int worst_latency = 0;
  bit measure_latency = 1'b0;
  longint release_edges = 0;
  longint copy_edges = 0;
  bit in_reset = 1'b0;
  bit ready_risen = 1'b0;
  bit judged = 1'b0;

  function automatic l2_req_t make_fill();
    int p;
    p = pool_pick();
    return l2_request(page_ppn[p], ($urandom_range(99) < fill_second_pct) ? page_second[p] : page_owner[p]);
  endfunction

  function automatic l2_req_t make_probe();
    int p;
    p = pool_pick();
    if ($urandom_range(99) >= probe_second_pct) return l2_request(page_ppn[p], page_owner[p]);

    // a core that shares a resident page misses under its own name
    for (int attempt = 0; attempt < 64 && probe_second_held && page_lines[p] == 0; attempt++) p = pool_pick();
    return l2_request(page_ppn[p], page_second[p]);
  endfunction

  function automatic evict_req_t make_evict();
    evict_req_t r;
    int p;
    for (int attempt = 0; attempt < 4; attempt++) begin
      p = pool_pick();
      if (page_lines[p] > 0) begin
        r.ppn = page_ppn[p];
        r.lines = $urandom_range(page_lines[p] < evict_max_lines ? page_lines[p] : evict_max_lines, 1);
        page_lines[p] -= r.lines;
        return r;
      end
    end
    r.ppn = page_ppn[p];
    r.lines = $urandom_range(2);
    return r;
  endfunction

  function automatic lookup_req_t make_lookup();
    int p;
    if ($urandom_range(99) >= lookup_pool_pct || page_ppn.size() == 0) return lookup_request(random_key());
    p = pool_pick();
    return lookup_request($urandom_range(1) ? page_second[p] : page_owner[p]);
  endfunction

  function automatic bit pick_ready(int mode);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(99) < ready_pct;
      default: return 1'b0;
    endcase
  endfunction

  // reset of the reference model when rst_n falls
  function automatic void model_reset();
    sets.delete();
    records.delete();
    flushes.delete();
    probes_pending_key.delete();
    fill_pending.delete();
    probe_pending.delete();
    for (int p = 0; p < LOOKUP_PORTS; p++) lookup_pending[p].delete();
    replay_expected.delete();
    deferred.delete();
    force_queue.delete();
    evict_order.delete();
    victim_queue.delete();
    foreach (page_lines[i]) page_lines[i] = 0;
    clear_event_counts();
  endfunction

  // responses
  task automatic take_fill_response();
    l2_pending_t p;
    rm_set s;
    int index;
    if (fill_pending.size() == 0) begin
      fail($sformatf("fill response {%0d,%h} with no fill outstanding", fill_rsp_data.victim, fill_rsp_data.ppn));
      return;
    end
    p = fill_pending.pop_front();
    s = set_of(p.req.ppn);
    model_fill_response(s, p.req, fill_rsp_data);
    checks_fill++;
    count_fills++;
    if (fill_rsp_data.victim) count_victims++;
    if (p.tag != 0) fill_answer[p.tag] = fill_rsp_data;
    if (page_of.exists(p.req.ppn)) begin
      index = page_of[p.req.ppn];
      if (!fill_rsp_data.victim) page_lines[index]++;
    end
    if (fill_rsp_data.victim && fill_rsp_data.ppn != p.req.ppn && l2_follows_victims && page_of.exists(fill_rsp_data.ppn)) begin
      index = page_of[fill_rsp_data.ppn];
      if (page_lines[index] > 0) begin
        victim_queue.push_back('{req: '{lines: page_lines[index], ppn: page_ppn[index]}, tag: 0});
        page_lines[index] = 0;
      end
    end
  endtask

  function automatic void recheck_deferred();
    deferred_t d;
    key_t key;
    for (int i = deferred.size() - 1; i >= 0; i--) begin
      d = deferred[i];
      key = {d.req.asid, d.req.vpn};
      if (hit_allowed(key, d.lead, d.accept, d.answer)) begin
        deferred.delete(i);
      end else if (!probes_pending_key.exists(key) || probes_pending_key[key] == 0) begin
        fail($sformatf("lookup port %0d asid %h vpn %h (accepted cycle %0d): answered remapped to %h/%h, but no probe installed that",
                       d.port, d.req.asid, d.req.vpn, d.accept, d.lead[VPN_W +: ASID_W], d.lead[VPN_W-1:0]));
        deferred.delete(i);
      end
    end
  endfunction

  task automatic take_probe_response();
    l2_pending_t p;
    rm_set s;
    key_t key;
    install_record_t r;
    bit watched;
    if (probe_pending.size() == 0) begin
      fail("probe response with no probe outstanding");
      return;
    end
    p = probe_pending.pop_front();
    s = set_of(p.req.ppn);
    model_probe_response(s, p.req, probe_rsp_data);
    checks_probe++;
    count_probes++;
    key = {p.req.asid, p.req.vpn};
    if (probes_pending_key.exists(key)) probes_pending_key[key]--;
    if (probe_rsp_data.synonym) begin
      count_synonyms++;
      replay_expected.push_back('{kind: (probe_rsp_data.asid != p.req.asid) ? REPLAY_CROSS_ASID : REPLAY_SAME_ASID,
                                  asid: probe_rsp_data.asid, vpn: probe_rsp_data.vpn, line: p.req.line});
      r.lead = {probe_rsp_data.asid, probe_rsp_data.vpn};
      r.gens = synonym_gens;
      r.probe_accept = p.accept;
      r.probe_response = cycle;
      r.maybe_installed = maybe_enabled(p.accept, cycle);
      records[key].push_back(r);
      foreach (synonym_gens[g]) begin
        if (synonym_gens[g] != 0 && !gen_dead.exists(synonym_gens[g])) begin
          watched = 1'b0;
          foreach (s.watch[i]) if (s.watch[i] == synonym_gens[g]) watched = 1'b1;
          if (!watched) s.watch.push_back(synonym_gens[g]);
        end
      end
      tidy(s);
    end
    if (p.tag != 0) probe_answer[p.tag] = probe_rsp_data;
    recheck_deferred();
  endtask

  task automatic take_replay();
    replay_t expected;
    checks_replay++;
    if (replay_expected.size() == 0) begin
      fail($sformatf("replay {%b,%h,%h,%h} before its probe response, or with no synonym", replay_data.kind,
                     replay_data.asid, replay_data.vpn, replay_data.line));
      return;
    end
    expected = replay_expected.pop_front();
    if (replay_data != expected) begin
      fail($sformatf("replay {%b,%h,%h,%h}, expected {%b,%h,%h,%h}", replay_data.kind, replay_data.asid,
                     replay_data.vpn, replay_data.line, expected.kind, expected.asid, expected.vpn, expected.line));
    end
  endtask

  task automatic take_lookup_response(int port);
    lookup_pending_t p;
    lookup_rsp_t rsp;
    key_t key;
    key_t lead;
    rsp = lookup_rsp_data[port];
    if (lookup_pending[port].size() == 0) begin
      fail($sformatf("lookup port %0d: response with no lookup outstanding", port));
      return;
    end
    p = lookup_pending[port].pop_front();
    checks_lookup++;
    key = {p.req.asid, p.req.vpn};
    lead = {rsp.asid, rsp.vpn};
    if (measure_latency && cycle - p.accept > worst_latency) worst_latency = int'(cycle - p.accept);
    if (p.tag != 0) begin
      lookup_answer[p.tag] = rsp;
      lookup_latency_of[p.tag] = cycle - p.accept;
    end
    if (!rsp.remapped) begin
      if ({rsp.asid, rsp.vpn, rsp.line} != p.req) begin
        fail($sformatf("lookup port %0d asid %h vpn %h line %h: not-remapped answer carries %h/%h/%h", port,
                       p.req.asid, p.req.vpn, p.req.line, rsp.asid, rsp.vpn, rsp.line));
      end
      return;
    end
    count_hits++;
    if (rsp.line != p.req.line || lead == key) begin
      fail($sformatf("lookup port %0d asid %h vpn %h line %h: remapped answer %h/%h/%h", port, p.req.asid,
                     p.req.vpn, p.req.line, rsp.asid, rsp.vpn, rsp.line));
    end else if (!hit_allowed(key, lead, p.accept, cycle)) begin
      if (probes_pending_key.exists(key) && probes_pending_key[key] > 0) begin
        deferred.push_back('{req: p.req, lead: lead, accept: p.accept, answer: cycle, port: port});
      end else begin
        fail($sformatf("lookup port %0d asid %h vpn %h (accepted cycle %0d): answered remapped to %h/%h, not allowed (no live install, swept, flushed or disabled)",
                       port, p.req.asid, p.req.vpn, p.accept, rsp.asid, rsp.vpn));
      end
    end
  endtask

  // accepted requests
  task automatic take_fill_request();
    rm_set s;
    s = set_of(fill_cur.req.ppn);
    fill_pending.push_back('{req: fill_cur.req, index: s.fill_base + s.fills.size(), accept: cycle, tag: fill_cur.tag});
    s.fills.push_back(fill_cur.req);
    s.fill_accept.push_back(cycle);
    s.fill_gen.push_back(next_gen);
    next_gen++;
    accepted_l2++;
    accepted_fills++;
  endtask

  task automatic take_probe_request();
    rm_set s;
    key_t key;
    s = set_of(probe_cur.req.ppn);
    probe_pending.push_back('{req: probe_cur.req, index: s.probe_base + s.probes.size(), accept: cycle, tag: probe_cur.tag});
    s.probes.push_back(probe_cur.req);
    s.probe_accept.push_back(cycle);
    key = {probe_cur.req.asid, probe_cur.req.vpn};
    if (probes_pending_key.exists(key)) probes_pending_key[key]++;
    else probes_pending_key[key] = 1;
    accepted_l2++;
    accepted_probes++;
  endtask

  // an eviction has certainly taken effect once six later ones were accepted, because
  // the eviction queue holds four and the bank resolves it two cycles after the grant
  task automatic take_evict_request();
    rm_set s;
    force_t f;
    s = set_of(evict_cur.req.ppn);
    evict_order.push_back('{due: 0, set_id: set_id_of(evict_cur.req.ppn), index: s.evict_base + s.evicts.size()});
    s.evicts.push_back(evict_cur.req);
    s.evict_accept.push_back(cycle);
    if (evict_cur.tag != 0) evict_accepted[evict_cur.tag] = cycle;
    if (evict_order.size() > 6) begin
      f = evict_order.pop_front();
      f.due = cycle + 6;
      force_queue.push_back(f);
    end
    accepted_l2++;
    accepted_evictions++;
    count_evictions++;
  endtask

  task automatic take_lookup_request(int port);
    lookup_pending[port].push_back('{req: lookup_cur[port].req, accept: cycle, tag: lookup_cur[port].tag});
    accepted_lookups++;
    count_lookups++;
  endtask

  // valid outputs hold until taken
  bit held_valid [10] = '{default: 1'b0};
  logic [95:0] held_data [10];

  function automatic void check_hold(int index, string name, logic valid, logic ready, logic [95:0] data);
    if (held_valid[index]) begin
      checks_protocol++;
      if (!valid) fail($sformatf("%s dropped valid before it was accepted", name));
      else if (data != held_data[index]) fail($sformatf("%s changed data while waiting for ready", name));
    end
    held_valid[index] = valid && !ready;
    held_data[index] = data;
  endfunction

  function automatic void clear_holds();
    foreach (held_valid[i]) held_valid[i] = 1'b0;
  endfunction

  function automatic bit any_port_output_high();
    bit high = replay_valid | fill_req_ready | fill_rsp_valid | probe_req_ready | probe_rsp_valid | evict_req_ready;
    for (int p = 0; p < LOOKUP_PORTS; p++) high |= lookup_req_ready[p] | lookup_rsp_valid[p];
    return high;
  endfunction

  function automatic bit any_accept();
    bit taken = (fill_req_valid & fill_req_ready) | (probe_req_valid & probe_req_ready) | (evict_req_valid & evict_req_ready);
    for (int p = 0; p < LOOKUP_PORTS; p++) taken |= lookup_req_valid[p] & lookup_req_ready[p];
    return taken;
  endfunction

  function automatic bit any_request_ready();
    bit high = fill_req_ready | probe_req_ready | evict_req_ready;
    for (int p = 0; p < LOOKUP_PORTS; p++) high |= lookup_req_ready[p];
    return high;
  endfunction

  // the four-state simulator carries unknowns that a plain compare would let through
  function automatic void check_known();
    bit unknown;
    unknown = $isunknown({replay_valid, fill_req_ready, fill_rsp_valid, probe_req_ready, probe_rsp_valid, evict_req_ready});
    for (int p = 0; p < LOOKUP_PORTS; p++) unknown |= $isunknown({lookup_req_ready[p], lookup_rsp_valid[p]});
    checks_protocol++;
    if (unknown) fail("a valid or ready output is unknown");
    if (fill_rsp_valid === 1'b1 && $isunknown(fill_rsp_data)) fail("fill response data unknown while valid");
    if (probe_rsp_valid === 1'b1 && $isunknown(probe_rsp_data)) fail("probe response data unknown while valid");
    if (replay_valid === 1'b1 && $isunknown(replay_data)) fail("replay data unknown while valid");
    for (int p = 0; p < LOOKUP_PORTS; p++) begin
      if (lookup_rsp_valid[p] === 1'b1 && $isunknown(lookup_rsp_data[p])) begin
        fail($sformatf("lookup port %0d response data unknown while valid", p));
      end
    end
  endfunction

  force_t due_eviction;

  // edges without a lookup response while the tests keep one remap bank saturated
  bit lookup_answered;
  bit gap_watch = 1'b0;
  longint lookup_gaps [$];

  // registered copy of rst_n for the init count
  // It samples rst_n at the same edge as the first synchronizer stage, so a simulator that takes
  // a release on a clk edge as before or after that edge does so for both.
  logic rst_n_copy = 1'b0;

  always @(posedge clk) rst_n_copy <= rst_n;

  // main scoreboard, on every rising clk edge
  always @(posedge clk) begin
    cycle++;
    if (judged) check_known();

    // no transfer is taken before the first reset, because the random start state can show
    // a valid output or accept a request that the reset then discards
    if (!rst_n) begin
      if (judged) begin
        checks_reset++;
        if (any_accept()) fail("a request port accepted a transfer while rst_n was low");
        if (any_port_output_high()) fail("a valid or ready output is high while rst_n is low");
        if (!in_reset) model_reset();
      end
      in_reset = 1'b1;
      release_edges = 0;
      copy_edges = 0;
      ready_risen = 1'b0;
      clear_holds();
    end else if (judged) begin
      in_reset = 1'b0;
      release_edges++;
      if (fill_req_ready || probe_req_ready || lookup_req_ready[0]) ready_risen = 1'b1;
      if (!ready_risen && release_edges == READY_LIMIT + 1) begin
        fail($sformatf("no request ready rose within %0d cycles after rst_n rose", READY_LIMIT));
      end
      if (release_edges <= INIT_CYCLES && any_accept()) begin
        fail($sformatf("a request port accepted a transfer %0d edges after rst_n rose, before init could end", release_edges));
      end

      // Count 1 is the second synchronizer edge, and init then takes INIT_CYCLES edges. The
      // scoreboard samples before the edge takes effect, so a ready can first show at count
      // SYNC_EDGES + INIT_CYCLES.
      if (rst_n_copy) copy_edges++;
      if (copy_edges < SYNC_EDGES + INIT_CYCLES && any_request_ready()) begin
        fail($sformatf("a request ready is high at edge %0d after the registered rst_n rose, before init could end",
                       copy_edges));
      end

      // responses first, so that a replay may leave with its probe response
      if (fill_rsp_valid && fill_rsp_ready) take_fill_response();
      if (probe_rsp_valid && probe_rsp_ready) take_probe_response();
      if (replay_valid && replay_ready) take_replay();
      lookup_answered = 1'b0;
      for (int p = 0; p < LOOKUP_PORTS; p++) begin
        if (lookup_rsp_valid[p] && lookup_rsp_ready[p]) begin
          take_lookup_response(p);
          lookup_answered = 1'b1;
        end
      end
      if (gap_watch && !lookup_answered) lookup_gaps.push_back(cycle);

      // accepted requests
      if (fill_req_valid && fill_req_ready) take_fill_request();
      if (probe_req_valid && probe_req_ready) take_probe_request();
      if (evict_req_valid && evict_req_ready) take_evict_request();
      for (int p = 0; p < LOOKUP_PORTS; p++) begin
        if (lookup_req_valid[p] && lookup_req_ready[p]) take_lookup_request(p);
      end

      // evictions that have certainly resolved
      while (force_queue.size() > 0 && force_queue[0].due <= cycle) begin
        due_eviction = force_queue.pop_front();
        if (sets.exists(due_eviction.set_id)) model_force_evict(sets[due_eviction.set_id], due_eviction.index);
      end

      check_hold(0, "fill response", fill_rsp_valid, fill_rsp_ready, 96'(fill_rsp_data));
      check_hold(1, "probe response", probe_rsp_valid, probe_rsp_ready, 96'(probe_rsp_data));
      check_hold(2, "replay", replay_valid, replay_ready, 96'(replay_data));
      for (int p = 0; p < LOOKUP_PORTS; p++) begin
        check_hold(3 + p, $sformatf("lookup port %0d response", p), lookup_rsp_valid[p], lookup_rsp_ready[p],
                   96'(lookup_rsp_data[p]));
      end
    end

    // next requests, held until accepted, also through a reset
    if (fill_cur_valid && fill_req_ready && rst_n) fill_cur_valid = 1'b0;
    if (!fill_cur_valid) begin
      if (fill_queue.size() > 0) begin
        fill_cur = fill_queue.pop_front();
        fill_cur_valid = 1'b1;
      end else if (fill_pct > 0 && $urandom_range(99) < fill_pct) begin
        fill_cur = '{req: make_fill(), tag: 0};
        fill_cur_valid = 1'b1;
      end
    end
    if (probe_cur_valid && probe_req_ready && rst_n) probe_cur_valid = 1'b0;
    if (!probe_cur_valid) begin
      if (probe_queue.size() > 0) begin
        probe_cur = probe_queue.pop_front();
        probe_cur_valid = 1'b1;
      end else if (probe_pct > 0 && $urandom_range(99) < probe_pct) begin
        probe_cur = '{req: make_probe(), tag: 0};
        probe_cur_valid = 1'b1;
      end
    end
    if (evict_cur_valid && evict_req_ready && rst_n) evict_cur_valid = 1'b0;
    if (!evict_cur_valid) begin
      if (victim_queue.size() > 0) begin
        evict_cur = victim_queue.pop_front();
        evict_cur_valid = 1'b1;
      end else if (evict_queue.size() > 0) begin
        evict_cur = evict_queue.pop_front();
        evict_cur_valid = 1'b1;
      end else if (evict_pct > 0 && $urandom_range(99) < evict_pct) begin
        evict_cur = '{req: make_evict(), tag: 0};
        evict_cur_valid = 1'b1;
      end
    end
    for (int p = 0; p < LOOKUP_PORTS; p++) begin
      if (lookup_cur_valid[p] && lookup_req_ready[p] && rst_n) lookup_cur_valid[p] = 1'b0;
      if (!lookup_cur_valid[p]) begin
        if (lookup_queue[p].size() > 0) begin
          lookup_cur[p] = lookup_queue[p].pop_front();
          lookup_cur_valid[p] = 1'b1;
        end else if (lookup_pct[p] > 0 && $urandom_range(99) < lookup_pct[p]) begin
          lookup_cur[p] = '{req: make_lookup(), tag: 0};
          lookup_cur_valid[p] = 1'b1;
        end
      end
      lookup_ready_next[p] = pick_ready(lookup_ready_mode[p]);
    end
    fill_ready_next = pick_ready(fill_ready_mode);
    probe_ready_next = pick_ready(probe_ready_mode);
    replay_ready_next = pick_ready(replay_ready_mode);
  end

  // inputs change on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    fill_req_valid = fill_cur_valid;
    fill_req_data = fill_cur.req;
    probe_req_valid = probe_cur_valid;
    probe_req_data = probe_cur.req;
    evict_req_valid = evict_cur_valid;
    evict_req_data = evict_cur.req;
    for (int p = 0; p < LOOKUP_PORTS; p++) begin
      lookup_req_valid[p] = lookup_cur_valid[p];
      lookup_req_data[p] = lookup_cur[p].req;
      lookup_rsp_ready[p] = lookup_ready_next[p];
    end
    fill_rsp_ready = fill_ready_next;
    probe_rsp_ready = probe_ready_next;
    replay_ready = replay_ready_next;
  end

  // outputs low from the moment a reset falls
  always @(negedge rst_n) begin
    #0.001;
    if (judged && !rst_n) begin
      checks_reset++;
      if (any_port_output_high()) fail("a valid or ready output stayed high after rst_n fell");
    end
  end

  always @(negedge reg_rst_n) begin
    if (!reg_hold_through_reset) reg_req = 1'b0;
    #0.001;
    if (judged && !reg_rst_n) begin
      checks_reset++;
      if (reg_ack) fail("reg_ack stayed high after reg_rst_n fell");
    end
  end

  // register handshake monitor
  int reg_phase = 0;
  int reg_acks_seen = 0;

  always @(posedge reg_clk) begin
    if (judged) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && !reg_write && $isunknown(reg_rdata)) fail($sformatf("read data of %h unknown", reg_addr));
      if (!reg_rst_n) begin
        checks_reset++;
        if (reg_ack) fail("reg_ack high while reg_rst_n is low");
        reg_phase = 0;
      end else begin
        case (reg_phase)
          0: begin
            if (reg_ack) fail("reg_ack high with no register request");
            if (reg_req) reg_phase = 1;
          end
          1: begin
            if (reg_ack) begin
              reg_phase = 2;
              reg_acks_seen++;
            end
            if (!reg_req && !reg_ack) reg_phase = 0;
          end
          2: begin
            if (!reg_ack) begin
              if (reg_req) fail("reg_ack fell while reg_req was still high");
              reg_phase = reg_req ? 1 : 0;
            end else if (!reg_req) begin
              reg_phase = 3;
            end
          end
          default: begin
            if (!reg_ack) reg_phase = reg_req ? 1 : 0;
            else if (reg_req) fail("reg_req rose again before reg_ack fell");
          end
        endcase
      end
    end
  end

  // register master
  int reg_aborts = 0;
  longint reg_request_cycle = 0;
  longint reg_ack_cycle = 0;

  always @(negedge reg_rst_n) if (!reg_hold_through_reset) reg_aborts++;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed);
    int aborts;
    int waited;
    completed = 1'b0;
    rdata = '0;
    @(negedge reg_clk);
    if (!reg_rst_n) return;
    aborts = reg_aborts;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_request_cycle = cycle;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_aborts != aborts) return;
      if (reg_ack && reg_rst_n) begin
        rdata = reg_rdata;
        break;
      end
      if (rst_n && reg_rst_n) waited++;
      if (waited > 400) begin
        fail($sformatf("register access to %h got no acknowledge", addr));
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
    end
    reg_ack_cycle = cycle;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_aborts != aborts || !reg_ack) break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_ack for %h did not fall", addr));
        break;
      end
    end
    completed = 1'b1;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit completed;
    reg_access(1'b0, addr, '0, value, completed);
    if (!completed) fail($sformatf("register read of %h did not complete", addr));
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] value);
    bit completed;
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused, completed);
    if (!completed) fail($sformatf("register write of %h did not complete", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    checks_register++;
    if (value !== expected) fail($sformatf("register %s (%h) reads %h, expected %h", name, addr, value, expected));
  endtask

  logic [31:0] ctrl_value = 32'h3;

  // the enable is unknown to the clk domain until the write is acknowledged and synchronized
  task automatic ctrl_write(input logic [31:0] value);
    enable_history.push_back('{from: cycle, value: 2});
    reg_write_word(12'h004, value);
    enable_history.push_back('{from: cycle + ENABLE_MARGIN, value: value[0] ? 1 : 0});
    ctrl_value = value & 32'h3;
  endtask

  // the flush has started when reg_ack rises for its write
  task automatic start_flush();
    longint request;
    request = cycle;
    reg_write_word(12'h004, ctrl_value | 32'h8);
    flushes.push_back('{request: request, done: reg_ack_cycle});
  endtask

  task automatic finish_flush();
    logic [31:0] status;
    int polls;
    bit busy_seen;
    busy_seen = 1'b0;
    polls = 0;
    do begin
      reg_read(12'h008, status);
      checks_register++;
      if (status[1]) busy_seen = 1'b1;
      polls++;
    end while (status[1] && polls < 100);
    if (!busy_seen) fail("STATUS.flush_busy never read 1 after a remap flush was started");
    if (status[1]) fail("remap flush did not end");
  endtask

  task automatic remap_flush();
    start_flush();
    finish_flush();
  endtask

  function automatic logic [11:0] counter_address(int k);
    return 12'h040 + 12'(4 * k);
  endfunction

  // counters against the model, after a drain
  task automatic check_counters(string when);
    logic [31:0] value [EVENTS];
    longint low [EVENTS];
    longint high [EVENTS];
    int set_low [3];
    int set_high [3];
    int sweeping;
    for (int k = 0; k < EVENTS; k++) reg_read(counter_address(k), value[k]);
    low[EV_LOOKUPS] = count_lookups;
    high[EV_LOOKUPS] = count_lookups;
    low[EV_REMAP_HITS] = count_hits;
    high[EV_REMAP_HITS] = count_hits;
    low[EV_FILLS] = count_fills;
    high[EV_FILLS] = count_fills;
    low[EV_FILL_VICTIMS] = count_victims;
    high[EV_FILL_VICTIMS] = count_victims;
    low[EV_PROBES] = count_probes;
    high[EV_PROBES] = count_probes;
    low[EV_SYNONYMS] = count_synonyms;
    high[EV_SYNONYMS] = count_synonyms;
    low[EV_INSTALLS_DROPPED] = 0;
    high[EV_INSTALLS_DROPPED] = count_synonyms;
    low[EV_EVICTIONS] = count_evictions;
    high[EV_EVICTIONS] = count_evictions;
    low[EV_COUNT_ERRORS] = 0;
    high[EV_COUNT_ERRORS] = 0;
    low[EV_SWEEPS_STARTED] = 0;
    high[EV_SWEEPS_STARTED] = 0;
    low[EV_SWEEPS_DONE] = 0;
    high[EV_SWEEPS_DONE] = 0;
    foreach (sets[id]) begin
      set_low = '{1 << 30, 1 << 30, 1 << 30};
      set_high = '{0, 0, 0};
      foreach (sets[id].cands[i]) begin
        candidate c = sets[id].cands[i];
        sweeping = 0;
        for (int w = 0; w < 2; w++) if (c.ways[w].state == RM_SWEEP) sweeping++;
        if (c.errors_low < set_low[0]) set_low[0] = c.errors_low;
        if (c.errors_high > set_high[0]) set_high[0] = c.errors_high;
        if (c.started_low < set_low[1]) set_low[1] = c.started_low;
        if (c.started_high > set_high[1]) set_high[1] = c.started_high;
        if (c.done < set_low[2]) set_low[2] = c.done;
        if (c.done + sweeping > set_high[2]) set_high[2] = c.done + sweeping;
      end
      low[EV_COUNT_ERRORS] += set_low[0];
      high[EV_COUNT_ERRORS] += set_high[0];
      low[EV_SWEEPS_STARTED] += set_low[1];
      high[EV_SWEEPS_STARTED] += set_high[1];
      low[EV_SWEEPS_DONE] += set_low[2];
      high[EV_SWEEPS_DONE] += set_high[2];
    end
    low[EV_CONFLICT_STALLS] = 0;
    high[EV_CONFLICT_STALLS] = 64'hffffffff;
    for (int k = 0; k < EVENTS; k++) begin
      checks_register++;
      if (value[k] < low[k] || value[k] > high[k]) begin
        fail($sformatf("%s: counter %0d reads %0d, model allows %0d to %0d", when, k, value[k], low[k], high[k]));
      end
    end
    if (value[EV_SWEEPS_DONE] != value[EV_SWEEPS_STARTED]) begin
      fail($sformatf("%s: %0d sweeps started but %0d done after a long quiet time", when,
                     value[EV_SWEEPS_STARTED], value[EV_SWEEPS_DONE]));
    end
  endtask

  // traffic control for the tests
  task automatic traffic(int lookup, int fill, int probe, int evict);
    for (int p = 0; p < LOOKUP_PORTS; p++) lookup_pct[p] = lookup;
    fill_pct = fill;
    probe_pct = probe;
    evict_pct = evict;
  endtask

  task automatic readies(int mode);
    for (int p = 0; p < LOOKUP_PORTS; p++) lookup_ready_mode[p] = mode;
    fill_ready_mode = mode;
    probe_ready_mode = mode;
    replay_ready_mode = mode;
  endtask

  function automatic int outstanding();
    int total = fill_pending.size() + probe_pending.size() + replay_expected.size() + fill_queue.size()
                + probe_queue.size() + evict_queue.size() + victim_queue.size() + fill_cur_valid + probe_cur_valid
                + evict_cur_valid;
    for (int p = 0; p < LOOKUP_PORTS; p++) total += lookup_pending[p].size() + lookup_queue[p].size() + lookup_cur_valid[p];
    return total;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // stop new traffic, take every answer, then settle the evictions
  task automatic drain(int quiet_cycles);
    int waited = 0;
    traffic(0, 0, 0, 0);
    readies(READY_ALWAYS);
    while (outstanding() > 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding() > 0) begin
      fail($sformatf("drain: still outstanding after %0d cycles: %0d fills, %0d probes, %0d replays, %0d lookups on port 0",
                     waited, fill_pending.size(), probe_pending.size(), replay_expected.size(), lookup_pending[0].size()));
    end
    wait_cycles(quiet_cycles);
    model_force_all();
    if (quiet_cycles >= 900) model_sweeps_finished();
    if (deferred.size() > 0) begin
      fail($sformatf("%0d remapped lookup answers were never explained by a probe", deferred.size()));
      deferred.delete();
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(lookup_req_ready[0] && fill_req_ready && probe_req_ready) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) fail("ports not ready 2000 cycles after reset");
  endtask

  // directed requests
  function automatic int push_fill(ppn_t ppn, key_t key);
    int tag = next_tag++;
    fill_queue.push_back('{req: l2_request(ppn, key), tag: tag});
    return tag;
  endfunction

  function automatic int push_probe(ppn_t ppn, key_t key);
    int tag = next_tag++;
    probe_queue.push_back('{req: l2_request(ppn, key), tag: tag});
    return tag;
  endfunction

  function automatic int push_evict(ppn_t ppn, int lines);
    int tag = next_tag++;
    evict_queue.push_back('{req: '{lines: lines, ppn: ppn}, tag: tag});
    return tag;
  endfunction

  function automatic int push_lookup(int port, key_t key);
    int tag = next_tag++;
    lookup_queue[port].push_back('{req: lookup_request(key), tag: tag});
    return tag;
  endfunction

  task automatic wait_fill(int tag, output fill_rsp_t rsp);
    int waited = 0;
    while (!fill_answer.exists(tag) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!fill_answer.exists(tag)) fail("a fill got no response");
    rsp = fill_answer.exists(tag) ? fill_answer[tag] : '0;
  endtask

  task automatic wait_probe(int tag, output probe_rsp_t rsp);
    int waited = 0;
    while (!probe_answer.exists(tag) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!probe_answer.exists(tag)) fail("a probe got no response");
    rsp = probe_answer.exists(tag) ? probe_answer[tag] : '0;
  endtask

  task automatic wait_lookup(int tag, output lookup_rsp_t rsp);
    int waited = 0;
    while (!lookup_answer.exists(tag) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!lookup_answer.exists(tag)) fail("a lookup got no response");
    rsp = lookup_answer.exists(tag) ? lookup_answer[tag] : '0;
  endtask

  task automatic wait_evict(int tag);
    int waited = 0;
    while (!evict_accepted.exists(tag) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!evict_accepted.exists(tag)) fail("an eviction was never accepted");
  endtask

  task automatic fill_expect(ppn_t ppn, key_t key, logic victim, ppn_t named, string what);
    fill_rsp_t rsp;
    int tag = push_fill(ppn, key);
    wait_fill(tag, rsp);
    checks_fill++;
    if (rsp.victim !== victim || rsp.ppn !== named) begin
      fail($sformatf("%s: fill ppn %h answered {%0d,%h}, expected {%0d,%h}", what, ppn, rsp.victim, rsp.ppn, victim, named));
    end
  endtask

  task automatic fill_times(ppn_t ppn, key_t key, int times);
    fill_rsp_t rsp;
    int tag;
    for (int i = 0; i < times; i++) tag = push_fill(ppn, key);
    wait_fill(tag, rsp);
  endtask

  task automatic probe_expect(ppn_t ppn, key_t key, logic synonym, key_t lead, string what);
    probe_rsp_t rsp;
    int tag = push_probe(ppn, key);
    wait_probe(tag, rsp);
    checks_probe++;
    if (rsp.synonym !== synonym || (synonym && {rsp.asid, rsp.vpn} !== lead)) begin
      fail($sformatf("%s: probe ppn %h answered synonym %0d lead %h/%h, expected %0d", what, ppn, rsp.synonym,
                     rsp.asid, rsp.vpn, synonym));
    end
  endtask

  task automatic lookup_expect(int port, key_t key, logic remapped, key_t lead, string what);
    lookup_rsp_t rsp;
    int tag = push_lookup(port, key);
    wait_lookup(tag, rsp);
    checks_lookup++;
    if (rsp.remapped !== remapped || (remapped && {rsp.asid, rsp.vpn} !== lead)) begin
      fail($sformatf("%s: lookup asid %h vpn %h answered remapped %0d with %h/%h, expected %0d", what,
                     key[VPN_W +: ASID_W], key[VPN_W-1:0], rsp.remapped, rsp.asid, rsp.vpn, remapped));
    end
  endtask

  task automatic evict_now(ppn_t ppn, int lines);
    int tag = push_evict(ppn, lines);
    if (page_of.exists(ppn)) begin
      page_lines[page_of[ppn]] -= lines;
      if (page_lines[page_of[ppn]] < 0) page_lines[page_of[ppn]] = 0;
    end
    wait_evict(tag);
  endtask

  // pages whose synonym keys land in distinct remap rows
  bit used_rows [int];

  function automatic int add_synonym_page(ppn_t ppn);
    key_t owner;
    key_t second;
    owner = random_key();
    do begin
      second = random_key();
      if ($urandom_range(1)) second[VPN_W +: ASID_W] = owner[VPN_W +: ASID_W];
    end while (used_rows.exists(remap_index_of_key(second)));
    used_rows[remap_index_of_key(second)] = 1'b1;
    return add_page(ppn, owner, second);
  endfunction

  function automatic void fill_pool(int pages);
    for (int i = 0; i < pages; i++) void'(add_page(random_ppn(), random_key(), random_key()));
  endfunction

  task automatic reset_both(int clk_periods, int reg_periods);
    fork
      begin
        rst_n = 1'b0;
        #(period_ns * clk_periods);
        rst_n = 1'b1;
      end
      begin
        reg_rst_n = 1'b0;
        enable_history.push_back('{from: cycle, value: 2});
        #(reg_period_ns * reg_periods);
        reg_rst_n = 1'b1;
        enable_history.push_back('{from: cycle + 40, value: 1});
      end
    join
    ctrl_value = 32'h3;
  endtask

  // workload report
  // the warm-up and window are those of the workload test, so that the counts cover the window
  // of its figures. The counters are read while the traffic runs. Conflict stalls are read at
  // both ends of the window, and the other deltas cover the span between two reads and are
  // scaled to the window
  localparam int REPORT_WARMUP = 800;
  localparam int REPORT_WINDOW = 4000;
  localparam int SYN5_WARMUP = 20000;
  localparam int REPORT_PORTS = LOOKUP_PORTS + 3;

  longint not_ready_total [REPORT_PORTS] = '{default: 0};
  longint refusals_total = 0;
  longint probe_answers_total = 0;
  longint synonyms_total = 0;
  ppn_t report_fill_ppns [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      report_fill_ppns.delete();
    end else if (judged) begin
      for (int p = 0; p < LOOKUP_PORTS; p++) not_ready_total[p] += lookup_req_valid[p] && !lookup_req_ready[p];
      not_ready_total[LOOKUP_PORTS] += fill_req_valid && !fill_req_ready;
      not_ready_total[LOOKUP_PORTS + 1] += probe_req_valid && !probe_req_ready;
      not_ready_total[LOOKUP_PORTS + 2] += evict_req_valid && !evict_req_ready;
      if (fill_rsp_valid && fill_rsp_ready && report_fill_ppns.size() > 0) begin
        refusals_total += report_fill_ppns.pop_front() == fill_rsp_data.ppn && fill_rsp_data.victim;
      end
      if (fill_req_valid && fill_req_ready) report_fill_ppns.push_back(fill_req_data.ppn);
      if (probe_rsp_valid && probe_rsp_ready) begin
        probe_answers_total++;
        synonyms_total += probe_rsp_data.synonym;
      end
    end
  end

  function automatic longint not_ready_sum(longint counts [REPORT_PORTS], int first, int last);
    longint total = 0;
    for (int p = first; p <= last; p++) total += counts[p];
    return total;
  endfunction

  function automatic longint per_window(longint delta, longint span);
    return span > 0 ? (delta * REPORT_WINDOW + span / 2) / span : -1;
  endfunction

  longint stalls_first [2];
  longint stalls_last [2];
  longint dropped_first [2];
  longint dropped_last [2];
  longint sweeps_first [2];
  longint sweeps_last [2];
  real held_sum = 0.0;
  int held_samples = 0;
  bit report_reading = 1'b0;

  // +report_steady moves the counts to the window of the workload's second rate
  bit report_steady = 1'b0;
  int steady_pct = 5;
  longint steady_start = 0;

  task automatic read_counter(input int k, output longint value, output longint at);
    logic [31:0] word;
    reg_read(counter_address(k), word);
    value = word;
    at = cycle;
  endtask

  // a counter read is called this many cycles ahead of the edge at which the counter should be
  // taken, which covers the wait for reg_clk and the crossing
  localparam int READ_LEAD = 15;

  // each read of sweeps done is taken against the mean of the reads of sweeps started before
  // and after it, since a read takes about 80 cycles
  task automatic read_report_counters(longint window_start, longint window_end);
    longint started, done, previous, at, length;
    report_reading = 1'b1;
    wait (cycle >= window_start - READ_LEAD);
    read_counter(EV_CONFLICT_STALLS, stalls_first[0], stalls_first[1]);
    length = cycle;
    read_counter(EV_INSTALLS_DROPPED, dropped_first[0], dropped_first[1]);
    length = cycle - length;
    read_counter(EV_SWEEPS_STARTED, previous, sweeps_first[1]);
    sweeps_first[0] = previous;
    sweeps_last = sweeps_first;
    while (cycle + 3 * length < window_end - READ_LEAD) begin
      read_counter(EV_SWEEPS_DONE, done, at);
      read_counter(EV_SWEEPS_STARTED, started, at);
      held_sum += (previous + started) / 2.0 - done;
      held_samples++;
      previous = started;
      sweeps_last = '{started, at};
    end
    read_counter(EV_INSTALLS_DROPPED, dropped_last[0], dropped_last[1]);
    wait (cycle >= window_end - READ_LEAD);
    read_counter(EV_CONFLICT_STALLS, stalls_last[0], stalls_last[1]);
    report_reading = 1'b0;
  endtask

  initial begin
    string test;
    longint lookups, fills, probes, evictions, refusals, answers, synonyms;
    longint not_ready [REPORT_PORTS];
    longint stalls;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    report_steady = $test$plusargs("report_steady");
    if (test == "workload" && report_steady) begin
      wait (steady_start > 0);
      fork
        read_report_counters(steady_start, steady_start + REPORT_WINDOW);
      join_none
      repeat (SYN5_WARMUP) @(posedge clk);
    end else if (test == "workload") begin
      wait (fill_pct == 100 && probe_pct == 100 && evict_pct == 100 && lookup_pct[0] == 100);
      fork
        read_report_counters(cycle + REPORT_WARMUP, cycle + REPORT_WARMUP + REPORT_WINDOW);
      join_none
      repeat (REPORT_WARMUP) @(posedge clk);
    end
    if (test == "workload") begin
      lookups = accepted_lookups;
      fills = accepted_fills;
      probes = accepted_probes;
      evictions = accepted_evictions;
      refusals = refusals_total;
      answers = probe_answers_total;
      synonyms = synonyms_total;
      not_ready = not_ready_total;
      repeat (REPORT_WINDOW) @(posedge clk);
      $display("COUNT window_cycles %0d", REPORT_WINDOW);
      $display("COUNT lookups %0d", accepted_lookups - lookups);
      $display("COUNT fills %0d", accepted_fills - fills);
      $display("COUNT probes %0d", accepted_probes - probes);
      $display("COUNT evictions %0d", accepted_evictions - evictions);
      $display("COUNT lookup_not_ready %0d", not_ready_sum(not_ready_total, 0, LOOKUP_PORTS - 1)
                                             - not_ready_sum(not_ready, 0, LOOKUP_PORTS - 1));
      $display("COUNT fill_not_ready %0d", not_ready_total[LOOKUP_PORTS] - not_ready[LOOKUP_PORTS]);
      $display("COUNT probe_not_ready %0d", not_ready_total[LOOKUP_PORTS + 1] - not_ready[LOOKUP_PORTS + 1]);
      $display("COUNT evict_not_ready %0d", not_ready_total[LOOKUP_PORTS + 2] - not_ready[LOOKUP_PORTS + 2]);
      $display("COUNT fill_refusals %0d", refusals_total - refusals);
      $display("COUNT probe_answers %0d", probe_answers_total - answers);
      $display("COUNT probe_synonyms %0d", synonyms_total - synonyms);

      // a head that holds its credits and is not granted counts as a conflict stall, so the other
      // cycles in which a port was not ready are waits for a credit
      wait (!report_reading);
      stalls = stalls_last[0] - stalls_first[0];
      $display("COUNT conflict_stalls %0d", stalls);
      $display("COUNT credit_waits %0d", not_ready_sum(not_ready_total, 0, REPORT_PORTS - 1)
                                         - not_ready_sum(not_ready, 0, REPORT_PORTS - 1) - stalls);
      $display("COUNT installs_dropped %0d", per_window(dropped_last[0] - dropped_first[0], dropped_last[1] - dropped_first[1]));
      $display("COUNT sweeps_started %0d", per_window(sweeps_last[0] - sweeps_first[0], sweeps_last[1] - sweeps_first[1]));
      $display("COUNT sweep_places_held %.2f", held_samples > 0 ? held_sum / held_samples : -1.0);
    end
  end

  // tests
  `include "sru_tb_tests.svh"

  // clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.847;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // reg_clk phase follows the seed
  initial begin
    real offset_ns;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    offset_ns = ((seed * 7919) % 10000) / 1000.0;
    #(offset_ns);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end
  end

  // watchdog
  longint watchdog_cycles = 60000;

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d cycles", cycle);
        $finish;
      end
    end
  end

  // Each test runs in its own initial block, so that the simulator builds one routine a test rather
  // than one for all of them, which took most of the testbench's compile time.
  function automatic string test_name();
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    return test;
  endfunction

  task automatic start_test();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    enable_history.push_back('{from: 0, value: 1});
    reset_start();
  endtask

  initial if (test_name() == "workload") begin
    start_test();
    test_workload();
    finish_run("workload");
  end

  initial if (test_name() == "same_page") begin
    start_test();
    test_same_page();
    finish_run("same_page");
  end

  initial if (test_name() == "victims") begin
    start_test();
    test_victims();
    finish_run("victims");
  end

  initial if (test_name() == "sweeps") begin
    start_test();
    test_sweeps();
    finish_run("sweeps");
  end

  initial if (test_name() == "backpressure") begin
    start_test();
    test_backpressure();
    finish_run("backpressure");
  end

  initial if (test_name() == "registers") begin
    start_test();
    test_registers();
    finish_run("registers");
  end

  initial if (test_name() == "resets") begin
    start_test();
    test_resets();
    finish_run("resets");
  end

  initial if (test_name() == "walker") begin
    start_test();
    test_walker();
    finish_run("walker");
  end

  initial if (test_name() == "stalls") begin
    start_test();
    test_stalls();
    finish_run("stalls");
  end

  initial if (test_name() == "idle_half") begin
    start_test();
    test_idle_half();
    finish_run("idle_half");
  end

  initial if (test_name() == "busy_half") begin
    start_test();
    test_busy_half();
    finish_run("busy_half");
  end

  initial if (!(test_name() inside {"workload", "same_page", "victims", "sweeps", "backpressure", "registers", "resets", "walker", "stalls", "idle_half", "busy_half"})) begin
    start_test();
    fail($sformatf("unknown test %s", test_name()));
    finish_run(test_name());
  end

endmodule
