RTL and bench change of the functional ECO sru_eco1: 28 sweep places in place of 8, and an
eviction port that issues without a place reservation, with an eviction that needs a sweep while no
place is free answered not done at its bank and issued again once a place is free (interface
specification, Eviction without a place reservation). Applied by make to a copy of rtl/ and tb/ in
build/sru_eco1/src/.

--- a/rtl/sru.sv
+++ b/rtl/sru.sv
@@ -246,7 +246,6 @@
   logic [L2_REQ_W-1:0] probe_issue;
   logic probe_result_valid;
   probe_rsp_t probe_result;
-  logic evict_issue_enable;
   logic evict_issue_valid;
   logic evict_issue_ready;
   logic [EVICT_REQ_W-1:0] evict_issue;
@@ -267,6 +266,9 @@
     .issue_valid(fill_issue_valid),
     .issue_ready(fill_issue_ready),
     .issue_data(fill_issue),
+    .answer_valid(1'b0),
+    .answer_wait(1'b0),
+    .retry_enable(1'b0),
     .result_valid(fill_result_valid),
     .result_data(fill_result),
     .rsp_valid(fill_rsp_valid),
@@ -290,6 +292,9 @@
     .issue_valid(probe_issue_valid),
     .issue_ready(probe_issue_ready),
     .issue_data(probe_issue),
+    .answer_valid(1'b0),
+    .answer_wait(1'b0),
+    .retry_enable(1'b0),
     .result_valid(probe_result_valid),
     .result_data(probe_result),
     .rsp_valid(probe_rsp_valid),
@@ -297,11 +302,17 @@
     .rsp_data(probe_rsp_data)
   );
 
+  // eviction answers and the free sweep place
+  logic evict_result_valid;
+  logic evict_result_wait;
+  logic place_free;
+
   /* verilator lint_off PINCONNECTEMPTY */
   sru_l2_port #(
     .REQ_W(EVICT_REQ_W),
     .RSP_W(1),
-    .HAS_RESPONSE(1'b0)
+    .HAS_RESPONSE(1'b0),
+    .HAS_RETRY(1'b1)
   ) u_evict_port (
     .clk(clk),
     .rst(rst),
@@ -310,10 +321,13 @@
     .req_valid(evict_req_valid),
     .req_ready(evict_req_ready),
     .req_data(evict_req_data),
-    .issue_enable(evict_issue_enable),
+    .issue_enable(1'b1),
     .issue_valid(evict_issue_valid),
     .issue_ready(evict_issue_ready),
     .issue_data(evict_issue),
+    .answer_valid(evict_result_valid),
+    .answer_wait(evict_result_wait),
+    .retry_enable(place_free),
     .result_valid(1'b0),
     .result_data(1'b0),
     .rsp_valid(),
@@ -326,7 +340,6 @@
 
   replay_t probe_replay;
   install_t probe_install;
-  logic evict_result_valid;
   logic evict_result_sweep;
   ppn_t evict_result_ppn;
   rm_slot_t evict_result_slot;
@@ -334,6 +347,8 @@
   logic done_issue_ready;
   rm_slot_t done_issue;
   logic done_result_valid;
+  logic evict_taken;
+  logic evict_deciding;
 
   // count errors are counted inside the reverse-map crossbar
   /* verilator lint_off PINCONNECTEMPTY */
@@ -355,6 +370,7 @@
     .done_issue_valid(done_issue_valid),
     .done_issue_ready(done_issue_ready),
     .done_issue(done_issue),
+    .place_free(place_free),
     .fill_result_valid(fill_result_valid),
     .fill_result(fill_result),
     .probe_result_valid(probe_result_valid),
@@ -362,11 +378,14 @@
     .probe_replay(probe_replay),
     .probe_install(probe_install),
     .evict_result_valid(evict_result_valid),
+    .evict_result_wait(evict_result_wait),
     .evict_result_error(),
     .evict_result_sweep(evict_result_sweep),
     .evict_result_ppn(evict_result_ppn),
     .evict_result_slot(evict_result_slot),
     .done_result_valid(done_result_valid),
+    .evict_taken(evict_taken),
+    .evict_deciding(evict_deciding),
     .event_inc(unit_events[LOOKUP_PORTS + 1])
   );
   /* verilator lint_on PINCONNECTEMPTY */
@@ -408,11 +427,14 @@
     .rst(rst),
     .scan_en(scan_en),
     .evict_issue(evict_issue_valid && evict_issue_ready),
-    .evict_credit(evict_issue_enable),
     .evict_result_valid(evict_result_valid),
+    .evict_result_wait(evict_result_wait),
     .evict_result_sweep(evict_result_sweep),
     .evict_result_ppn(evict_result_ppn),
     .evict_result_slot(evict_result_slot),
+    .evict_taken(evict_taken),
+    .evict_deciding(evict_deciding),
+    .place_free(place_free),
     .sweep_places(sweep_places),
     .walk_req(walk_req),
     .walk_force(walk_force),
@@ -428,4 +450,34 @@
   // the flow stitches the chains
   assign scan_out = '0;
 
+`ifndef SYNTHESIS
+  // install bound of the sweep
+  // Installs are numbered as they enter their queue, and each place notes how
+  // many had entered before it became valid. None of those may still be
+  // queued when the place is freed, or it could write an entry that names the
+  // freed slot.
+  logic [15:0] installs_queued;
+  logic [SWEEP_PLACES-1:0][15:0] installs_before;
+  logic [15:0] oldest_queued;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      installs_queued <= '0;
+    end else begin
+      installs_queued <= installs_queued + 16'(u_install.install_push);
+      for (int i = 0; i < SWEEP_PLACES; i++) begin
+        if (u_sweep.allocate && int'(u_sweep.allocate_place) == i) begin
+          installs_before[i] <= installs_queued;
+        end
+      end
+    end
+  end
+
+  assign oldest_queued = installs_queued - 16'(u_install.install_count);
+
+  // rst reads unknown until rst_n first falls, so the checks wait for a known low
+  install_within_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    u_sweep.free && !flush_active |-> $signed(oldest_queued - installs_before[u_sweep.done_place]) >= 0);
+`endif
+
 endmodule
--- a/rtl/sru_l2_port.sv
+++ b/rtl/sru_l2_port.sv
@@ -4,6 +4,7 @@
   parameter int REQ_W = L2_REQ_W,
   parameter int RSP_W = FILL_RSP_W,
   parameter bit HAS_RESPONSE = 1'b1,
+  parameter bit HAS_RETRY = 1'b0,
   parameter int REQ_DEPTH = 4,
   parameter int RSP_DEPTH = 8
 ) (
@@ -21,6 +22,13 @@
   input  logic issue_ready,
   output logic [REQ_W-1:0] issue_data,
 
+  // answers to the eviction port, and whether a waiting eviction may issue
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic answer_valid,
+  input  logic answer_wait,
+  input  logic retry_enable,
+  /* verilator lint_on UNUSEDSIGNAL */
+
   // the eviction port has no response side
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic result_valid,
@@ -47,10 +55,12 @@
   logic req_pop;
   logic req_clk;
   logic rsp_credit;
+  logic queue_valid;
+  logic queue_open;
 
   assign req_ready = !rst && !init_active && req_count != REQ_COUNT_W'(REQ_DEPTH);
   assign req_push = req_valid && req_ready;
-  assign req_pop = issue_valid && issue_ready;
+  assign req_pop = queue_valid && issue_ready;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -84,8 +94,86 @@
 
   // in-order issue
 
-  assign issue_valid = req_count != '0 && issue_enable && rsp_credit;
-  assign issue_data = req_entries[req_head];
+  assign queue_valid = req_count != '0 && issue_enable && rsp_credit && queue_open;
+
+  if (HAS_RETRY) begin : gen_retry
+    // Issued evictions are kept in issue order until they are answered. One
+    // answered not done waits at the head, ahead of the request queue, and is
+    // issued again alone once a place is free. Four entries hold an eviction
+    // and the three that can issue before its answer.
+    localparam int KEPT = 4;
+
+    logic [KEPT-1:0][REQ_W-1:0] kept_entries;
+    logic [1:0] kept_head;
+    logic [1:0] kept_tail;
+    logic [2:0] kept_count;
+    logic [1:0] answer_slot;
+    logic [2:0] in_flight;
+    logic [KEPT-1:0] waiting;
+    logic head_out;
+    logic retire;
+    logic retry_valid;
+    logic retry_pop;
+
+    // the head leaves once answered done, in the cycle of its answer or later
+    assign head_out = in_flight != '0 && answer_slot == kept_head;
+    assign retire = kept_count != '0 && (head_out ? answer_valid && !answer_wait : !waiting[kept_head]);
+    assign queue_open = waiting == '0 && !(answer_valid && answer_wait) && (kept_count != 3'(KEPT) || retire);
+
+    assign retry_valid = kept_count != '0 && waiting[kept_head] && in_flight == '0 && retry_enable;
+    assign retry_pop = retry_valid && issue_ready;
+
+    assign issue_valid = queue_valid || retry_valid;
+    assign issue_data = retry_valid ? kept_entries[kept_head] : req_entries[req_head];
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        kept_head <= '0;
+        kept_tail <= '0;
+        kept_count <= '0;
+        answer_slot <= '0;
+        in_flight <= '0;
+        waiting <= '0;
+      end else begin
+        if (req_pop) begin
+          kept_tail <= kept_tail + 1'b1;
+        end
+        if (retire) begin
+          kept_head <= kept_head + 1'b1;
+        end
+        kept_count <= kept_count + 3'(req_pop) - 3'(retire);
+        in_flight <= in_flight + 3'(req_pop || retry_pop) - 3'(answer_valid);
+        // the last answer out leaves the pointer at the next free slot, also
+        // after a retry of the head
+        if (retry_pop) begin
+          answer_slot <= kept_head;
+        end else if (answer_valid) begin
+          answer_slot <= in_flight == 3'd1 ? kept_tail : answer_slot + 1'b1;
+        end
+        if (answer_valid) begin
+          waiting[answer_slot] <= answer_wait;
+        end
+      end
+    end
+
+    // The tail entry is loaded whenever the queue offers its head, since it is
+    // free then, and the grant only moves the tail. These flops take a load
+    // enable rather than a clock gate, so that the change adds no clock gate
+    // to the released clock tree.
+    always_ff @(posedge clk) begin
+      if (queue_valid) begin
+        kept_entries[kept_tail] <= req_entries[req_head];
+      end
+    end
+
+    // rst reads unknown until rst_n first falls, so the checks wait for a known low
+    answer_in_flight: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(answer_valid && in_flight == '0));
+    one_issue_source: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_valid && retry_valid));
+  end else begin : gen_no_retry
+    assign queue_open = 1'b1;
+    assign issue_valid = queue_valid;
+    assign issue_data = req_entries[req_head];
+  end
 
   if (HAS_RESPONSE) begin : gen_response
     logic [RSP_DEPTH-1:0][RSP_W-1:0] rsp_entries;
--- a/rtl/sru_pkg.sv
+++ b/rtl/sru_pkg.sv
@@ -17,7 +17,7 @@
   parameter int SRAM_WIDTH = 128;
 
   parameter int LOOKUP_PORTS = 4;
-  parameter int SWEEP_PLACES = 8;
+  parameter int SWEEP_PLACES = 28;
   parameter int WALK_FORCE_CYCLES = 64;
 
   // one walker for each macro of a remap bank
--- a/rtl/sru_rm_bank.sv
+++ b/rtl/sru_rm_bank.sv
@@ -17,6 +17,7 @@
   input  evict_req_t evict_bus,
   input  rm_slot_t done_bus,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic place_free,
 
   output logic [WB_COUNT_W-1:0] buffer_count,
 
@@ -390,10 +391,12 @@
   // whether an op writes is settled per way before the match arrives
   logic [1:0] way_writes;
 
+  // An eviction that needs a sweep while no place is free writes nothing,
+  // and its answer tells the port to issue it again.
   for (genvar w = 0; w < 2; w++) begin : gen_writes
     assign way_writes[w] = (s2_op[FILL] && live[w] && own[w] && !full[w])
                         || (s2_op[PROBE] && live[w] && !own[w] && !remap[w])
-                        || (s2_op[EVICT] && live[w] && !s2_lines_zero);
+                        || (s2_op[EVICT] && live[w] && !s2_lines_zero && (place_free || lines_below[w] || !remap[w]));
   end
 
   assign write_valid = s2_op[DONE] || fill_install || |(select & way_writes);
@@ -751,6 +754,7 @@
   buffer_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && drain_count == '0 && buffer_count == WB_COUNT_W'(ENTRIES)));
   tail_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(s2_valid && drain_count == '0 && buffer_count == WB_COUNT_W'(ENTRIES)));
   one_request: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant));
+  not_done_writes_nothing: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(evict_empty && hit_remap && !place_free && push));
   no_request_in_init: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(init_active && s1_valid));
 
 endmodule
--- a/rtl/sru_rm_xbar.sv
+++ b/rtl/sru_rm_xbar.sv
@@ -19,6 +19,7 @@
   input  logic done_issue_valid,
   output logic done_issue_ready,
   input  rm_slot_t done_issue,
+  input  logic place_free,
 
   output logic fill_result_valid,
   output fill_rsp_t fill_result,
@@ -27,11 +28,14 @@
   output replay_t probe_replay,
   output install_t probe_install,
   output logic evict_result_valid,
+  output logic evict_result_wait,
   output logic evict_result_error,
   output logic evict_result_sweep,
   output ppn_t evict_result_ppn,
   output rm_slot_t evict_result_slot,
   output logic done_result_valid,
+  output logic evict_taken,
+  output logic evict_deciding,
 
   output logic [EVENTS-1:0][EVENT_INC_W-1:0] event_inc
 );
