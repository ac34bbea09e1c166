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
  input  logic grant_walk,
  input  lookup_req_t [LOOKUP_PORTS-1:0] lookup_bus,
  input  logic [LOOKUP_PORTS-1:0][REMAP_ROW_BITS-1:0] lookup_bus_row,
  input  install_t install_bus,
  input  logic [REMAP_ROW_BITS-1:0] install_bus_row,
  input  logic install_keep,

  input  sweep_place_t [SWEEP_PLACES-1:0] sweep_places,
  input  logic synonym_enable,
  input  logic flush_active,

  input  logic walk_req,
  input  logic [REMAP_ROW_BITS-1:0] walk_row,
  output logic walk_want,
  output logic walk_done,

  output logic [LOOKUP_PORTS-1:0] result_valid,
  output lookup_rsp_t result
);

  localparam int ENTRY_W = $bits(remap_entry_t);
  localparam int REQ_W = $bits(lookup_req_t);
  localparam int ROW_W = REMAP_ROW_BITS;

  // walker state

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
  assign visit_read = grant_walk && !clearing;
  assign clear_write = grant_walk && clearing && !clear_dirty;
  assign visit_row = (s2_visit || s3_visit || done_pending) ? issue_row : walk_row;

  assign install_entry.valid = 1'b1;
  assign install_entry.asid = install_bus.asid;
  assign install_entry.vpn = install_bus.vpn;
  assign install_entry.lead_asid = install_bus.lead_asid;
  assign install_entry.lead_vpn = install_bus.lead_vpn;
  assign install_entry.slot = install_bus.slot;

  // macro

  logic sram_enable;
  logic sram_write;
  logic [ROW_W-1:0] sram_row;
  logic [SRAM_WIDTH-1:0] sram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SRAM_WIDTH-1:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_enable = wipe || lookup_read || install_write || visit_read || clear_write;
  assign sram_write = wipe || install_write || clear_write;
  assign sram_row = ({ROW_W{wipe}} & wipe_row)
                  | lookup_row_select
                  | ({ROW_W{grant_install}} & install_bus_row)
                  | ({ROW_W{visit_read}} & visit_row)
                  | ({ROW_W{grant_walk && clearing}} & clear_row);
  // the drop check gates only the enable, to keep it off the data fanout
  assign sram_write_data = {SRAM_WIDTH{grant_install}} & SRAM_WIDTH'(install_entry);

  sru_sram #(.ROWS(MACRO_ROWS * STACK)) u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sram_enable),
    .write(sram_write),
    .row(sram_row),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // stage 2 registers

  logic [LOOKUP_PORTS-1:0] s2_lookup;
  lookup_req_t s2_request;
  logic [ROW_W-1:0] s2_row;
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
    .enable(lookup_read || visit_read),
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
    .enable(s2_visit),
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

  assign visit_current = s3_visit && !s3_dirty && walk_req && s3_row == walk_row;
  assign visit_clean = visit_current && !(s3_entry_valid && s3_swept);
  assign visit_found = visit_current && s3_entry_valid && s3_swept;
  assign walk_kill = s3_visit && !visit_clean;

  assign walk_done = visit_clean || (done_pending && walk_req && done_row == walk_row);
  assign walk_want = walk_req && !(clearing && grant_walk);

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
      end else if (clearing && (grant_walk || !walk_req)) begin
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

  // rst reads unknown until rst_n first falls, so the checks wait for a known low
  one_operation: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({wipe, lookup_read, grant_install, grant_walk}));
  one_lookup: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant_lookup));

endmodule
