module sru_remap_bank
  import sru_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic wipe,
  input  logic [REMAP_ROW_BITS-1:0] wipe_row,
  input  logic [LOOKUP_PORTS-1:0] grant_lookup,
  input  logic grant_install,
  input  logic [STACK-1:0] grant_walk,
  input  lookup_req_t [LOOKUP_PORTS-1:0] lookup_bus,
  input  logic [LOOKUP_PORTS-1:0][REMAP_ROW_BITS-1:0] lookup_bus_row,
  input  install_t install_bus,
  input  logic [REMAP_ROW_BITS-1:0] install_bus_row,
  input  logic install_keep,

  input  sweep_place_t [SWEEP_PLACES-1:0] sweep_places,
  input  logic synonym_enable,
  input  logic flush_active,

  input  logic [STACK-1:0] walk_req,
  input  logic [STACK-1:0][WALK_ROW_BITS-1:0] walk_row,
  output logic [STACK-1:0] walk_want,
  output logic [STACK-1:0] walk_done,

  output logic [LOOKUP_PORTS-1:0] result_valid,
  output lookup_rsp_t result
);

  localparam int ENTRY_W = $bits(remap_entry_t);
  localparam int REQ_W = $bits(lookup_req_t);
  localparam int ROW_W = REMAP_ROW_BITS;

  // walker state, for a bank of one macro

  logic walker_grant;
  logic walker_req;
  logic [ROW_W-1:0] walker_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic walker_want;
  logic walker_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic clearing;
  logic clear_dirty;
  logic [ROW_W-1:0] clear_row;
  logic [ROW_W-1:0] issue_row;
  logic done_pending;
  logic [ROW_W-1:0] done_row;
  logic s2_visit;
  logic s3_visit;
  logic walk_kill;

  // request select

  logic [REQ_W-1:0] lookup_select;
  logic [ROW_W-1:0] lookup_row_select;
  lookup_req_t lookup_request;
  logic lookup_read;
  logic install_write;
  logic visit_read;
  logic clear_write;
  logic [ROW_W-1:0] visit_row;
  remap_entry_t install_entry;

  always_comb begin
    lookup_select = '0;
    lookup_row_select = '0;
    for (int p = 0; p < LOOKUP_PORTS; p++) begin
      lookup_select = lookup_select | ({REQ_W{grant_lookup[p]}} & lookup_bus[p]);
      lookup_row_select = lookup_row_select | ({ROW_W{grant_lookup[p]}} & lookup_bus_row[p]);
    end
  end

  assign lookup_request = lookup_req_t'(lookup_select);
  assign lookup_read = |grant_lookup;
  assign install_write = grant_install && install_keep;
  assign visit_read = walker_grant && !clearing;
  assign clear_write = walker_grant && clearing && !clear_dirty;
  assign visit_row = (s2_visit || s3_visit || done_pending) ? issue_row : walker_row;

  assign install_entry.valid = 1'b1;
  assign install_entry.asid = install_bus.asid;
  assign install_entry.vpn = install_bus.vpn;
  assign install_entry.lead_asid = install_bus.lead_asid;
  assign install_entry.lead_vpn = install_bus.lead_vpn;
  assign install_entry.slot = install_bus.slot;

  // macro

  logic [ROW_W-1:0] sram_row;
  logic [SRAM_WIDTH-1:0] sram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic sram_enable;
  logic sram_write;
  logic [SRAM_WIDTH-1:0] sram_read_data;
  logic [STACK-1:0][SRAM_WIDTH-1:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STACK-1:0] macro_enable;
  logic [STACK-1:0] macro_write;
  logic [STACK-1:0][7:0] macro_row;
  logic [STACK-1:0][SRAM_WIDTH-1:0] macro_write_data;
  logic [STACK-1:0] macro_select;

  assign sram_enable = wipe || lookup_read || install_write || visit_read || clear_write;
  assign sram_write = wipe || install_write || clear_write;
  assign sram_row = ({ROW_W{wipe}} & wipe_row)
                  | lookup_row_select
                  | ({ROW_W{grant_install}} & install_bus_row)
                  | ({ROW_W{visit_read}} & visit_row)
                  | ({ROW_W{walker_grant && clearing}} & clear_row);
  // the drop check gates only the enable, to keep it off the data fanout
  assign sram_write_data = {SRAM_WIDTH{grant_install}} & SRAM_WIDTH'(install_entry);

  sru_sram #(.ROWS(MACRO_ROWS * STACK)) u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(macro_enable),
    .write(macro_write),
    .row(macro_row),
    .write_data(macro_write_data),
    .read_select(macro_select),
    .macro_read_data(macro_read_data),
    .read_data(sram_read_data)
  );

  // stage 2 registers

  logic [LOOKUP_PORTS-1:0] s2_lookup;
  lookup_req_t s2_request;
  logic [ROW_W-1:0] s2_row;
  logic s2_enable;
  logic s2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_lookup <= '0;
      s2_visit <= 1'b0;
    end else begin
      s2_lookup <= grant_lookup;
      s2_visit <= visit_read && !walk_kill;
    end
  end

  sru_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s2_enable),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_request <= lookup_request;
    s2_row <= sram_row;
  end

  // stage 2: tag and sweep compare

  remap_entry_t entry;
  logic tag_match;
  logic slot_swept;
  logic hit;
  lookup_rsp_t answer;

  assign entry = remap_entry_t'(sram_read_data[ENTRY_W-1:0]);
  assign tag_match = entry.valid && entry.asid == s2_request.asid && entry.vpn == s2_request.vpn;

  always_comb begin
    slot_swept = 1'b0;
    for (int i = 0; i < SWEEP_PLACES; i++) begin
      slot_swept = slot_swept || (sweep_places[i].valid && sweep_places[i].slot == entry.slot);
    end
  end

  assign hit = tag_match && !slot_swept && synonym_enable && !flush_active;

  assign answer.remapped = hit;
  assign answer.asid = hit ? entry.lead_asid : s2_request.asid;
  assign answer.vpn = hit ? entry.lead_vpn : s2_request.vpn;
  assign answer.line = s2_request.line;

  // result register

  logic result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= s2_lookup;
    end
  end

  sru_clock_gate u_result_gate (
    .clk(clk),
    .enable(|s2_lookup),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= answer;
  end

  // walker check register

  logic s3_dirty;
  logic [ROW_W-1:0] s3_row;
  logic s3_entry_valid;
  rm_slot_t s3_slot;
  logic s3_enable;
  logic s3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_visit <= 1'b0;
      s3_dirty <= 1'b0;
    end else begin
      s3_visit <= s2_visit && !walk_kill;
      s3_dirty <= install_write && install_bus_row == s2_row;
    end
  end

  sru_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s3_enable),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_row <= s2_row;
    s3_entry_valid <= entry.valid;
    s3_slot <= entry.slot;
  end

  // walker check against the places valid now
  // the compare is made in the cycle that reports the visit, so a place
  // that turns valid after the read is never counted for a stale row

  logic s3_swept;
  logic visit_current;
  logic visit_clean;
  logic visit_found;

  always_comb begin
    s3_swept = 1'b0;
    for (int i = 0; i < SWEEP_PLACES; i++) begin
      s3_swept = s3_swept || (sweep_places[i].valid && sweep_places[i].slot == s3_slot);
    end
  end

  assign visit_current = s3_visit && !s3_dirty && walker_req && s3_row == walker_row;
  assign visit_clean = visit_current && !(s3_entry_valid && s3_swept);
  assign visit_found = visit_current && s3_entry_valid && s3_swept;
  assign walk_kill = s3_visit && !visit_clean;

  assign walker_done = visit_clean || (done_pending && walker_req && done_row == walker_row);
  assign walker_want = walker_req && !(clearing && walker_grant);

  // walker clear and row pointer

  logic clear_hit_now;

  assign clear_hit_now = install_write && install_bus_row == (visit_found ? s3_row : clear_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_dirty <= 1'b0;
      clear_row <= '0;
      issue_row <= '0;
      done_pending <= 1'b0;
      done_row <= '0;
    end else begin
      if (visit_found) begin
        clearing <= 1'b1;
        clear_dirty <= clear_hit_now;
        clear_row <= s3_row;
      end else if (clearing && (walker_grant || !walker_req)) begin
        clearing <= 1'b0;
        clear_dirty <= 1'b0;
      end else if (clearing && clear_hit_now) begin
        clear_dirty <= 1'b1;
      end
      if (visit_read) begin
        issue_row <= visit_row + 1'b1;
      end else if (clear_write) begin
        issue_row <= clear_row + 1'b1;
      end
      done_pending <= clear_write;
      if (clear_write) begin
        done_row <= clear_row;
      end
    end
  end

  // macro hookup

  if (STACK == 1) begin : gen_single
    assign s2_enable = lookup_read || visit_read;
    assign s3_enable = s2_visit;
    assign walker_grant = grant_walk[0];
    assign walker_req = walk_req[0];
    assign walker_row = walk_row[0];
    assign walk_want[0] = walker_want;
    assign walk_done[0] = walker_done;

    assign macro_enable[0] = sram_enable;
    assign macro_write[0] = sram_write;
    assign macro_row[0] = sram_row;
    assign macro_write_data[0] = sram_write_data;
    assign macro_select[0] = 1'b1;

    one_operation: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({wipe, lookup_read, grant_install, grant_walk}));
  end else begin : gen_stacked
    // Row bit 8 picks the macro. Each half has its own walker, which reads
    // or clears its half in any cycle that no lookup, install or wipe uses
    // it and checks the entry read from that half against the sweep places.
    // The walker above is unused here.
    localparam int HALF = ROW_W - 1;

    logic lookup_half;
    logic install_half;
    logic wipe_half;
    logic [STACK-1:0] walk_reads;
    logic [STACK-1:0] walk_checks;

    assign lookup_half = lookup_row_select[HALF];
    assign install_half = install_bus_row[HALF];
    assign wipe_half = wipe_row[HALF];
    assign s2_enable = lookup_read || |walk_reads;
    assign s3_enable = |walk_checks;
    assign walker_grant = 1'b0;
    assign walker_req = 1'b0;
    assign walker_row = '0;

    for (genvar h = 0; h < STACK; h++) begin : gen_half
      logic wipe_here;
      logic lookup_here;
      logic install_here;
      logic install_kept;

      assign wipe_here = wipe && wipe_half == 1'(h);
      assign lookup_here = lookup_read && lookup_half == 1'(h);
      assign install_here = grant_install && install_half == 1'(h);
      assign install_kept = install_write && install_half == 1'(h);

      // walker state

      logic walk_clearing;
      logic walk_clear_dirty;
      logic [7:0] walk_clear_row;
      logic [7:0] walk_issue_row;
      logic walk_done_pending;
      logic [7:0] walk_done_row;
      logic walk_s2;
      logic walk_s3;
      logic walk_stop;
      logic walk_read;
      logic walk_clear;
      logic [7:0] walk_visit_row;

      assign walk_read = grant_walk[h] && !walk_clearing;
      assign walk_reads[h] = walk_read;
      assign walk_checks[h] = walk_s2;
      assign walk_clear = grant_walk[h] && walk_clearing && !walk_clear_dirty;
      assign walk_visit_row = (walk_s2 || walk_s3 || walk_done_pending) ? walk_issue_row : walk_row[h];

      // macro of this half

      assign macro_enable[h] = wipe_here || lookup_here || install_kept || walk_read || walk_clear;
      assign macro_write[h] = wipe_here || install_kept || walk_clear;
      assign macro_row[h] = ({8{wipe_here}} & wipe_row[7:0])
                          | ({8{lookup_here}} & lookup_row_select[7:0])
                          | ({8{install_here}} & install_bus_row[7:0])
                          | ({8{walk_read}} & walk_visit_row)
                          | ({8{grant_walk[h] && walk_clearing}} & walk_clear_row);
      assign macro_write_data[h] = {SRAM_WIDTH{install_half == 1'(h)}} & sram_write_data;
      assign macro_select[h] = lookup_half == 1'(h);

      // walker read and check registers

      logic [7:0] walk_s2_row;
      logic walk_s3_dirty;
      logic [7:0] walk_s3_row;
      logic walk_s3_valid;
      rm_slot_t walk_s3_slot;
      /* verilator lint_off UNUSEDSIGNAL */
      remap_entry_t walk_entry;
      /* verilator lint_on UNUSEDSIGNAL */

      assign walk_entry = remap_entry_t'(macro_read_data[h][ENTRY_W-1:0]);

      always_ff @(posedge clk) begin
        if (rst) begin
          walk_s2 <= 1'b0;
          walk_s3 <= 1'b0;
          walk_s3_dirty <= 1'b0;
        end else begin
          walk_s2 <= walk_read && !walk_stop;
          walk_s3 <= walk_s2 && !walk_stop;
          walk_s3_dirty <= install_write && install_bus_row == {1'(h), walk_s2_row};
        end
      end

      // the bank's stage 2 and check gates clock these, and a row or entry
      // loaded in another half's cycle is never used
      always_ff @(posedge s2_clk) begin
        walk_s2_row <= walk_visit_row;
      end

      always_ff @(posedge s3_clk) begin
        walk_s3_row <= walk_s2_row;
        walk_s3_valid <= walk_entry.valid;
        walk_s3_slot <= walk_entry.slot;
      end

      // check against the places valid now, as for a single macro

      logic walk_swept;
      logic walk_current;
      logic walk_clean;
      logic walk_found;
      logic walk_clear_hit;

      always_comb begin
        walk_swept = 1'b0;
        for (int i = 0; i < SWEEP_PLACES; i++) begin
          walk_swept = walk_swept || (sweep_places[i].valid && sweep_places[i].slot == walk_s3_slot);
        end
      end

      assign walk_current = walk_s3 && !walk_s3_dirty && walk_req[h] && walk_s3_row == walk_row[h];
      assign walk_clean = walk_current && !(walk_s3_valid && walk_swept);
      assign walk_found = walk_current && walk_s3_valid && walk_swept;
      assign walk_stop = walk_s3 && !walk_clean;

      assign walk_done[h] = walk_clean || (walk_done_pending && walk_req[h] && walk_done_row == walk_row[h]);
      assign walk_want[h] = walk_req[h] && !(walk_clearing && grant_walk[h]);

      // clear and row pointer

      // both row compares are made ahead of the late sweep-set match
      logic walk_s3_hit;
      logic walk_clear_row_hit;

      assign walk_s3_hit = install_write && install_bus_row == {1'(h), walk_s3_row};
      assign walk_clear_row_hit = install_write && install_bus_row == {1'(h), walk_clear_row};
      assign walk_clear_hit = walk_found ? walk_s3_hit : walk_clear_row_hit;

      always_ff @(posedge clk) begin
        if (rst) begin
          walk_clearing <= 1'b0;
          walk_clear_dirty <= 1'b0;
          walk_clear_row <= '0;
          walk_issue_row <= '0;
          walk_done_pending <= 1'b0;
          walk_done_row <= '0;
        end else begin
          if (walk_found) begin
            walk_clearing <= 1'b1;
            walk_clear_dirty <= walk_clear_hit;
            walk_clear_row <= walk_s3_row;
          end else if (walk_clearing && (grant_walk[h] || !walk_req[h])) begin
            walk_clearing <= 1'b0;
            walk_clear_dirty <= 1'b0;
          end else if (walk_clearing && walk_clear_hit) begin
            walk_clear_dirty <= 1'b1;
          end
          if (walk_read) begin
            walk_issue_row <= walk_visit_row + 1'b1;
          end else if (walk_clear) begin
            walk_issue_row <= walk_clear_row + 1'b1;
          end
          walk_done_pending <= walk_clear;
          if (walk_clear) begin
            walk_done_row <= walk_clear_row;
          end
        end
      end

      // at most one requester a cycle for each single-port half
      one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({wipe_here, lookup_here, install_here, walk_read, walk_clear}));
    end

    one_operation: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({wipe, lookup_read, grant_install}));
    no_walk_in_wipe: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wipe && |grant_walk));
  end

  // rst reads unknown until rst_n first falls, so the checks wait for a known low
  one_lookup: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant_lookup));

endmodule