@@ -209,6 +213,7 @@
       .probe_bus(probe_bus),
       .evict_bus(evict_bus),
       .done_bus(done_bus),
+      .place_free(place_free),
       .buffer_count(buffer_count[b]),
       .fill_result_valid(bank_fill_valid[b]),
       .fill_result(bank_fill[b]),
@@ -268,6 +273,7 @@
 
   logic [3:1] probe_sent;
   logic [3:1] evict_sent;
+  logic place_free_late;
   lookup_req_t probe_shadow2;
   lookup_req_t probe_shadow3;
   ppn_t evict_shadow2;
@@ -278,9 +284,11 @@
     if (rst) begin
       probe_sent <= '0;
       evict_sent <= '0;
+      place_free_late <= 1'b1;
     end else begin
       probe_sent <= {probe_sent[2:1], probe_issue_ready};
       evict_sent <= {evict_sent[2:1], evict_issue_ready};
+      place_free_late <= place_free;
     end
   end
 
@@ -312,6 +320,13 @@
     end
   end
 
+  // evictions that may hold a place not yet allocated
+  // The one in a result register took a place if it needed a sweep and its
+  // bank saw one free, and the one in stage 2 has no outcome yet.
+
+  assign evict_deciding = evict_sent[2];
+  assign evict_taken = any_evict_sweep && place_free_late;
+
   // result registers
 
   logic probe_cross;
