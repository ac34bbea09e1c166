module sru_rm_bank
  import sru_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  input  logic [3:0] grant,
  // the line index and the done slot's bank are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  l2_req_t fill_bus,
  input  l2_req_t probe_bus,
  input  evict_req_t evict_bus,
  input  rm_slot_t done_bus,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [WB_COUNT_W-1:0] buffer_count,

  output logic fill_result_valid,
  output fill_rsp_t fill_result,
  output logic probe_result_valid,
  output logic probe_result_synonym,
  output asid_t probe_result_asid,
  output vpn_t probe_result_vpn,
  output rm_slot_t probe_result_slot,
  output logic evict_result_valid,
  output logic evict_result_error,
  output logic evict_result_sweep,
  output rm_slot_t evict_result_slot,
  output logic done_result_valid
);

  localparam int FILL = 0;
  localparam int PROBE = 1;
  localparam int EVICT = 2;
  localparam int DONE = 3;
  localparam int ENTRY_W = $bits(rm_entry_t);
  localparam int BANK_W = RM_BANK_BITS;
  localparam int ENTRIES = WB_ENTRIES;
  localparam int READ = ENTRIES;
  localparam int SLICES = 4;
  localparam int SLICE_W = (ENTRY_W + SLICES - 1) / SLICES;

  // stage 1: request select

  logic s1_valid;
  logic [ROW_BITS-1:0] s1_row;
  ppn_t s1_ppn;
  asid_t s1_asid;
  vpn_t s1_vpn;

  assign s1_valid = |grant;

  assign s1_row = ({ROW_BITS{grant[FILL]}} & rm_set_of(fill_bus.ppn))
                | ({ROW_BITS{grant[PROBE]}} & rm_set_of(probe_bus.ppn))
                | ({ROW_BITS{grant[EVICT]}} & rm_set_of(evict_bus.ppn))
                | ({ROW_BITS{grant[DONE]}} & done_bus.set);
  assign s1_ppn = ({PPN_W{grant[FILL]}} & fill_bus.ppn)
                | ({PPN_W{grant[PROBE]}} & probe_bus.ppn)
                | ({PPN_W{grant[EVICT]}} & evict_bus.ppn);
  assign s1_asid = ({ASID_W{grant[FILL]}} & fill_bus.asid)
                 | ({ASID_W{grant[PROBE]}} & probe_bus.asid);
  assign s1_vpn = ({VPN_W{grant[FILL]}} & fill_bus.vpn)
                | ({VPN_W{grant[PROBE]}} & probe_bus.vpn);

  // stage 2 registers

  logic [3:0] s2_op;
  logic s2_valid;
  logic [ROW_BITS-1:0] s2_row;
  ppn_t s2_ppn;
  asid_t s2_asid;
  vpn_t s2_vpn;
  count_t s2_lines;
  logic s2_lines_zero;
  logic s2_done_way;
  logic s2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_op <= '0;
    end else begin
      s2_op <= grant;
    end
  end

  assign s2_valid = |s2_op;

  sru_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (s1_valid) begin
      s2_row <= s1_row;
      s2_ppn <= s1_ppn;
      s2_asid <= s1_asid;
      s2_vpn <= s1_vpn;
      s2_lines <= evict_bus.lines;
      s2_lines_zero <= evict_bus.lines == '0;
      s2_done_way <= done_bus.way;
    end
  end

  // write buffer
  // With one macro a way, two slots are used as a ring and the head is the
  // oldest. With stacked macros each slot has a valid bit and an age, and
  // each half drains its own oldest entry.

  logic [ENTRIES-1:0][ROW_BITS-1:0] buffer_row;
  logic [ENTRIES-1:0] buffer_way;
  rm_entry_t [ENTRIES-1:0] buffer_data;
  logic [ENTRIES-1:0] buffer_clear;
  rm_entry_t [ENTRIES-1:0] buffer_entry;
  logic buffer_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0] drain_head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic drain;
  logic [WB_COUNT_W-1:0] drain_count;

  // An entry that is written back as FREE is stored with a clear flag and
  // reads as zero, which keeps the late clear off the wide data inputs.
  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    assign buffer_entry[k] = buffer_clear[k] ? '0 : buffer_data[k];
  end

  // way macros, driven per stack half below

  logic [1:0][SRAM_WIDTH-1:0] way_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][STACK-1:0][SRAM_WIDTH-1:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][STACK-1:0] macro_enable;
  logic [STACK-1:0] macro_write;
  logic [STACK-1:0][7:0] macro_row;
  logic [STACK-1:0][SRAM_WIDTH-1:0] macro_write_data;
  logic [STACK-1:0] macro_select;

  sru_sram #(.ROWS(MACRO_ROWS * STACK)) u_way0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(macro_enable[0]),
    .write(macro_write),
    .row(macro_row),
    .write_data(macro_write_data),
    .read_select(macro_select),
    .macro_read_data(macro_read_data[0]),
    .read_data(way_read_data[0])
  );

  sru_sram #(.ROWS(MACRO_ROWS * STACK)) u_way1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(macro_enable[1]),
    .write(macro_write),
    .row(macro_row),
    .write_data(macro_write_data),
    .read_select(macro_select),
    .macro_read_data(macro_read_data[1]),
    .read_data(way_read_data[1])
  );

  // bypass source, chosen one cycle ahead
  // The granted row is compared in stage 1 with the buffer as it will stand
  // at the next edge, including the entry that stage 2 pushes at that edge
  // into the tail slot. With one macro a way no drain happens in a cycle
  // with a grant, so the head does not move. The youngest matching entry
  // wins. Each way keeps
  // one copy of its one-hot source select per slice of the entry, one for
  // the flags, one for the written leading page and one for the result's,
  // to keep the fan-out of each register and of each match net low.

  logic push;
  logic write_way;
  logic new_row_match;
  logic [ENTRIES-1:0] buffer_row_match;
  logic [1:0][ENTRIES:0] source_next;
  logic [1:0][SLICES+2:0][ENTRIES:0] source;

  assign new_row_match = s2_row == s1_row;

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_row_match
    assign buffer_row_match[k] = buffer_row[k] == s1_row;
  end

  for (genvar w = 0; w < 2; w++) begin : gen_source
    always_ff @(posedge s2_clk) begin
      if (s1_valid) begin
        for (int c = 0; c <= SLICES + 2; c++) begin
          source[w][c] <= source_next[w];
        end
      end
    end
  end

  // stage 2: terms of each source
  // The flags that steer the outcome are computed from each source before
  // the select, since the read data arrives late.

  typedef struct packed {
    logic used;
    logic live;
    logic swept;
    logic match;
    logic own;
    logic full;
    logic below;
    logic above;
    logic remap;
  } terms_t;

  function automatic terms_t terms_of(rm_entry_t e, ppn_t ppn, asid_t asid, vpn_t vpn, count_t lines);
    terms_t t;
    t.used = e.state != RM_FREE;
    t.live = e.state == RM_LIVE;
    t.swept = e.state == RM_SWEEP;
    t.match = t.used && e.ppn == ppn;
    t.own = e.lead_asid == asid && e.lead_vpn == vpn;
    t.full = e.count == COUNT_W'(PAGE_LINES);
    t.below = lines < e.count;
    t.above = lines > e.count;
    t.remap = e.has_remap;
    return t;
  endfunction

  terms_t [ENTRIES-1:0] slot_terms;
  logic [ENTRIES-1:0] slot_match;
  terms_t [1:0] read_terms;
  terms_t [1:0] way_terms;
  logic lead_match;
  logic [1:0] result_match;

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_slot_terms
    assign slot_terms[k] = terms_of(buffer_entry[k], s2_ppn, s2_asid, s2_vpn, s2_lines);
    assign slot_match[k] = slot_terms[k].match;
  end

  for (genvar w = 0; w < 2; w++) begin : gen_terms
    assign read_terms[w] = terms_of(rm_entry_t'(way_read_data[w][ENTRY_W-1:0]), s2_ppn, s2_asid, s2_vpn, s2_lines);

    always_comb begin
      way_terms[w] = {$bits(terms_t){source[w][SLICES][READ]}} & read_terms[w];
      for (int k = 0; k < ENTRIES; k++) begin
        way_terms[w] = way_terms[w] | ({$bits(terms_t){source[w][SLICES][k]}} & slot_terms[k]);
      end
    end

    assign result_match[w] = |(source[w][SLICES+2] & {read_terms[w].match, slot_match});
  end

  assign lead_match = |(source[0][SLICES+1] & {read_terms[0].match, slot_match});

  // stage 2: entry of each way and per-way terms
  // everything below that does not depend on the tag compare is computed
  // for both ways in parallel, so the match only steers the final selects

  rm_entry_t [1:0] entry;
  logic [1:0] used;
  logic [1:0] live;
  logic [1:0] swept;
  logic [1:0] match;
  logic [1:0] own;
  logic [1:0] full;
  logic [1:0] lines_below;
  logic [1:0] lines_above;
  logic [1:0] remap;
  logic [1:0] frees;
  count_t [1:0] way_count;

  for (genvar w = 0; w < 2; w++) begin : gen_way
    logic [SLICES*SLICE_W-1:0] read_bits;
    logic [ENTRIES-1:0][SLICES*SLICE_W-1:0] slot_bits;
    logic [SLICES*SLICE_W-1:0] entry_bits;

    assign read_bits = (SLICES*SLICE_W)'(way_read_data[w][ENTRY_W-1:0]);

    for (genvar k = 0; k < ENTRIES; k++) begin : gen_slot_bits
      assign slot_bits[k] = (SLICES*SLICE_W)'(buffer_entry[k]);
    end

    for (genvar c = 0; c < SLICES; c++) begin : gen_slice
      always_comb begin
        entry_bits[c*SLICE_W +: SLICE_W] = {SLICE_W{source[w][c][READ]}} & read_bits[c*SLICE_W +: SLICE_W];
        for (int k = 0; k < ENTRIES; k++) begin
          entry_bits[c*SLICE_W +: SLICE_W] = entry_bits[c*SLICE_W +: SLICE_W]
                                           | ({SLICE_W{source[w][c][k]}} & slot_bits[k][c*SLICE_W +: SLICE_W]);
        end
      end
    end

    assign entry[w] = rm_entry_t'(entry_bits[ENTRY_W-1:0]);

    assign used[w] = way_terms[w].used;
    assign live[w] = way_terms[w].live;
    assign swept[w] = way_terms[w].swept;
    assign match[w] = way_terms[w].match;
    assign own[w] = way_terms[w].own;
    assign full[w] = way_terms[w].full;
    assign lines_below[w] = way_terms[w].below;
    assign lines_above[w] = way_terms[w].above;
    assign remap[w] = way_terms[w].remap;

    // an eviction that empties a way without remap entries frees it
    assign frees[w] = !lines_below[w] && !remap[w];

    // count written back if this way hits
    always_comb begin
      way_count[w] = '0;
      if (s2_op[FILL]) begin
        way_count[w] = entry[w].count + 1'b1;
      end
      if (s2_op[PROBE]) begin
        way_count[w] = entry[w].count;
      end
      if (s2_op[EVICT] && lines_below[w]) begin
        way_count[w] = entry[w].count - s2_lines;
      end
    end
  end

  // hit way and late selects

  logic [1:0] select;
  logic hit;
  logic hit_way;
  logic hit_live;
  logic hit_swept;
  logic hit_own;
  logic hit_full;
  logic hit_remap;
  logic hit_below;
  logic hit_above;
  logic hit_frees;
  asid_t hit_asid;
  vpn_t hit_vpn;
  logic any_free;
  logic install_way;
  logic any_live;
  logic victim_way;

  assign select[0] = match[0];
  assign select[1] = !match[0] && match[1];
  assign hit = |match;
  assign hit_way = select[1];
  assign hit_live = |(select & live);
  assign hit_swept = |(select & swept);
  assign hit_own = |(select & own);
  assign hit_full = |(select & full);
  assign hit_remap = |(select & remap);
  assign hit_below = |(select & lines_below);
  assign hit_above = |(select & lines_above);
  assign hit_frees = |(select & frees);
  assign hit_asid = (!result_match[0] && result_match[1]) ? entry[1].lead_asid : entry[0].lead_asid;
  assign hit_vpn = (!result_match[0] && result_match[1]) ? entry[1].lead_vpn : entry[0].lead_vpn;

  assign any_free = !(&used);
  assign install_way = used[0];
  assign any_live = |live;
  assign victim_way = (live[0] && live[1]) ? (entry[1].count < entry[0].count) : !live[0];

  // outcome

  logic fill_grow;
  logic fill_install;
  logic fill_victim;
  logic synonym;
  logic evict_empty;
  logic evict_error;
  logic write_valid;
  logic write_clear;
  rm_entry_t write_entry;
  ppn_t fill_ppn;

  assign fill_grow = s2_op[FILL] && hit && hit_live && hit_own && !hit_full;
  assign fill_install = s2_op[FILL] && !hit && any_free;
  assign fill_victim = !hit && !any_free && any_live;
  assign synonym = hit && hit_live && !hit_own;
  assign evict_empty = s2_op[EVICT] && hit && hit_live && !s2_lines_zero && !hit_below;
  assign evict_error = !hit || (hit_live && hit_above) || (hit_swept && !s2_lines_zero);

  // whether an op writes is settled per way before the match arrives
  logic [1:0] way_writes;

  for (genvar w = 0; w < 2; w++) begin : gen_writes
    assign way_writes[w] = (s2_op[FILL] && live[w] && own[w] && !full[w])
                        || (s2_op[PROBE] && live[w] && !own[w] && !remap[w])
                        || (s2_op[EVICT] && live[w] && !s2_lines_zero);
  end

  assign write_valid = s2_op[DONE] || fill_install || |(select & way_writes);
  assign write_way = s2_op[DONE] ? s2_done_way : (match[0] ? 1'b0 : (match[1] || install_way));

  // The entry is built per field for the ops that write. A fill writes the
  // request's own page, so its tag and leading page come from stage 2 and
  // only the count and remap bit wait for the hit. A missing fill has a zero
  // hit count, which makes the installed count 1.
  assign write_clear = s2_op[DONE] || (s2_op[EVICT] && hit_frees);
  assign write_entry.state = write_clear ? RM_FREE : ((s2_op[EVICT] && !hit_below) ? RM_SWEEP : RM_LIVE);
  assign write_entry.has_remap = s2_op[PROBE] || (!s2_op[DONE] && hit_remap);
  assign write_entry.count = ({COUNT_W{select[0]}} & way_count[0])
                           | ({COUNT_W{select[1]}} & way_count[1])
                           | COUNT_W'(fill_install);
  assign write_entry.ppn = s2_ppn;

  // The leading page is taken straight from the way that can hit. This
  // select is separate from the result register's, so that neither net
  // drives both.
  logic lead_way;

  assign lead_way = !s2_op[FILL] && !lead_match;

  assign write_entry.lead_asid = s2_op[FILL] ? s2_asid : (lead_way ? entry[1].lead_asid : entry[0].lead_asid);
  assign write_entry.lead_vpn = s2_op[FILL] ? s2_vpn : (lead_way ? entry[1].lead_vpn : entry[0].lead_vpn);

  assign fill_ppn = fill_victim ? (victim_way ? entry[1].ppn : entry[0].ppn) : s2_ppn;

  // write buffer update
  // Every op in stage 2 finds its tail slot free after the edge, because
  // the crossbar counts each op as a write. The entry is therefore loaded
  // there whether or not the op writes, and the late push decides only the
  // count.

  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] slot_clk;

  assign push = write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_head <= 1'b0;
      drain_head <= '0;
    end else begin
      buffer_count <= buffer_count - drain_count + WB_COUNT_W'(push);
      buffer_head <= buffer_head ^ drain;
      drain_head <= {SLICES{buffer_head ^ drain}};
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_slot
    sru_clock_gate u_slot_gate (
      .clk(clk),
      .enable(load[k]),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(slot_clk[k])
    );

    logic [ROW_BITS-1:0] row;
    logic way;
    rm_entry_t data;
    logic clear;

    // the slot gate alone selects the slot, which keeps the late write
    // entry off a wide enable
    always_ff @(posedge slot_clk[k]) begin
      row <= s2_row;
      way <= write_way;
      data <= write_entry;
      clear <= write_clear;
    end

    assign buffer_row[k] = row;
    assign buffer_way[k] = way;
    assign buffer_data[k] = data;
    assign buffer_clear[k] = clear;
  end

  // macro hookup and drains

  if (STACK == 1) begin : gen_single
    // two slots used as a ring, head is the oldest, drained when no read
    logic buffer_tail;

    assign buffer_tail = buffer_head ^ buffer_count[0];
    assign drain = !init_active && !s1_valid && buffer_count != 2'd0;
    assign drain_count = WB_COUNT_W'(drain);
    assign load[0] = s2_valid && !buffer_tail;
    assign load[1] = s2_valid && buffer_tail;

    // the drained entry is picked by its own copies of the head
    logic [SLICES*SLICE_W-1:0] drain_bits;

    for (genvar c = 0; c < SLICES; c++) begin : gen_drain
      logic [1:0][SLICE_W-1:0] slot_slice;

      assign slot_slice[0] = SLICE_W'((SLICES*SLICE_W)'(buffer_entry[0]) >> (c*SLICE_W));
      assign slot_slice[1] = SLICE_W'((SLICES*SLICE_W)'(buffer_entry[1]) >> (c*SLICE_W));
      assign drain_bits[c*SLICE_W +: SLICE_W] = slot_slice[drain_head[c]];
    end

    assign macro_enable[0] = init_active || s1_valid || (drain && !buffer_way[buffer_head]);
    assign macro_enable[1] = init_active || s1_valid || (drain && buffer_way[buffer_head]);
    assign macro_write[0] = init_active || !s1_valid;
    assign macro_row[0] = init_active ? init_row : (s1_valid ? s1_row : buffer_row[buffer_head]);
    assign macro_write_data[0] = init_active ? '0 : SRAM_WIDTH'(drain_bits[ENTRY_W-1:0]);
    assign macro_select[0] = 1'b1;

    for (genvar w = 0; w < 2; w++) begin : gen_source
      logic new_hit;
      logic young_hit;
      logic old_hit;

      assign new_hit = push && new_row_match && write_way == 1'(w);
      assign young_hit = buffer_count == 2'd2 && buffer_row_match[!buffer_head] && buffer_way[!buffer_head] == 1'(w);
      assign old_hit = buffer_count != 2'd0 && buffer_row_match[buffer_head] && buffer_way[buffer_head] == 1'(w);

      always_comb begin
        source_next[w] = '0;
        if (new_hit) begin
          source_next[w][2'(buffer_tail)] = 1'b1;
        end else if (young_hit) begin
          source_next[w][2'(!buffer_head)] = 1'b1;
        end else if (old_hit) begin
          source_next[w][2'(buffer_head)] = 1'b1;
        end else begin
          source_next[w][READ] = 1'b1;
        end
      end
    end
  end else begin : gen_stacked
    // Row bit 8 picks the half. A read uses one half of both ways, and each
    // half that no read uses drains the oldest entry written to it, so two
    // entries can drain in a cycle without a read. Entries of one half drain
    // in the order they were written, and a read of a buffered row finds its
    // half busy, so a matching entry never drains under the read that takes
    // it. The drained entry of each half depends on registered state only.
    localparam int HALF = ROW_BITS - 1;

    logic read_half;
    logic [ENTRIES-1:0] slot_valid;
    logic [ENTRIES-1:0][ENTRIES-1:0] older;
    logic [ENTRIES-1:0] slot_half;
    logic [ENTRIES-1:0] first;
    logic [ENTRIES-1:0] drain_slot;
    logic [ENTRIES-1:0] open;
    logic [ENTRIES-1:0] alloc;

    assign read_half = s1_row[HALF];
    assign drain = 1'b0;

    for (genvar k = 0; k < ENTRIES; k++) begin : gen_order
      assign slot_half[k] = buffer_row[k][HALF];

      always_comb begin
        first[k] = slot_valid[k];
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != k && slot_valid[j] && slot_half[j] == slot_half[k] && older[j][k]) begin
            first[k] = 1'b0;
          end
        end
      end

      assign drain_slot[k] = !init_active && first[k] && !(s1_valid && slot_half[k] == read_half);
    end

    always_comb begin
      drain_count = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        drain_count = drain_count + WB_COUNT_W'(drain_slot[k]);
      end
    end

    // The entry of stage 2 goes to the lowest free slot. A full buffer has
    // no read in stage 1 (the crossbar's credit), so its oldest entries all
    // drain and the lowest of them is reused.
    assign open = (&slot_valid) ? first : ~slot_valid;

    always_comb begin
      alloc = '0;
      for (int k = ENTRIES - 1; k >= 0; k--) begin
        if (open[k]) begin
          alloc = '0;
          alloc[k] = 1'b1;
        end
      end
    end

    for (genvar k = 0; k < ENTRIES; k++) begin : gen_load
      assign load[k] = s2_valid && alloc[k];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid <= '0;
        older <= '0;
      end else begin
        for (int k = 0; k < ENTRIES; k++) begin
          if (load[k]) begin
            slot_valid[k] <= push;
            for (int j = 0; j < ENTRIES; j++) begin
              older[k][j] <= 1'b0;
              older[j][k] <= j != k;
            end
          end else if (drain_slot[k]) begin
            slot_valid[k] <= 1'b0;
          end
        end
      end
    end

    // bypass source: the new entry, else the youngest buffered match
    for (genvar w = 0; w < 2; w++) begin : gen_source
      logic new_hit;
      logic [ENTRIES-1:0] slot_hit;
      logic [ENTRIES-1:0] youngest;

      assign new_hit = push && new_row_match && write_way == 1'(w);

      for (genvar k = 0; k < ENTRIES; k++) begin : gen_hit
        assign slot_hit[k] = slot_valid[k] && buffer_row_match[k] && buffer_way[k] == 1'(w);
        assign youngest[k] = slot_hit[k] && !(|(slot_hit & older[k]));
      end

      always_comb begin
        if (new_hit) begin
          source_next[w] = {1'b0, alloc};
        end else if (|slot_hit) begin
          source_next[w] = {1'b0, youngest};
        end else begin
          source_next[w] = '0;
          source_next[w][READ] = 1'b1;
        end
      end
    end

    // macro inputs of each half

    for (genvar h = 0; h < STACK; h++) begin : gen_half
      logic [ENTRIES-1:0] oldest;
      logic read_here;
      logic init_here;
      logic drain_here;
      logic drain_way;
      logic [7:0] drain_row;
      rm_entry_t drain_entry;

      assign read_here = s1_valid && read_half == 1'(h);
      assign init_here = init_active && init_row[HALF] == 1'(h);
      assign oldest = first & ~(slot_half ^ {ENTRIES{1'(h)}});
      assign drain_here = |(drain_slot & oldest);

      always_comb begin
        drain_way = 1'b0;
        drain_row = '0;
        drain_entry = '0;
        for (int k = 0; k < ENTRIES; k++) begin
          drain_way = drain_way | (oldest[k] & buffer_way[k]);
          drain_row = drain_row | ({8{oldest[k]}} & buffer_row[k][7:0]);
          drain_entry = drain_entry | ({ENTRY_W{oldest[k]}} & buffer_entry[k]);
        end
      end

      assign macro_enable[0][h] = init_here || read_here || (drain_here && !drain_way);
      assign macro_enable[1][h] = init_here || read_here || (drain_here && drain_way);
      assign macro_write[h] = init_active || !read_here;
      assign macro_row[h] = init_active ? init_row[7:0] : (read_here ? s1_row[7:0] : drain_row);
      assign macro_write_data[h] = init_active ? '0 : SRAM_WIDTH'(drain_entry);
      assign macro_select[h] = read_half == 1'(h);

      // at most one requester a cycle for each single-port half
      for (genvar w = 0; w < 2; w++) begin : gen_way_check
        one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
          $onehot0({init_here, read_here, drain_here && drain_way == 1'(w)}));
      end
      one_oldest: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(oldest));
    end

    counted: assert property (@(posedge clk) disable iff (rst !== 1'b0) buffer_count == WB_COUNT_W'($countones(slot_valid)));
    slot_for_push: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(s2_valid && |(alloc & slot_valid & ~drain_slot)));
  end

  // result register

  logic [3:0] result_op;
  logic result_flag;
  ppn_t result_ppn;
  asid_t result_asid;
  vpn_t result_vpn;
  logic [ROW_BITS-1:0] result_row;
  logic result_way;
  logic result_error;
  logic result_sweep;
  logic result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_op <= '0;
    end else begin
      result_op <= s2_op;
    end
  end

  sru_clock_gate u_result_gate (
    .clk(clk),
    .enable(s2_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (s2_valid) begin
      result_flag <= s2_op[FILL] ? !(fill_grow || fill_install) : synonym;
      result_ppn <= fill_ppn;
      result_asid <= hit_asid;
      result_vpn <= hit_vpn;
      result_row <= s2_row;
      result_way <= hit_way;
      result_error <= evict_error;
      result_sweep <= evict_empty && hit_remap;
    end
  end

  // result buses, zero when not this port's result

  rm_slot_t result_slot;

  assign result_slot.bank = BANK_W'(BANK);
  assign result_slot.set = result_row;
  assign result_slot.way = result_way;

  assign fill_result_valid = result_op[FILL];
  assign fill_result.victim = result_op[FILL] && result_flag;
  assign fill_result.ppn = {PPN_W{result_op[FILL]}} & result_ppn;

  assign probe_result_valid = result_op[PROBE];
  assign probe_result_synonym = result_op[PROBE] && result_flag;
  assign probe_result_asid = {ASID_W{result_op[PROBE]}} & result_asid;
  assign probe_result_vpn = {VPN_W{result_op[PROBE]}} & result_vpn;
  assign probe_result_slot = {$bits(rm_slot_t){result_op[PROBE]}} & result_slot;

  assign evict_result_valid = result_op[EVICT];
  assign evict_result_error = result_op[EVICT] && result_error;
  assign evict_result_sweep = result_op[EVICT] && result_sweep;
  assign evict_result_slot = {$bits(rm_slot_t){result_op[EVICT]}} & result_slot;

  assign done_result_valid = result_op[DONE];

  // rst reads unknown until rst_n first falls, so the checks wait for a known low
  // the crossbar's credit rule keeps the buffer from overflowing
  buffer_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && drain_count == '0 && buffer_count == WB_COUNT_W'(ENTRIES)));
  tail_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(s2_valid && drain_count == '0 && buffer_count == WB_COUNT_W'(ENTRIES)));
  one_request: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant));
  no_request_in_init: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(init_active && s1_valid));

endmodule
