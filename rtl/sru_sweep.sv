module sru_sweep
  import sru_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic evict_issue,
  output logic evict_credit,
  input  logic evict_result_valid,
  input  logic evict_result_sweep,
  input  ppn_t evict_result_ppn,
  input  rm_slot_t evict_result_slot,

  output sweep_place_t [SWEEP_PLACES-1:0] sweep_places,

  output logic [WALKERS-1:0] walk_req,
  output logic [WALKERS-1:0] walk_force,
  output logic [WALKERS-1:0][WALK_ROW_BITS-1:0] walk_row,
  input  logic [WALKERS-1:0] walk_done,

  output logic done_issue_valid,
  input  logic done_issue_ready,
  output rm_slot_t done_issue,
  input  logic done_result_valid,

  output logic [EVENTS-1:0][EVENT_INC_W-1:0] event_inc
);

  localparam int PLACE_BITS = $clog2(SWEEP_PLACES);
  localparam int PLACE_COUNT_W = $clog2(SWEEP_PLACES + 1);
  localparam int VISIT_W = WALK_ROW_BITS + 1;
  localparam int WAIT_W = $clog2(WALK_FORCE_CYCLES + 1);

  // place allocation, lowest free place first

  logic [SWEEP_PLACES-1:0] place_valid;
  logic allocate;
  logic [PLACE_BITS-1:0] allocate_place;
  logic free;
  logic [PLACE_BITS-1:0] done_place;

  assign allocate = evict_result_valid && evict_result_sweep;

  always_comb begin
    allocate_place = '0;
    for (int i = SWEEP_PLACES - 1; i >= 0; i--) begin
      if (!place_valid[i]) begin
        allocate_place = PLACE_BITS'(i);
      end
    end
  end

  assign free = done_result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= '0;
    end else begin
      for (int i = 0; i < SWEEP_PLACES; i++) begin
        if (allocate && allocate_place == PLACE_BITS'(i)) begin
          place_valid[i] <= 1'b1;
        end else if (free && done_place == PLACE_BITS'(i)) begin
          place_valid[i] <= 1'b0;
        end
      end
    end
  end

  // eviction reservations
  // an eviction issues only while free places exceed evictions in flight,
  // because each of them may start a sweep

  logic [PLACE_COUNT_W-1:0] free_places;
  logic [PLACE_COUNT_W-1:0] evicts_in_flight;
  logic [PLACE_COUNT_W-1:0] free_places_next;
  logic [PLACE_COUNT_W-1:0] evicts_resolved_next;

  assign free_places_next = free_places - PLACE_COUNT_W'(allocate) + PLACE_COUNT_W'(free);
  assign evicts_resolved_next = evicts_in_flight - PLACE_COUNT_W'(evict_result_valid);

  // The credit is registered with both outcomes of this cycle's issue
  // compared ahead, because the issue is the late arbitration result.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_places <= PLACE_COUNT_W'(SWEEP_PLACES);
      evicts_in_flight <= '0;
      evict_credit <= 1'b1;
    end else begin
      free_places <= free_places_next;
      evicts_in_flight <= evicts_resolved_next + PLACE_COUNT_W'(evict_issue);
      if (evict_issue) begin
        evict_credit <= free_places_next > evicts_resolved_next + 1'b1;
      end else begin
        evict_credit <= free_places_next > evicts_resolved_next;
      end
    end
  end

  // places and row visits

  logic [SWEEP_PLACES-1:0] place_complete;
  logic [SWEEP_PLACES-1:0][WALKERS-1:0] walker_complete;
  ppn_t [SWEEP_PLACES-1:0] place_ppn;
  rm_slot_t [SWEEP_PLACES-1:0] place_slot;

  for (genvar i = 0; i < SWEEP_PLACES; i++) begin : gen_place
    logic load;
    logic place_clk;
    ppn_t ppn;
    rm_slot_t slot;
    logic [WALKERS-1:0][VISIT_W-1:0] visits;

    assign load = allocate && allocate_place == PLACE_BITS'(i);

    sru_clock_gate u_place_gate (
      .clk(clk),
      .enable(load || (place_valid[i] && |walk_done)),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (load) begin
        ppn <= evict_result_ppn;
        slot <= evict_result_slot;
      end
    end

    // a visit counts only for a place that was valid when the row was compared
    always_ff @(posedge place_clk) begin
      if (rst || load) begin
        visits <= '0;
      end else begin
        for (int w = 0; w < WALKERS; w++) begin
          if (place_valid[i] && walk_done[w] && !walker_complete[i][w]) begin
            visits[w] <= visits[w] + 1'b1;
          end
        end
      end
    end

    for (genvar w = 0; w < WALKERS; w++) begin : gen_complete
      assign walker_complete[i][w] = visits[w][VISIT_W-1];
    end

    assign place_ppn[i] = ppn;
    assign place_slot[i] = slot;
    assign place_complete[i] = place_valid[i] && &walker_complete[i];
  end

  always_comb begin
    for (int i = 0; i < SWEEP_PLACES; i++) begin
      sweep_places[i].valid = place_valid[i];
      sweep_places[i].ppn = place_ppn[i];
      sweep_places[i].slot = place_slot[i];
    end
  end

  // walker, one row pointer and forced-slot count per remap macro
  // the row holds until the bank reports it done

  for (genvar w = 0; w < WALKERS; w++) begin : gen_walker
    logic [SWEEP_PLACES-1:0] place_waiting;
    logic [WALK_ROW_BITS-1:0] row;
    logic [WAIT_W-1:0] wait_cycles;

    for (genvar i = 0; i < SWEEP_PLACES; i++) begin : gen_waiting
      assign place_waiting[i] = place_valid[i] && !walker_complete[i][w];
    end

    assign walk_req[w] = |place_waiting;
    assign walk_force[w] = walk_req[w] && wait_cycles == WAIT_W'(WALK_FORCE_CYCLES);
    assign walk_row[w] = row;

    always_ff @(posedge clk) begin
      if (rst) begin
        row <= '0;
        wait_cycles <= '0;
      end else begin
        if (walk_done[w]) begin
          row <= row + 1'b1;
        end
        if (walk_done[w] || !walk_req[w]) begin
          wait_cycles <= '0;
        end else if (!walk_force[w]) begin
          wait_cycles <= wait_cycles + 1'b1;
        end
      end
    end
  end

  // sweep-done writer, one place at a time

  logic done_busy;
  logic [PLACE_BITS-1:0] done_select;

  always_comb begin
    done_select = '0;
    for (int i = SWEEP_PLACES - 1; i >= 0; i--) begin
      if (place_complete[i]) begin
        done_select = PLACE_BITS'(i);
      end
    end
  end

  assign done_issue_valid = !done_busy && |place_complete;
  assign done_issue = place_slot[done_select];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_busy <= 1'b0;
      done_place <= '0;
    end else begin
      if (done_issue_valid && done_issue_ready) begin
        done_busy <= 1'b1;
        done_place <= done_select;
      end else if (free) begin
        done_busy <= 1'b0;
      end
    end
  end

  // events

  always_comb begin
    event_inc = '0;
    event_inc[EV_SWEEPS_STARTED] = EVENT_INC_W'(allocate);
    event_inc[EV_SWEEPS_DONE] = EVENT_INC_W'(free);
  end

  // rst reads unknown until rst_n first falls, so the checks wait for a known low
  place_for_every_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(allocate && &place_valid));
  done_only_when_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(free && !done_busy));
  resolve_only_in_flight: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(evict_result_valid && evicts_in_flight == '0));

endmodule