@@ -327,11 +342,13 @@
       fill_result_valid <= 1'b0;
       probe_result_valid <= 1'b0;
       evict_result_valid <= 1'b0;
+      evict_result_wait <= 1'b0;
       done_result_valid <= 1'b0;
     end else begin
       fill_result_valid <= any_fill_valid;
       probe_result_valid <= any_probe_valid;
       evict_result_valid <= any_evict_valid;
+      evict_result_wait <= any_evict_sweep && !place_free_late;
       done_result_valid <= any_done_valid;
     end
   end
@@ -412,8 +429,8 @@
     event_inc[EV_FILL_VICTIMS] = EVENT_INC_W'(fill_result_valid && fill_result.victim);
     event_inc[EV_PROBES] = EVENT_INC_W'(probe_result_valid);
     event_inc[EV_SYNONYMS] = EVENT_INC_W'(probe_result_valid && probe_synonym);
-    event_inc[EV_EVICTIONS] = EVENT_INC_W'(evict_result_valid);
-    event_inc[EV_COUNT_ERRORS] = EVENT_INC_W'(evict_result_valid && evict_result_error);
+    event_inc[EV_EVICTIONS] = EVENT_INC_W'(evict_result_valid && !evict_result_wait);
+    event_inc[EV_COUNT_ERRORS] = EVENT_INC_W'(evict_result_valid && evict_result_error && !evict_result_wait);
     event_inc[EV_CONFLICT_STALLS] = EVENT_INC_W'(stalls);
   end
 
--- a/rtl/sru_sweep.sv
+++ b/rtl/sru_sweep.sv
@@ -6,11 +6,14 @@
   input  logic scan_en,
 
   input  logic evict_issue,
-  output logic evict_credit,
   input  logic evict_result_valid,
+  input  logic evict_result_wait,
   input  logic evict_result_sweep,
   input  ppn_t evict_result_ppn,
   input  rm_slot_t evict_result_slot,
+  input  logic evict_taken,
+  input  logic evict_deciding,
+  output logic place_free,
 
   output sweep_place_t [SWEEP_PLACES-1:0] sweep_places,
 
@@ -40,7 +43,7 @@
   logic free;
   logic [PLACE_BITS-1:0] done_place;
 
-  assign allocate = evict_result_valid && evict_result_sweep;
+  assign allocate = evict_result_valid && evict_result_sweep && !evict_result_wait;
 
   always_comb begin
     allocate_place = '0;
@@ -67,9 +70,9 @@
     end
   end
 
-  // eviction reservations
-  // an eviction issues only while free places exceed evictions in flight,
-  // because each of them may start a sweep
+  // free place for the bank deciding an eviction
+  // The outcome of the eviction in stage 2 comes too late for this register,
+  // so that eviction counts as taking a place whatever it does.
 
   logic [PLACE_COUNT_W-1:0] free_places;
   logic [PLACE_COUNT_W-1:0] evicts_in_flight;
@@ -79,21 +82,15 @@
   assign free_places_next = free_places - PLACE_COUNT_W'(allocate) + PLACE_COUNT_W'(free);
   assign evicts_resolved_next = evicts_in_flight - PLACE_COUNT_W'(evict_result_valid);
 
-  // The credit is registered with both outcomes of this cycle's issue
-  // compared ahead, because the issue is the late arbitration result.
   always_ff @(posedge clk) begin
     if (rst) begin
       free_places <= PLACE_COUNT_W'(SWEEP_PLACES);
       evicts_in_flight <= '0;
-      evict_credit <= 1'b1;
+      place_free <= 1'b1;
     end else begin
       free_places <= free_places_next;
       evicts_in_flight <= evicts_resolved_next + PLACE_COUNT_W'(evict_issue);
-      if (evict_issue) begin
-        evict_credit <= free_places_next > evicts_resolved_next + 1'b1;
-      end else begin
-        evict_credit <= free_places_next > evicts_resolved_next;
-      end
+      place_free <= free_places_next > PLACE_COUNT_W'(evict_taken) + PLACE_COUNT_W'(evict_deciding);
     end
   end
 
@@ -195,18 +192,60 @@
 
   logic done_busy;
   logic [PLACE_BITS-1:0] done_select;
+  logic [SWEEP_PLACES-1:0] complete_seen;
+
+  // Each place's completion is registered ahead of the select, which keeps
+  // the AND over the walkers out of the done request's path into the bank
+  // arbiters. A place that its done write frees at an edge is not complete
+  // after that edge.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      complete_seen <= '0;
+    end else begin
+      for (int i = 0; i < SWEEP_PLACES; i++) begin
+        complete_seen[i] <= place_complete[i] && !(free && done_place == PLACE_BITS'(i));
+      end
+    end
+  end
+
+  // The next place to free is picked a cycle ahead, which keeps the select
+  // over every place out of the done request's path into the bank arbiters.
+  // The pick skips the place whose done write is in flight, so a pick taken
+  // at the edge that frees that place is never the freed place.
+  logic [SWEEP_PLACES-1:0] done_candidates;
+  logic done_pick_valid;
+  logic [PLACE_BITS-1:0] done_pick;
+  rm_slot_t done_pick_slot;
+
+  always_comb begin
+    for (int i = 0; i < SWEEP_PLACES; i++) begin
+      done_candidates[i] = complete_seen[i] && !(done_busy && done_place == PLACE_BITS'(i));
+    end
+  end
 
   always_comb begin
     done_select = '0;
     for (int i = SWEEP_PLACES - 1; i >= 0; i--) begin
-      if (place_complete[i]) begin
+      if (done_candidates[i]) begin
         done_select = PLACE_BITS'(i);
       end
     end
   end
 
-  assign done_issue_valid = !done_busy && |place_complete;
-  assign done_issue = place_slot[done_select];
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      done_pick_valid <= 1'b0;
+      done_pick <= '0;
+      done_pick_slot <= '0;
+    end else begin
+      done_pick_valid <= |done_candidates;
+      done_pick <= done_select;
+      done_pick_slot <= place_slot[done_select];
+    end
+  end
+
+  assign done_issue_valid = !done_busy && done_pick_valid;
+  assign done_issue = done_pick_slot;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -215,7 +254,7 @@
     end else begin
       if (done_issue_valid && done_issue_ready) begin
         done_busy <= 1'b1;
-        done_place <= done_select;
+        done_place <= done_pick;
       end else if (free) begin
         done_busy <= 1'b0;
       end
@@ -233,6 +272,8 @@
   // rst reads unknown until rst_n first falls, so the checks wait for a known low
   place_for_every_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(allocate && &place_valid));
   done_only_when_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(free && !done_busy));
+  done_of_complete_place: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(done_issue_valid && !place_complete[done_pick]));
   resolve_only_in_flight: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(evict_result_valid && evicts_in_flight == '0));
+  sweeps_within_places: assert property (@(posedge clk) disable iff (rst !== 1'b0) free_places >= PLACE_COUNT_W'(allocate) + PLACE_COUNT_W'(evict_taken));
 
 endmodule
--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -166,12 +166,14 @@
   } way_t;
 
   // event counts that depend on the grant order are kept as ranges, so that states
-  // which differ only in them merge
+  // which differ only in them merge. waits holds the evictions that were answered not done
+  // and have yet to take effect.
   class candidate;
     way_t ways [2];
     int nf;
     int np;
     int ne;
+    int waits [$];
     int done;
     int errors_low;
     int errors_high;
@@ -187,6 +189,7 @@
       other.nf = nf;
       other.np = np;
       other.ne = ne;
+      other.waits = waits;
       other.done = done;
       other.errors_low = errors_low;
       other.errors_high = errors_high;
@@ -220,6 +223,7 @@
     function string signature();
       string text;
       text = $sformatf("%h.%h.%0d.%0d.%0d.%0d", ways[0], ways[1], nf, np, ne, done);
+      foreach (waits[i]) text = {text, $sformatf("w%0d", waits[i])};
       foreach (fill_pred[i]) text = {text, $sformatf(":%h", fill_pred[i])};
       text = {text, "/"};
       foreach (probe_pred[i]) text = {text, $sformatf(":%h%h", probe_pred[i], probe_gen[i])};
@@ -235,6 +239,7 @@
     longint probe_accept [$];
     evict_req_t evicts [$];
     longint evict_accept [$];
+    longint evict_number [$];
     int fill_base;
     int probe_base;
     int evict_base;
@@ -356,14 +361,21 @@
         end
       end
     end
-    c.ne++;
+  endfunction
+
+  // an eviction that would start a sweep may find no free place, and is then answered not done
+  function automatic bit needs_place(candidate c, evict_req_t r);
+    int w;
+    w = find_way(c, r.ppn);
+    return w >= 0 && c.ways[w].state == RM_LIVE && r.lines != 0 && r.lines >= c.ways[w].count && c.ways[w].has_remap;
   endfunction
 
   function automatic bit has_next(rm_set s, candidate c, int op, longint limit);
     case (op)
       OP_FILL: return c.nf < s.fill_base + s.fills.size() && s.fill_accept[c.nf - s.fill_base] <= limit;
       OP_PROBE: return c.np < s.probe_base + s.probes.size() && s.probe_accept[c.np - s.probe_base] <= limit;
-      default: return c.ne < s.evict_base + s.evicts.size() && s.evict_accept[c.ne - s.evict_base] <= limit;
+      default: return c.ne < s.evict_base + s.evicts.size() && s.evict_accept[c.ne - s.evict_base] <= limit
+                      && !(c.waits.size() > 0 && s.evict_number[c.ne - s.evict_base] > s.evict_number[c.waits[0] - s.evict_base] + 3);
     endcase
   endfunction
 
@@ -371,42 +383,57 @@
     case (op)
       OP_FILL: apply_fill(c, s.fills[c.nf - s.fill_base], s.fill_gen[c.nf - s.fill_base]);
       OP_PROBE: apply_probe(c, s.probes[c.np - s.probe_base]);
-      default: apply_evict(c, s.evicts[c.ne - s.evict_base], s.evict_accept[c.ne - s.evict_base]);
+      default: begin
+        apply_evict(c, s.evicts[c.ne - s.evict_base], s.evict_accept[c.ne - s.evict_base]);
+        c.ne++;
+      end
     endcase
   endfunction
 
+  // a drain waits until every eviction has taken effect, waiting ones included
+  bit settle_waits = 1'b0;
+
   function automatic bit at_goal(candidate c, int op, int target);
     case (op)
       OP_FILL: return c.nf > target;
       OP_PROBE: return c.np > target;
-      default: return c.ne > target;
+      default: return c.ne > target && !(settle_waits && c.waits.size() > 0);
     endcase
   endfunction
 
   // every state is advanced through each interleaving of the other ports' pending operations
   // and sweep completions, in order of depth so that equal states merge before either grows.
   // another port's operation can come first only if it was accepted by limit, and a sweep
-  // lasts at least one visit per remap row
+  // lasts at least one visit per remap row. An eviction that needs a sweep may also be answered
+  // not done. It then takes effect at any later point, in port order with the other waiting
+  // ones, and only the three evictions that the port accepted after it may come first, since
+  // no more can issue before its answer. The port's queue and those three bound the waiting
+  // evictions to four.
+  candidate layer [int][$];
+  candidate seen [string];
+
+  function automatic void offer(candidate n, int op, int target);
+    string sig;
+    sig = n.signature();
+    if (seen.exists(sig)) begin
+      seen[sig].widen(n);
+    end else begin
+      seen[sig] = n;
+      if (at_goal(n, op, target)) settled.push_back(n);
+      else layer[n.depth()].push_back(n);
+    end
+  endfunction
+
   function automatic void settle(rm_set s, int op, int target, longint limit);
-    candidate layer [int][$];
-    candidate seen [string];
     candidate c;
     candidate n;
-    string sig;
     int nodes;
     int depth;
     nodes = 0;
     settled.delete();
-    foreach (s.cands[i]) begin
-      sig = s.cands[i].signature();
-      if (seen.exists(sig)) begin
-        seen[sig].widen(s.cands[i]);
-      end else begin
-        seen[sig] = s.cands[i];
-        if (at_goal(s.cands[i], op, target)) settled.push_back(s.cands[i]);
-        else layer[s.cands[i].depth()].push_back(s.cands[i]);
-      end
-    end
+    layer.delete();
+    seen.delete();
+    foreach (s.cands[i]) offer(s.cands[i], op, target);
     while (layer.first(depth)) begin
       c = layer[depth].pop_front();
       if (layer[depth].size() == 0) layer.delete(depth);
@@ -420,28 +447,27 @@
         if (has_next(s, c, kind, kind == op ? 64'h7fffffffffffffff : limit)) begin
           n = c.copy();
           step(s, n, kind);
-          sig = n.signature();
-          if (seen.exists(sig)) begin
-            seen[sig].widen(n);
-          end else begin
-            seen[sig] = n;
-            if (at_goal(n, op, target)) settled.push_back(n);
-            else layer[n.depth()].push_back(n);
+          offer(n, op, target);
+          if (kind == OP_EVICT && c.waits.size() < 4 && needs_place(c, s.evicts[c.ne - s.evict_base])) begin
+            n = c.copy();
+            n.waits.push_back(c.ne);
+            n.ne++;
+            offer(n, op, target);
           end
         end
       end
+      if (c.waits.size() > 0) begin
+        n = c.copy();
+        apply_evict(n, s.evicts[c.waits[0] - s.evict_base], s.evict_accept[c.waits[0] - s.evict_base]);
+        void'(n.waits.pop_front());
+        offer(n, op, target);
+      end
       for (int w = 0; w < 2; w++) begin
         if (c.ways[w].state == RM_SWEEP && cycle >= longint'(c.ways[w].swept_at) + SWEEP_MIN_CYCLES) begin
           n = c.copy();
           n.ways[w] = '0;
           n.done++;
-          sig = n.signature();
-          if (seen.exists(sig)) begin
-            seen[sig].widen(n);
-          end else begin
-            seen[sig] = n;
-            layer[n.depth()].push_back(n);
-          end
+          offer(n, op, target);
         end
       end
     end
@@ -452,7 +478,10 @@
     int lowest;
     bit live;
     lowest = s.evict_base + s.evicts.size();
-    foreach (s.cands[i]) if (s.cands[i].ne < lowest) lowest = s.cands[i].ne;
+    foreach (s.cands[i]) begin
+      if (s.cands[i].ne < lowest) lowest = s.cands[i].ne;
+      foreach (s.cands[i].waits[k]) if (s.cands[i].waits[k] < lowest) lowest = s.cands[i].waits[k];
+    end
     while (s.fill_base < s.obs_fill) begin
       void'(s.fills.pop_front());
       void'(s.fill_gen.pop_front());
@@ -467,6 +496,7 @@
     while (s.evict_base < lowest) begin
       void'(s.evicts.pop_front());
       void'(s.evict_accept.pop_front());
+      void'(s.evict_number.pop_front());
       s.evict_base++;
     end
     // a generation also lives on in any order that has yet to apply the fill that makes it
@@ -548,7 +578,7 @@
 
   function automatic void model_force_evict(rm_set s, int target);
     bit all_done = 1'b1;
-    foreach (s.cands[i]) if (s.cands[i].ne <= target) all_done = 1'b0;
+    foreach (s.cands[i]) if (!at_goal(s.cands[i], OP_EVICT, target)) all_done = 1'b0;
     if (all_done) return;
     settle(s, OP_EVICT, target, 64'h7fffffffffffffff);
     s.cands = settled;
@@ -571,9 +601,11 @@
   endfunction
 
   function automatic void model_force_all();
+    settle_waits = 1'b1;
     foreach (sets[id]) begin
       if (sets[id].evicts.size() > 0) model_force_evict(sets[id], sets[id].evict_base + sets[id].evicts.size() - 1);
     end
+    settle_waits = 1'b0;
   endfunction
 
   // remap table model, each probe synonym a possible install
@@ -1077,8 +1109,9 @@
     accepted_probes++;
   endtask
 
-  // an eviction has certainly taken effect once six later ones were accepted, because
-  // the eviction queue holds four and the bank resolves it two cycles after the grant
+  // an eviction has certainly been answered once six later ones were accepted, because the
+  // eviction queue holds four and the answer comes four cycles after the grant. One that was
+  // answered not done is kept among the waiting evictions of the model.
   task automatic take_evict_request();
     rm_set s;
     force_t f;
@@ -1086,6 +1119,7 @@
     evict_order.push_back('{due: 0, set_id: set_id_of(evict_cur.req.ppn), index: s.evict_base + s.evicts.size()});
     s.evicts.push_back(evict_cur.req);
     s.evict_accept.push_back(cycle);
+    s.evict_number.push_back(accepted_evictions);
     if (evict_cur.tag != 0) evict_accepted[evict_cur.tag] = cycle;
     if (evict_order.size() > 6) begin
       f = evict_order.pop_front();
@@ -1640,6 +1674,18 @@
     return tag;
   endfunction
 
+  // lookups kept waiting on the first half of one remap bank, so that its walker gets only
+  // forced slots there
+  int saturated_bank = -1;
+
+  always @(posedge clk) begin
+    if (saturated_bank >= 0) begin
+      for (int p = 0; p < LOOKUP_PORTS; p++) begin
+        while (lookup_queue[p].size() < 2) void'(push_lookup(p, key_in_half(saturated_bank, 0, $urandom_range(1))));
+      end
+    end
+  end
+
   task automatic wait_fill(int tag, output fill_rsp_t rsp);
     int waited = 0;
     while (!fill_answer.exists(tag) && waited < 20000) begin
@@ -2040,7 +2086,13 @@
     finish_run("busy_half");
   end
 
-  initial if (!(test_name() inside {"workload", "same_page", "victims", "sweeps", "backpressure", "registers", "resets", "walker", "stalls", "idle_half", "busy_half"})) begin
+  initial if (test_name() == "waiting") begin
+    start_test();
+    test_waiting();
+    finish_run("waiting");
+  end
+
+  initial if (!(test_name() inside {"workload", "same_page", "victims", "sweeps", "backpressure", "registers", "resets", "walker", "stalls", "idle_half", "busy_half", "waiting"})) begin
     start_test();
     fail($sformatf("unknown test %s", test_name()));
     finish_run(test_name());
--- a/tb/sru_tb_tests.svh
+++ b/tb/sru_tb_tests.svh
@@ -1403,3 +1403,229 @@
     drain(900);
     check_counters("busy half");
   endtask
+
+  // a ppn in a reverse-map set that no request has used yet
+  bit sets_taken [int];
+
+  function automatic ppn_t fresh_ppn();
+    ppn_t p;
+    do p = random_ppn(); while (sets.exists(set_id_of(p)) || sets_taken.exists(set_id_of(p)));
+    sets_taken[set_id_of(p)] = 1'b1;
+    return p;
+  endfunction
+
+  // synonym pages with lines under their leading pages, then the alias of each installed
+  task automatic add_remapped_pages(int count, int lines, ref int pages [$]);
+    int first;
+    first = pages.size();
+    for (int i = 0; i < count; i++) begin
+      pages.push_back(add_synonym_page(fresh_ppn()));
+      repeat (lines) void'(push_fill(page_ppn[pages[$]], page_owner[pages[$]]));
+    end
+    drain(20);
+    for (int i = first; i < pages.size(); i++) void'(push_probe(page_ppn[pages[i]], page_second[pages[i]]));
+    drain(30);
+  endtask
+
+  task automatic read_event(int k, output logic [31:0] value);
+    reg_read(counter_address(k), value);
+  endtask
+
+  task automatic event_expect(int k, logic [31:0] expected, string what);
+    logic [31:0] value;
+    read_event(k, value);
+    checks_register++;
+    if (value != expected) fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, k, value, expected));
+  endtask
+
+  // Places taken again in quick succession while a long sweep holds another place and a saturated
+  // remap bank forces its walker, so that synonym installs to that bank back up in their queue.
+  // Every install queued before a place became valid must have left when the place is freed.
+  task automatic sweeps_beside_installs();
+    int hot;
+    int first [$];
+    int live [4];
+    int swept [$];
+    key_t aliases [$];
+    int next;
+    int turn;
+    logic [31:0] done;
+
+    hot = $urandom_range(REMAP_BANKS - 1);
+    read_event(EV_SWEEPS_DONE, done);
+    add_remapped_pages(1, 1, first);
+    evict_now(page_ppn[first[0]], 1);
+    wait_sweeps_done(done + 1, "first sweep");
+
+    for (int i = 0; i < 4; i++) begin
+      live[i] = add_page(fresh_ppn(), random_key(), random_key());
+      void'(push_fill(page_ppn[live[i]], page_owner[live[i]]));
+    end
+    add_remapped_pages(128, 1, swept);
+    foreach (swept[i]) aliases.push_back(page_second[swept[i]]);
+
+    // two sweeps at once, so that one takes a place that has not been used before, then one
+    // every six cycles
+    saturated_bank = hot;
+    wait_cycles(100);
+    next = 0;
+    turn = 0;
+    for (int step = 0; step < 900; step++) begin
+      if (probe_queue.size() < 2) begin
+        void'(push_probe(page_ppn[live[turn]], key_in_bank(hot)));
+        turn = (turn + 1) % 4;
+      end
+      while (next < swept.size() && (next < 2 || step >= 6 * (next - 1))) begin
+        void'(push_evict(page_ppn[swept[next]], 1));
+        page_lines[swept[next]] = 0;
+        next++;
+      end
+      @(posedge clk);
+    end
+    saturated_bank = -1;
+    wait_sweeps_done(done + 1 + swept.size(), "sweeps beside installs");
+    drain(30);
+    lookups_expect(aliases, 1'b0, '{'0}, "alias of a page swept beside installs");
+  endtask
+
+  // An eviction that needs a sweep while every place is held is answered not done and waits
+  // ahead of the queued evictions until a place is freed. Fills and probes of its page meanwhile
+  // see it live, and the evictions issued right after it take effect first.
+  task automatic test_waiting();
+    int hot;
+    int holders [$];
+    int waiting [$];
+    int fed;
+    int probed;
+    int issued;
+    int queued;
+    int issued_partner;
+    int queued_partner;
+    int issued_spare;
+    int queued_spare;
+    int bank;
+    int set;
+    int tag;
+    key_t alias_key;
+    logic [31:0] started;
+    logic [31:0] done;
+    logic [31:0] errors_base;
+    logic [31:0] evictions_base;
+    logic [31:0] value;
+    longint freed_at;
+    watchdog_cycles = 90000;
+
+    sweeps_beside_installs();
+    drain(900);
+
+    // eight pages to hold every place, two pages whose last evictions will wait, one page
+    // evicted right after them and one evicted while they wait, each sharing its set with a
+    // fuller page and a spare page whose fill shows whether the evicted way is free
+    add_remapped_pages(SWEEP_PLACES, 1, holders);
+    add_remapped_pages(1, 3, waiting);
+    add_remapped_pages(1, 2, waiting);
+    fed = waiting[0];
+    probed = waiting[1];
+    bank = $urandom_range(RM_BANKS - 1);
+    set = $urandom_range((1 << RM_SET_BITS) - 1);
+    issued = add_page(ppn_in_set(bank, set), random_key(), random_key());
+    issued_partner = add_page(ppn_in_set(bank, set), random_key(), random_key());
+    issued_spare = add_page(ppn_in_set(bank, set), random_key(), random_key());
+    do begin
+      bank = $urandom_range(RM_BANKS - 1);
+      set = $urandom_range((1 << RM_SET_BITS) - 1);
+    end while (bank * (1 << RM_SET_BITS) + set == set_id_of(page_ppn[issued]));
+    queued = add_page(ppn_in_set(bank, set), random_key(), random_key());
+    queued_partner = add_page(ppn_in_set(bank, set), random_key(), random_key());
+    queued_spare = add_page(ppn_in_set(bank, set), random_key(), random_key());
+    fill_times(page_ppn[issued], page_owner[issued], 2);
+    fill_times(page_ppn[issued_partner], page_owner[issued_partner], 10);
+    fill_times(page_ppn[queued], page_owner[queued], 2);
+    fill_times(page_ppn[queued_partner], page_owner[queued_partner], 10);
+    drain(30);
+    read_event(EV_SWEEPS_STARTED, started);
+    read_event(EV_SWEEPS_DONE, done);
+    read_event(EV_COUNT_ERRORS, errors_base);
+    read_event(EV_EVICTIONS, evictions_base);
+
+    // seven places held by sweeps that a saturated remap bank keeps long
+    hot = $urandom_range(REMAP_BANKS - 1);
+    saturated_bank = hot;
+    wait_cycles(50);
+    for (int i = 0; i < SWEEP_PLACES - 1; i++) begin
+      tag = push_evict(page_ppn[holders[i]], 1);
+      page_lines[holders[i]] = 0;
+    end
+    wait_evict(tag);
+    wait_cycles(20);
+    event_expect(EV_SWEEPS_STARTED, started + SWEEP_PLACES - 1, "seven sweeps");
+
+    // the last place goes to the first of two evictions that need it, the second and the third
+    // wait, with one more line than the page holds in the third, and the fourth needs no place
+    void'(push_evict(page_ppn[holders[SWEEP_PLACES - 1]], 1));
+    void'(push_evict(page_ppn[fed], 3));
+    void'(push_evict(page_ppn[probed], 3));
+    tag = push_evict(page_ppn[issued], 2);
+    page_lines[holders[SWEEP_PLACES - 1]] = 0;
+    page_lines[fed] = 0;
+    page_lines[probed] = 0;
+    page_lines[issued] = 0;
+    wait_evict(tag);
+    wait_cycles(30);
+    event_expect(EV_SWEEPS_STARTED, started + SWEEP_PLACES, "sweeps with two evictions waiting");
+    event_expect(EV_COUNT_ERRORS, errors_base, "count errors while an eviction with too many lines waits");
+    event_expect(EV_EVICTIONS, evictions_base + SWEEP_PLACES + 1, "evictions while two wait");
+
+    // the eviction issued right after the waiting ones has freed its way
+    fill_expect(page_ppn[issued_spare], page_owner[issued_spare], 1'b0, page_ppn[issued_spare],
+                "fill beside a page evicted behind a waiting eviction");
+
+    // one accepted while they wait stays behind them, so its way still holds the page
+    tag = push_evict(page_ppn[queued], 2);
+    page_lines[queued] = 0;
+    wait_evict(tag);
+    wait_cycles(30);
+    fill_expect(page_ppn[queued_spare], page_owner[queued_spare], 1'b1, page_ppn[queued],
+                "fill beside a page whose eviction is queued behind a waiting one");
+
+    // a fill of a waiting page adds to its count, and a probe finds it live and installs an alias
+    fill_expect(page_ppn[fed], page_owner[fed], 1'b0, page_ppn[fed], "fill of a page whose eviction waits");
+    do alias_key = random_key(); while (used_rows.exists(remap_index_of_key(alias_key)));
+    used_rows[remap_index_of_key(alias_key)] = 1'b1;
+    probe_expect(page_ppn[probed], alias_key, 1'b1, page_owner[probed], "probe of a page whose eviction waits");
+    wait_cycles(30);
+    lookup_expect(0, alias_key, 1'b1, page_owner[probed], "alias installed while the eviction waits");
+    event_expect(EV_SWEEPS_STARTED, started + SWEEP_PLACES, "sweeps after the fill and probe");
+    event_expect(EV_EVICTIONS, evictions_base + SWEEP_PLACES + 1, "evictions after the fill and probe");
+
+    // once the lookups stop, the sweeps end and both waiting evictions take effect. The fed
+    // page keeps one line, and the probed page starts a sweep with a count error.
+    saturated_bank = -1;
+    freed_at = cycle;
+    do begin
+      read_event(EV_SWEEPS_DONE, value);
+    end while (value == done && cycle - freed_at < 20000);
+    freed_at = cycle;
+    do begin
+      read_event(EV_SWEEPS_STARTED, value);
+    end while (value < started + SWEEP_PLACES + 1 && cycle - freed_at < 2000);
+    checks_register++;
+    if (value != started + SWEEP_PLACES + 1) begin
+      fail($sformatf("waiting eviction: %0d sweeps started %0d cycles after the first sweep ended, expected %0d", value - started,
+                     cycle - freed_at, SWEEP_PLACES + 1));
+    end
+    fill_expect(page_ppn[probed], page_owner[probed], 1'b1, page_ppn[probed], "fill of a page whose waiting eviction started a sweep");
+    event_expect(EV_COUNT_ERRORS, errors_base + 1, "count errors once the waiting evictions took effect");
+    event_expect(EV_EVICTIONS, evictions_base + SWEEP_PLACES + 4, "evictions once the waiting ones took effect");
+    fill_expect(page_ppn[fed], page_owner[fed], 1'b0, page_ppn[fed], "fill of a page whose waiting eviction left one line");
+    fill_expect(page_ppn[queued_spare], page_owner[queued_spare], 1'b0, page_ppn[queued_spare],
+                "fill beside a page whose queued eviction followed the waiting ones");
+
+    // the sweep of the probed page clears the alias that was installed while it waited
+    wait_sweeps_done(done + SWEEP_PLACES + 1, "sweeps with the waiting eviction");
+    drain(30);
+    lookup_expect(1, alias_key, 1'b0, '0, "alias of a page swept after its eviction waited");
+    fill_expect(page_ppn[probed], page_owner[probed], 1'b0, page_ppn[probed], "fill once the waiting eviction's sweep ended");
+    drain(900);
+    check_counters("waiting");
+  endtask
