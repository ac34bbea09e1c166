  // power-on reset of both domains
  task automatic reset_start();
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(period_ns * 2);
    judged = 1'b1;
    #(reg_period_ns * 6);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clear_event_counts();
    wait_ready();
  endtask

  task automatic finish_run(string test);
    drain(50);
    if (replay_expected.size() > 0) fail($sformatf("%0d replays were never sent", replay_expected.size()));
    $display("checks: %0d lookup, %0d fill, %0d probe, %0d replay, %0d register, %0d protocol, %0d reset",
             checks_lookup, checks_fill, checks_probe, checks_replay, checks_register, checks_protocol, checks_reset);
    $display("model: %0d states visited, at most %0d for one answer", model_nodes, model_widest);
    $display("test %s: %0d cycles, %0d lookups and %0d reverse-map operations accepted", test, cycle,
             accepted_lookups, accepted_l2);
    if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  // throughput, worst lookup latency and power activity
  task automatic test_workload();
    lookup_rsp_t rsp;
    int tag;
    longint first_cycle;
    longint first_lookups;
    longint first_l2;
    longint first_fills;
    longint first_probes;
    longint first_evictions;
    longint first_answers;
    longint first_synonyms;
    longint second_start;
    longint second_lookups;
    longint second_l2;
    longint second_answers;
    longint second_synonyms;
    longint dropped [2];
    longint read_at;
    int window;
    window = 4000;
    watchdog_cycles = 40000;
    fill_pool(3000);

    // one lookup at a time, every bank from every port
    measure_latency = 1'b1;
    for (int p = 0; p < LOOKUP_PORTS; p++) begin
      for (int b = 0; b < REMAP_BANKS; b++) begin
        tag = push_lookup(p, key_in_bank(b));
        wait_lookup(tag, rsp);
        wait_cycles(3);
      end
    end
    measure_latency = 1'b0;
    $display("FIGURE lookup_latency_cycles %0d", worst_latency);

    // every port offered a request in every cycle
    fill_second_pct = 3;
    if (!$value$plusargs("synonym_pct=%d", probe_second_pct)) probe_second_pct = 0;
    probe_second_held = 1'b1;
    evict_max_lines = 8;
    traffic(100, 100, 100, 100);
    wait_cycles(800);
    first_cycle = cycle;
    first_lookups = accepted_lookups;
    first_l2 = accepted_l2;
    first_fills = accepted_fills;
    first_probes = accepted_probes;
    first_evictions = accepted_evictions;
    wait_cycles(window);
    $display("per cycle: %.3f fills, %.3f probes, %.3f evictions", real'(accepted_fills - first_fills) / window,
             real'(accepted_probes - first_probes) / window, real'(accepted_evictions - first_evictions) / window);
    $display("FIGURE lookups_per_cycle %.3f", real'(accepted_lookups - first_lookups) / window);
    $display("FIGURE reverse_ops_per_cycle %.3f", real'(accepted_l2 - first_l2) / window);
    drain(100);

    // the same traffic with 5% of probes under the second name
    // The share of probes answered synonym climbs for many thousand cycles after the switch, because
    // a marked page keeps has_remap until all its lines are evicted, so the window waits for that.
    if (!$value$plusargs("steady_synonym_pct=%d", steady_pct)) steady_pct = 5;
    probe_second_pct = steady_pct;
    traffic(100, 100, 100, 100);
    second_start = cycle + SYN5_WARMUP;
    steady_start = second_start;
    fork
      begin
        if (!report_steady) begin
          wait (cycle >= second_start - READ_LEAD);
          read_counter(EV_INSTALLS_DROPPED, dropped[0], read_at);
          wait (cycle >= second_start + window - READ_LEAD);
          read_counter(EV_INSTALLS_DROPPED, dropped[1], read_at);
        end
      end
      begin
        wait_cycles(SYN5_WARMUP);
        first_lookups = accepted_lookups;
        first_l2 = accepted_l2;
        first_answers = probe_answers_total;
        first_synonyms = synonyms_total;
        wait_cycles(window);
        second_lookups = accepted_lookups - first_lookups;
        second_l2 = accepted_l2 - first_l2;
        second_answers = probe_answers_total - first_answers;
        second_synonyms = synonyms_total - first_synonyms;
      end
    join
    $display("FIGURE lookups_per_cycle_syn%0d %.3f", steady_pct, real'(second_lookups) / window);
    $display("FIGURE reverse_ops_per_cycle_syn%0d %.3f", steady_pct, real'(second_l2) / window);
    if (!report_steady) $display("at %0d%% synonym probes: %0d installs dropped", steady_pct, dropped[1] - dropped[0]);
    $display("at %0d%% synonym probes: %0d of %0d probes answered synonym", steady_pct, second_synonyms, second_answers);
    drain(100);
  endtask

  // fills, probes and evictions to one page in the same cycles, and the probe-install-replay loop
  task automatic test_same_page();
    int first;
    int p;
    int bursts;
    int synonym_pages [$];
    int bank;
    int set;
    ppn_t ppn;
    probe_rsp_t probe;
    lookup_rsp_t rsp;
    int tag;
    watchdog_cycles = 30000;

    // pairs of pages that share a set
    first = page_ppn.size();
    for (int i = 0; i < 10; i++) begin
      ppn = random_ppn();
      bank = rm_bank_of(ppn);
      set = rm_set_of(ppn);
      void'(add_synonym_page(ppn));
      void'(add_synonym_page(ppn_in_set(bank, set)));
    end
    pool_first = first;

    // bursts on all three L2 ports to one page
    for (bursts = 0; bursts < 400; bursts++) begin
      p = $urandom_range(page_ppn.size() - 1, first);
      repeat ($urandom_range(3)) void'(push_fill(page_ppn[p], $urandom_range(9) == 0 ? page_second[p] : page_owner[p]));
      repeat ($urandom_range(3)) void'(push_probe(page_ppn[p], $urandom_range(2) == 0 ? page_owner[p] : page_second[p]));
      repeat ($urandom_range(2)) void'(push_evict(page_ppn[p], $urandom_range(2)));
      if ($urandom_range(3) == 0) void'(push_lookup($urandom_range(LOOKUP_PORTS - 1), page_second[p]));
      wait_cycles($urandom_range(6, 1));
    end
    drain(20);

    // probe, install, replay, then the alias lookup answers with the leading page
    first = page_ppn.size();
    for (int i = 0; i < 8; i++) synonym_pages.push_back(add_synonym_page(random_ppn()));
    foreach (synonym_pages[i]) fill_times(page_ppn[synonym_pages[i]], page_owner[synonym_pages[i]], 2);
    foreach (synonym_pages[i]) begin
      p = synonym_pages[i];
      tag = push_probe(page_ppn[p], page_second[p]);
      void'(push_lookup(i % LOOKUP_PORTS, page_second[p]));
      wait_probe(tag, probe);
      checks_probe++;
      if (!probe.synonym || {probe.asid, probe.vpn} != page_owner[p]) begin
        fail($sformatf("probe of page %h under its second name was not answered as a synonym", page_ppn[p]));
      end
    end
    drain(30);
    foreach (synonym_pages[i]) begin
      p = synonym_pages[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b1, page_owner[p], "alias lookup after a synonym probe");
      fill_expect(page_ppn[p], page_second[p], 1'b1, page_ppn[p], "fill under the alias of a live page");
      probe_expect(page_ppn[p], page_owner[p], 1'b0, '0, "probe under the leading page");
    end

    // back-to-back bursts on the synonym pages with random ready
    pool_first = first;
    readies(READY_RANDOM);
    ready_pct = 70;
    probe_second_pct = 50;
    evict_max_lines = 2;
    traffic(40, 60, 60, 30);
    wait_cycles(3000);
    drain(900);
    check_counters("same page");
  endtask

  // victims, refusals, full sets, count 64, underflow, evictions to pages under sweep
  task automatic test_victims();
    int bank;
    int set;
    int a, b, c, d, g, h, s1, s2, s3;
    int pair [2];
    longint evicted;
    watchdog_cycles = 40000;
    bank = $urandom_range(RM_BANKS - 1);
    set = $urandom_range((1 << RM_SET_BITS) - 1);
    a = add_synonym_page(ppn_in_set(bank, set));
    b = add_synonym_page(ppn_in_set(bank, set));
    c = add_synonym_page(ppn_in_set(bank, set));
    d = add_synonym_page(ppn_in_set(bank, set));

    // the smaller count is the victim
    fill_times(page_ppn[a], page_owner[a], 5);
    fill_expect(page_ppn[a], page_owner[a], 1'b0, page_ppn[a], "sixth fill of a live page");
    fill_times(page_ppn[b], page_owner[b], 2);
    fill_expect(page_ppn[c], page_owner[c], 1'b1, page_ppn[b], "fill to a full set");
    wait_cycles(30);
    fill_expect(page_ppn[c], page_owner[c], 1'b0, page_ppn[c], "fill after the victim was evicted");

    // way 0 is the victim on equal counts
    fill_times(page_ppn[c], page_owner[c], 5);
    fill_expect(page_ppn[d], page_owner[d], 1'b1, page_ppn[a], "fill to a full set with equal counts");
    wait_cycles(30);
    fill_expect(page_ppn[d], page_owner[d], 1'b0, page_ppn[d], "fill after the tied victim was evicted");

    // count 64, then a refusal
    fill_times(page_ppn[d], page_owner[d], 63);
    fill_expect(page_ppn[d], page_owner[d], 1'b1, page_ppn[d], "fill of a page at count 64");
    evict_now(page_ppn[d], 64);

    // live under another page
    fill_expect(page_ppn[c], page_second[c], 1'b1, page_ppn[c], "fill under another virtual page");

    // underflow frees the way, and the set takes a fill again
    evict_now(page_ppn[c], 9);
    wait_cycles(10);
    fill_expect(page_ppn[b], page_owner[b], 1'b0, page_ppn[b], "fill to a set after an underflow");

    // evictions of a page under sweep, of an absent page, and of zero lines
    g = add_synonym_page(random_ppn());
    fill_times(page_ppn[g], page_owner[g], 2);
    probe_expect(page_ppn[g], page_second[g], 1'b1, page_owner[g], "probe that sets has_remap");
    evict_now(page_ppn[g], 2);
    evicted = cycle;
    evict_now(page_ppn[g], 1);
    evict_now(page_ppn[g], 0);
    fill_expect(page_ppn[g], page_owner[g], 1'b1, page_ppn[g], "fill of a page under sweep");
    if (cycle - evicted > 200) fail("the refusal of a page under sweep came too late to prove the sweep state");
    h = add_synonym_page(random_ppn());
    evict_now(page_ppn[h], 1);
    evict_now(page_ppn[b], 0);

    // both ways under sweep, then free once the sweeps are done
    bank = $urandom_range(RM_BANKS - 1);
    set = $urandom_range((1 << RM_SET_BITS) - 1);
    s1 = add_synonym_page(ppn_in_set(bank, set));
    s2 = add_synonym_page(ppn_in_set(bank, set));
    s3 = add_synonym_page(ppn_in_set(bank, set));
    fill_times(page_ppn[s1], page_owner[s1], 1);
    fill_times(page_ppn[s2], page_owner[s2], 1);
    probe_expect(page_ppn[s1], page_second[s1], 1'b1, page_owner[s1], "probe of the first page");
    probe_expect(page_ppn[s2], page_second[s2], 1'b1, page_owner[s2], "probe of the second page");
    evict_now(page_ppn[s1], 1);
    evict_now(page_ppn[s2], 1);
    wait_cycles(10);
    fill_expect(page_ppn[s3], page_owner[s3], 1'b1, page_ppn[s3], "fill to a set with both ways under sweep");
    wait_cycles(1500);
    fill_expect(page_ppn[s3], page_owner[s3], 1'b0, page_ppn[s3], "fill after both sweeps");
    drain(50);
    check_counters("directed victims");

    // back-to-back updates of both ways of a new set in every bank, each read through the write buffer
    for (int rm_bank = 0; rm_bank < RM_BANKS; rm_bank++) begin
      do set = $urandom_range((1 << RM_SET_BITS) - 1); while (sets.exists(rm_bank * (1 << RM_SET_BITS) + set));
      pair[0] = add_synonym_page(ppn_in_set(rm_bank, set));
      pair[1] = add_synonym_page(ppn_in_set(rm_bank, set));
      foreach (pair[w]) fill_times(page_ppn[pair[w]], page_owner[pair[w]], 1);
      foreach (pair[w]) begin
        repeat (4) begin
          void'(push_fill(page_ppn[pair[w]], page_owner[pair[w]]));
          void'(push_probe(page_ppn[pair[w]], page_second[pair[w]]));
        end
      end
      drain(10);
      foreach (pair[w]) begin
        probe_expect(page_ppn[pair[w]], page_second[pair[w]], 1'b1, page_owner[pair[w]], "probe after back-to-back updates");
        fill_expect(page_ppn[pair[w]], page_owner[pair[w]], 1'b0, page_ppn[pair[w]], "fill after back-to-back updates");
      end
    end

    // random traffic over few sets, the L2 evicting every victim
    pool_first = page_ppn.size();
    for (int i = 0; i < 8; i++) begin
      bank = $urandom_range(RM_BANKS - 1);
      set = $urandom_range((1 << RM_SET_BITS) - 1);
      for (int k = 0; k < 5; k++) void'(add_synonym_page(ppn_in_set(bank, set)));
    end
    probe_second_pct = 20;
    fill_second_pct = 10;
    evict_max_lines = 6;
    traffic(20, 70, 40, 40);
    wait_cycles(4000);
    drain(900);
    check_counters("random victims");
  endtask

  // more zero-count remapped pages than sweep places, fills to sets with a way under sweep
  task automatic test_sweeps();
    int pages [$];
    int steady [$];
    int p;
    int q;
    int r;
    int bank;
    int set;
    int tag;
    int tags [$];
    longint start;
    logic [31:0] done;
    fill_rsp_t rsp;
    int hot_bank;
    int raced [$];
    key_t alias_key;
    key_t race_aliases [$];
    watchdog_cycles = 50000;

    for (int i = 0; i < 12; i++) pages.push_back(add_synonym_page(random_ppn()));
    for (int i = 0; i < 4; i++) steady.push_back(add_synonym_page(random_ppn()));
    foreach (steady[i]) begin
      p = steady[i];
      fill_times(page_ppn[p], page_owner[p], 1);
      probe_expect(page_ppn[p], page_second[p], 1'b1, page_owner[p], "synonym probe of a page that stays");
    end
    foreach (pages[i]) fill_times(page_ppn[pages[i]], page_owner[pages[i]], 1 + i % 3);
    foreach (pages[i]) begin
      p = pages[i];
      probe_expect(page_ppn[p], page_second[p], 1'b1, page_owner[p], "synonym probe before the sweeps");
    end
    wait_cycles(30);
    foreach (pages[i]) begin
      p = pages[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b1, page_owner[p], "alias lookup before the sweeps");
    end

    // twelve sweeps requested at once, under lookup traffic on one hot bank
    hot_bank = $urandom_range(REMAP_BANKS - 1);
    for (int k = 0; k < 4; k++) begin
      repeat (40) void'(push_lookup(k, key_in_bank(hot_bank)));
    end
    foreach (pages[i]) tag = push_evict(page_ppn[pages[i]], 1 + i % 3);
    foreach (pages[i]) page_lines[pages[i]] = 0;
    wait_evict(tag);
    wait_cycles(10);
    foreach (steady[i]) begin
      p = steady[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b1, page_owner[p], "alias of a live page while other pages are swept");
    end
    traffic(50, 0, 0, 0);
    start = cycle;
    do begin
      reg_read(counter_address(EV_SWEEPS_DONE), done);
    end while (done < 12 && cycle - start < 30000);
    traffic(0, 0, 0, 0);
    checks_register++;
    if (done < 12) fail($sformatf("only %0d of 12 sweeps done", done));
    drain(20);
    foreach (pages[i]) begin
      p = pages[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b0, '0, "alias lookup after its page was swept");
      fill_expect(page_ppn[p], page_owner[p], 1'b0, page_ppn[p], "fill after the sweep freed the page");
    end

    // the live way is the victim when the other is under sweep
    bank = $urandom_range(RM_BANKS - 1);
    set = $urandom_range((1 << RM_SET_BITS) - 1);
    p = add_synonym_page(ppn_in_set(bank, set));
    q = add_synonym_page(ppn_in_set(bank, set));
    r = add_synonym_page(ppn_in_set(bank, set));
    fill_times(page_ppn[p], page_owner[p], 12);
    fill_times(page_ppn[q], page_owner[q], 2);
    probe_expect(page_ppn[q], page_second[q], 1'b1, page_owner[q], "probe that sets has_remap");
    evict_now(page_ppn[q], 2);
    wait_cycles(10);
    l2_follows_victims = 1'b0;
    fill_expect(page_ppn[r], page_owner[r], 1'b1, page_ppn[p], "fill to a set with a way under sweep");
    l2_follows_victims = 1'b1;

    // a fill of a page under sweep is refused at once and the fills behind it move
    start = cycle;
    tags.push_back(push_fill(page_ppn[q], page_owner[q]));
    for (int i = 0; i < 3; i++) tags.push_back(push_fill(page_ppn[pages[i]], page_owner[pages[i]]));
    foreach (tags[i]) wait_fill(tags[i], rsp);
    checks_fill++;
    if (fill_answer[tags[0]] != {1'b1, page_ppn[q]}) fail("fill of a page under sweep was not refused");
    if (cycle - start > 60) fail($sformatf("fills behind a page under sweep took %0d cycles", cycle - start));
    evict_now(page_ppn[q], 2);
    drain(1200);
    fill_expect(page_ppn[r], page_owner[r], 1'b0, page_ppn[r], "fill once the sweep freed its way");

    // synonym installs racing the eviction that starts their page's sweep, while another
    // sweep keeps the walker running. Each install is dropped or cleared before the place is freed
    q = add_synonym_page(random_ppn());
    fill_times(page_ppn[q], page_owner[q], 1);
    probe_expect(page_ppn[q], page_second[q], 1'b1, page_owner[q], "synonym probe of the page that keeps the walker busy");
    for (int race = 0; race < 8; race++) begin
      raced.push_back(add_synonym_page(random_ppn()));
      fill_times(page_ppn[raced[race]], page_owner[raced[race]], 1);
    end
    evict_now(page_ppn[q], 1);
    foreach (raced[i]) begin
      p = raced[i];
      for (int k = 0; k < 12; k++) begin
        do alias_key = random_key(); while (used_rows.exists(remap_index_of_key(alias_key)));
        used_rows[remap_index_of_key(alias_key)] = 1'b1;
        race_aliases.push_back(alias_key);
        void'(push_probe(page_ppn[p], alias_key));
      end
      wait_cycles(i);
      void'(push_evict(page_ppn[p], 1));
      page_lines[p] = 0;
      wait_cycles(40);
    end
    drain(1200);
    foreach (race_aliases[i]) begin
      lookup_expect(i % LOOKUP_PORTS, race_aliases[i], 1'b0, '0, "alias whose page was swept while it was installed");
    end

    // random traffic with many synonyms and full evictions
    pool_first = page_ppn.size();
    for (int i = 0; i < 40; i++) void'(add_synonym_page(random_ppn()));
    probe_second_pct = 60;
    evict_max_lines = 64;
    traffic(60, 50, 50, 50);
    wait_cycles(3000);
    drain(1500);
    check_counters("sweeps");
  endtask

  // long stretches of ready low on every response port and the replay port
  task automatic test_backpressure();
    int bank;
    int set;
    watchdog_cycles = 40000;
    for (int i = 0; i < 16; i++) begin
      bank = $urandom_range(RM_BANKS - 1);
      set = $urandom_range((1 << RM_SET_BITS) - 1);
      for (int k = 0; k < 3; k++) void'(add_synonym_page(ppn_in_set(bank, set)));
    end
    probe_second_pct = 40;
    fill_second_pct = 5;
    evict_max_lines = 4;
    traffic(80, 80, 80, 60);
    for (int phase = 0; phase < 8; phase++) begin
      for (int p = 0; p < LOOKUP_PORTS; p++) lookup_ready_mode[p] = $urandom_range(2) == 0 ? READY_LOW : READY_RANDOM;
      fill_ready_mode = $urandom_range(2) == 0 ? READY_LOW : READY_RANDOM;
      probe_ready_mode = $urandom_range(2) == 0 ? READY_LOW : READY_RANDOM;
      replay_ready_mode = phase % 2 == 0 ? READY_LOW : READY_RANDOM;
      ready_pct = $urandom_range(90, 10);
      wait_cycles($urandom_range(900, 300));
    end
    drain(1200);
    check_counters("back-pressure");
  endtask

  // register file, counters, enables, flush
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] held [EVENTS];
    int pages [$];
    int late [$];
    int p;
    int tag;
    probe_rsp_t probe;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    watchdog_cycles = 60000;

    reg_expect(12'h000, SRU_ID, "ID");
    reg_expect(12'h002, SRU_ID, "ID with a byte offset");
    reg_expect(12'h004, 32'h3, "CTRL after reset");
    reg_expect(12'h008, 32'h1, "STATUS after init");
    for (int k = 0; k < EVENTS; k++) reg_expect(counter_address(k), 32'h0, "counter after reset");
    reg_expect(12'h100, 32'h0, "unmapped address");
    reg_write_word(12'h100, 32'hffffffff);
    reg_expect(12'h100, 32'h0, "unmapped address after a write");
    reg_expect(12'h070, 32'h0, "address past the counters");
    ctrl_write(32'h1);
    reg_expect(12'h004, 32'h1, "CTRL with counters disabled");
    ctrl_write(32'h3);
    reg_write_word(12'h004, 32'h7);
    reg_expect(12'h004, 32'h3, "CTRL after a counter clear");

    // every counter against the model
    fill_pool(200);
    probe_second_pct = 20;
    traffic(60, 60, 60, 60);
    wait_cycles(2000);
    drain(900);
    check_counters("after traffic");

    // counters hold while counting is disabled
    for (int k = 0; k < EVENTS; k++) reg_read(counter_address(k), held[k]);
    ctrl_write(32'h1);
    traffic(60, 60, 60, 60);
    wait_cycles(1000);
    drain(900);
    for (int k = 0; k < EVENTS; k++) reg_expect(counter_address(k), held[k], "counter while counting is disabled");
    ctrl_write(32'h3);
    reg_write_word(12'h004, 32'h7);
    clear_event_counts();
    for (int k = 0; k < EVENTS; k++) reg_expect(counter_address(k), 32'h0, "counter after a clear");

    // synonym_enable cleared in mid-traffic, detection and replays stay on
    pool_end = page_ppn.size();
    for (int i = 0; i < 8; i++) pages.push_back(add_synonym_page(random_ppn()));
    for (int i = 0; i < 4; i++) late.push_back(add_synonym_page(random_ppn()));
    foreach (pages[i]) fill_times(page_ppn[pages[i]], page_owner[pages[i]], 2);
    foreach (late[i]) fill_times(page_ppn[late[i]], page_owner[late[i]], 2);
    foreach (pages[i]) begin
      p = pages[i];
      probe_expect(page_ppn[p], page_second[p], 1'b1, page_owner[p], "synonym probe");
    end
    wait_cycles(30);
    foreach (pages[i]) begin
      p = pages[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b1, page_owner[p], "alias lookup with the unit enabled");
    end
    probe_second_pct = 30;
    evict_max_lines = 1;
    traffic(50, 20, 50, 10);
    wait_cycles(300);
    ctrl_write(32'h2);
    wait_cycles(300);
    foreach (late[i]) begin
      p = late[i];
      probe_expect(page_ppn[p], page_second[p], 1'b1, page_owner[p], "synonym probe with the unit disabled");
    end
    foreach (pages[i]) begin
      p = pages[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b0, '0, "alias lookup with the unit disabled");
    end
    drain(30);
    ctrl_write(32'h3);
    wait_cycles(20);
    foreach (late[i]) begin
      p = late[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b0, '0, "alias probed while disabled");
    end

    // remap flush in a quiet unit
    foreach (late[i]) begin
      p = late[i];
      probe_expect(page_ppn[p], page_second[p], 1'b1, page_owner[p], "synonym probe before the flush");
    end
    wait_cycles(30);
    foreach (late[i]) begin
      p = late[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b1, page_owner[p], "alias lookup before the flush");
    end
    remap_flush();
    foreach (late[i]) begin
      p = late[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b0, '0, "alias lookup after the flush");
      probe_expect(page_ppn[p], page_second[p], 1'b1, page_owner[p], "synonym probe after the flush");
    end
    wait_cycles(30);
    foreach (late[i]) begin
      p = late[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b1, page_owner[p], "alias lookup after a new install");
    end

    // installs of probes answered during a flush are dropped
    foreach (pages[i]) begin
      p = pages[i];
      probe_expect(page_ppn[p], page_second[p], 1'b1, page_owner[p], "synonym probe before the second flush");
    end
    start_flush();
    foreach (pages[i]) begin
      p = pages[i];
      probe_expect(page_ppn[p], page_second[p], 1'b1, page_owner[p], "synonym probe during a flush");
    end
    finish_flush();
    foreach (pages[i]) begin
      p = pages[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b0, '0, "alias probed during a flush");
    end

    // one synonym probe raced against the start of a flush, one clk offset a time. Its
    // install is written or dropped, so it adds at most one to installs_dropped
    p = pages[0];
    reg_read(counter_address(EV_INSTALLS_DROPPED), dropped_before);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        start_flush();
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          tag = push_probe(page_ppn[p], page_second[p]);
        end
      join
      finish_flush();
      wait_probe(tag, probe);
      checks_probe++;
      if (!probe.synonym) fail("probe raced against a flush was not answered as a synonym");
      wait_cycles(20);
      reg_read(counter_address(EV_INSTALLS_DROPPED), dropped_after);
      checks_register++;
      if (dropped_after - dropped_before > 1) begin
        fail($sformatf("one install raced against a flush at offset %0d counted %0d times in installs_dropped", offset,
                       dropped_after - dropped_before));
      end
      dropped_before = dropped_after;
    end
    lookup_expect(0, page_second[p], 1'b0, '0, "alias probed around a flush start");

    // a flush in mid-traffic
    traffic(60, 30, 60, 10);
    wait_cycles(200);
    remap_flush();
    wait_cycles(300);
    drain(900);
    check_counters("after enable changes and flushes");
  endtask

  // one counter read with rst_n or reg_rst_n pulsed at a chosen clk cycle of the transfer
  task automatic read_under_reset(bit core_reset, int offset, longint expected_before, bit hold = 1'b0);
    logic [31:0] value;
    bit completed;
    longint fell;
    longint ack_at;
    fell = -1;
    fork
      begin
        reg_hold_through_reset = hold;
        reg_access(1'b0, counter_address(EV_LOOKUPS), '0, value, completed);
        ack_at = reg_ack_cycle;
        reg_hold_through_reset = 1'b0;
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk);
        #(period_ns * 0.3);
        fell = cycle;
        if (core_reset) begin
          rst_n = 1'b0;
          #(period_ns * 4);
          rst_n = 1'b1;
        end else begin
          reg_rst_n = 1'b0;
          enable_history.push_back('{from: cycle, value: 2});
          #(reg_period_ns * 4);
          reg_rst_n = 1'b1;
          enable_history.push_back('{from: cycle + 40, value: 1});
        end
      end
    join
    checks_reset++;
    if (core_reset) begin
      // the old value is allowed only when reset fell after the reg side may have sampled the
      // clk-side acknowledge (two synchronizer stages, the acknowledge register and this edge)
      if (!completed) begin
        fail($sformatf("counter read with rst_n pulsed at offset %0d did not complete", offset));
      end else if (value != 0 && !(value == expected_before && fell > ack_at - longint'(4 * reg_period_ns / period_ns))) begin
        fail($sformatf("LOOKUPS read with rst_n falling %0d clk cycles after reg_req rose (reg_ack %0d cycles after reg_req) returned %0d, the value before reset; expected 0",
                       offset, ack_at - reg_request_cycle, value));
      end
    end else begin
      if (hold && !completed) begin
        fail($sformatf("register read held through reg_rst_n at offset %0d was not served after the reset", offset));
      end
      if (!hold && completed && ack_at > fell && fell >= 0) begin
        fail($sformatf("register transfer completed across reg_rst_n pulsed at offset %0d", offset));
      end
      if (completed && expected_before >= 0 && value != expected_before) begin
        fail($sformatf("counter read with reg_rst_n pulsed at offset %0d returned %0d, expected %0d", offset,
                       value, expected_before));
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int low [$];
    int p;
    key_t alias_key;
    int seed;
    int duration;
    int stride;
    int first;
    longint released;
    longint accepted_before;
    bit completed;
    watchdog_cycles = 60000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    fill_pool(200);
    probe_second_pct = 30;
    readies(READY_RANDOM);
    ready_pct = 70;

    // entries in the first rows, which init must clear again
    // every alias takes a row of its own, because a later install replaces the row
    pool_end = page_ppn.size();
    for (int i = 0; i < 6; i++) begin
      do alias_key = random_key();
      while (remap_row_of(alias_key[VPN_W +: ASID_W], alias_key[VPN_W-1:0]) >= 16 || used_rows.exists(remap_index_of_key(alias_key)));
      used_rows[remap_index_of_key(alias_key)] = 1'b1;
      low.push_back(add_page(ppn_in_set($urandom_range(RM_BANKS - 1), $urandom_range(15)), random_key(), alias_key));
    end
    foreach (low[i]) begin
      p = low[i];
      fill_times(page_ppn[p], page_owner[p], 1);
      probe_expect(page_ppn[p], page_second[p], 1'b1, page_owner[p], "synonym probe before rst_n");
    end
    wait_cycles(30);
    foreach (low[i]) begin
      p = low[i];
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b1, page_owner[p], "alias lookup before rst_n");
    end

    // rst_n alone, in mid-traffic, at the minimum length, and a register read in the first cycle after it
    traffic(70, 70, 70, 50);
    wait_cycles($urandom_range(900, 300));
    #(period_ns * $urandom_range(99) / 100.0);
    rst_n = 1'b0;
    #(period_ns * 4);
    rst_n = 1'b1;
    released = cycle;
    reg_read(12'h008, value);
    checks_reset++;
    if (reg_ack_cycle < released + INIT_CYCLES - 56 && value[0]) fail("STATUS.init_done read 1 while init was still running");
    wait_ready();
    checks_reset++;
    if (cycle - released > READY_LIMIT + 1) fail($sformatf("ports became ready %0d cycles after rst_n rose", cycle - released));
    foreach (low[i]) begin
      p = low[i];
      probe_expect(page_ppn[p], page_second[p], 1'b0, '0, "alias probe after rst_n");
      lookup_expect(i % LOOKUP_PORTS, page_second[p], 1'b0, '0, "alias lookup after rst_n");
    end
    wait_cycles(600);
    drain(900);
    check_counters("after rst_n alone");

    // reg_rst_n alone, in mid-traffic, during a register transfer
    ctrl_write(32'h2);
    traffic(70, 70, 70, 50);
    wait_cycles(200);
    accepted_before = accepted_lookups + accepted_l2;
    read_under_reset(1'b0, $urandom_range(40), -1);
    checks_reset++;
    if (accepted_lookups + accepted_l2 == accepted_before) fail("clk-domain traffic stopped during reg_rst_n");
    reg_expect(12'h004, 32'h3, "CTRL read in the first cycle after reg_rst_n");
    ctrl_value = 32'h3;
    wait_cycles(300);

    // both resets at their minimum length, together, from a random state
    wait_cycles($urandom_range(200));
    fork
      begin
        #(period_ns * $urandom_range(99) / 100.0);
        rst_n = 1'b0;
        #(period_ns * 4);
        rst_n = 1'b1;
      end
      begin
        #(reg_period_ns * $urandom_range(99) / 100.0);
        reg_rst_n = 1'b0;
        enable_history.push_back('{from: cycle, value: 2});
        #(reg_period_ns * 4);
        reg_rst_n = 1'b1;
        enable_history.push_back('{from: cycle + 40, value: 1});
      end
    join
    ctrl_value = 32'h3;
    reg_expect(12'h004, 32'h3, "CTRL after both resets");
    wait_ready();
    wait_cycles(400);
    drain(900);
    check_counters("after both resets");

    // each clk cycle of a counter read, for each reset alone
    reg_access(1'b0, counter_address(EV_LOOKUPS), '0, value, completed);
    duration = int'(reg_ack_cycle - reg_request_cycle) + 4;
    stride = 2;
    first = seed % 2;
    for (int offset = first; offset < duration; offset += stride) begin
      for (int i = 0; i < 3; i++) void'(push_lookup(i, random_key()));
      drain(4);
      read_under_reset(1'b1, offset, count_lookups);
      wait_ready();
    end
    for (int offset = first; offset < duration; offset += stride) begin
      for (int i = 0; i < 2; i++) void'(push_lookup(i, random_key()));
      drain(4);
      read_under_reset(1'b0, offset, count_lookups, offset % 3 == 0);
      reg_expect(counter_address(EV_LOOKUPS), count_lookups, "LOOKUPS after reg_rst_n");
    end
    reg_expect(12'h004, 32'h3, "CTRL after the reset sweep");
  endtask

  // many lookups at once, spread over the ports, each with one expected answer
  task automatic lookups_expect(key_t keys [$], logic remapped, key_t leads [$], string what);
    int tags [$];
    lookup_rsp_t rsp;
    foreach (keys[i]) tags.push_back(push_lookup(i % LOOKUP_PORTS, keys[i]));
    foreach (keys[i]) begin
      wait_lookup(tags[i], rsp);
      checks_lookup++;
      if (rsp.remapped !== remapped || (remapped && {rsp.asid, rsp.vpn} !== leads[i % leads.size()])) begin
        fail($sformatf("%s: lookup asid %h vpn %h answered remapped %0d with %h/%h, expected %0d", what,
                       keys[i][VPN_W +: ASID_W], keys[i][VPN_W-1:0], rsp.remapped, rsp.asid, rsp.vpn, remapped));
      end
    end
  endtask

  task automatic wait_sweeps_done(logic [31:0] target, string what);
    logic [31:0] done;
    longint start;
    start = cycle;
    do reg_read(counter_address(EV_SWEEPS_DONE), done); while (done < target && cycle - start < 30000);
    checks_register++;
    if (done < target) fail($sformatf("%s: %0d sweeps done, expected %0d", what, done, target));
  endtask

  // a sweep while installs and waiting lookups take one remap bank in every cycle, which the
  // walker can enter only through its forced slot
  task automatic test_saturated_sweep(logic [31:0] sweeps);
    int hot;
    int swept;
    int set;
    int turn;
    int busy [$];
    int evict_tag;
    int poll;
    int bound;
    longint start;
    longint next_poll;
    bit freed;

    // the swept page and one live page in every other reverse-map bank
    hot = $urandom_range(REMAP_BANKS - 1);
    do set = $urandom_range((1 << RM_SET_BITS) - 1); while (sets.exists(set));
    swept = add_synonym_page(ppn_in_set(0, set));
    fill_times(page_ppn[swept], page_owner[swept], 1);
    probe_expect(page_ppn[swept], page_second[swept], 1'b1, page_owner[swept], "synonym probe of the page swept under load");
    for (int bank = 1; bank < RM_BANKS; bank++) begin
      do set = $urandom_range((1 << RM_SET_BITS) - 1); while (sets.exists(bank * (1 << RM_SET_BITS) + set));
      busy.push_back(add_page(ppn_in_set(bank, set), random_key(), random_key()));
      fill_times(page_ppn[busy[$]], page_owner[busy[$]], 1);
    end
    drain(30);

    // one forced slot every 65 cycles for each row of a half, and 512 cycles for the eviction,
    // the sweep-done write and the polling interval
    bound = SWEEP_BOUND;

    // probes of the live pages under new aliases in the hot bank, one issued in every cycle
    turn = 0;
    evict_tag = 0;
    poll = 0;
    start = -1;
    next_poll = 0;
    freed = 1'b0;
    for (int step = 0; !freed && (start < 0 || cycle - start <= bound); step++) begin
      while (probe_queue.size() < 4) begin
        void'(push_probe(page_ppn[busy[turn]], key_in_bank(hot)));
        turn = (turn + 1) % busy.size();
      end
      for (int p = 0; p < LOOKUP_PORTS; p++) begin
        while (lookup_queue[p].size() < 2) void'(push_lookup(p, key_in_bank(hot)));
      end
      if (step == 200) begin
        evict_tag = push_evict(page_ppn[swept], 1);
        page_lines[swept] = 0;
      end
      // the first fill waits for the shortest sweep, because a fill granted ahead of the
      // eviction would be accepted
      if (start < 0 && evict_tag != 0 && evict_accepted.exists(evict_tag)) begin
        start = evict_accepted[evict_tag];
        next_poll = start + SWEEP_MIN_CYCLES;
      end

      // the L2 fills the page again until the fill is no longer refused
      if (poll != 0 && fill_answer.exists(poll)) begin
        checks_fill++;
        if (!fill_answer[poll].victim) freed = 1'b1;
        else if (fill_answer[poll].ppn != page_ppn[swept]) fail("fill of a page under sweep named a victim");
        poll = 0;
        next_poll = cycle + 32;
      end
      if (start >= 0 && poll == 0 && !freed && cycle >= next_poll) poll = push_fill(page_ppn[swept], page_owner[swept]);
      @(posedge clk);
    end
    if (freed) begin
      $display("sweep under a saturated remap bank %0d: page freed %0d cycles after its eviction", hot, cycle - start);
    end else begin
      fail($sformatf("sweep under a saturated remap bank %0d: page still refused %0d cycles after its eviction", hot,
                     cycle - start));
    end

    drain(30);
    wait_sweeps_done(sweeps + 1, "sweep under a saturated remap bank");
    lookup_expect(0, page_second[swept], 1'b0, '0, "alias of the page swept under load");
  endtask

  // a swept entry in every row of one remap bank, then one install to each row in row order,
  // a fixed number of cycles apart, while the walker clears the bank
  task automatic chase_walker(int bank, int spacing, int live [4], ref logic [31:0] sweeps);
    int swept;
    key_t old_keys [$];
    key_t new_keys [$];
    swept = add_synonym_page(random_ppn());
    fill_times(page_ppn[swept], page_owner[swept], 1);
    for (int row = 0; row < REMAP_ROWS; row++) begin
      old_keys.push_back(key_at_index(row * REMAP_BANKS + bank));
      new_keys.push_back(key_at_index(row * REMAP_BANKS + bank));
      void'(push_probe(page_ppn[swept], old_keys[row]));
    end
    drain(30);
    void'(push_evict(page_ppn[swept], 1));
    page_lines[swept] = 0;
    sweeps++;
    foreach (new_keys[row]) begin
      void'(push_probe(page_ppn[live[row % 4]], new_keys[row]));
      wait_cycles(spacing);
    end
    wait_sweeps_done(sweeps, $sformatf("sweep of remap bank %0d", bank));
    drain(20);
    lookups_expect(new_keys, 1'b1, '{page_owner[live[0]], page_owner[live[1]], page_owner[live[2]], page_owner[live[3]]},
                   "install that met the walker");
  endtask

  // For each walker in turn, a sweep in every place at once, while the lookup ports hold that
  // walker's half and leave every other half idle. The half is held for twice the shortest sweep
  // after the first eviction, and its walker then finishes at idle speed. Each page names two rows
  // of the busy half, half a macro apart, so that one of them lies far beyond the rows that the
  // forced slots reach while the half is held, wherever the walker's pointer stands. Pages are 8
  // rows apart, and from the 17th on 4 rows further, so that up to 32 places name distinct rows.
  task automatic sweep_every_place();
    int bank;
    int half;
    int offset;
    int row;
    int pages [$];
    int tags [$];
    key_t keys [$];
    key_t leads [$];
    ppn_t ppn;
    bit saturate;
    int early_gaps;
    longint start;
    longint first_slot;
    logic [31:0] done_before;
    string what;

    for (int walker = 0; walker < WALKERS; walker++) begin
      bank = walker / STACK;
      half = walker % STACK;
      what = $sformatf("sweep in every place, remap bank %0d half %0d busy", bank, half);
      offset = $urandom_range(HALF_ROWS - 1);

      // a page for each place, with an entry in two rows of the busy half
      pages.delete();
      keys.delete();
      leads.delete();
      for (int i = 0; i < SWEEP_PLACES; i++) begin
        do ppn = random_ppn(); while (sets.exists(set_id_of(ppn)));
        pages.push_back(add_page(ppn, random_key(), random_key()));
        fill_times(ppn, page_owner[pages[i]], 1);
        for (int k = 0; k < 2; k++) begin
          row = half * HALF_ROWS + (offset + 8 * (i % 16) + 4 * (i / 16) + k * HALF_ROWS / 2) % HALF_ROWS;
          keys.push_back(key_at_index(row * REMAP_BANKS + bank));
          leads.push_back(page_owner[pages[i]]);
          void'(push_probe(ppn, keys[$]));
        end
      end
      drain(30);
      lookups_expect(keys, 1'b1, leads, $sformatf("%s: alias before the sweeps", what));
      reg_read(counter_address(EV_SWEEPS_DONE), done_before);

      // hold the half, and evict the pages after 200 cycles
      tags.delete();
      lookup_gaps.delete();
      saturate = 1'b1;
      start = -1;
      fork
        begin
          while (saturate) begin
            for (int p = 0; p < LOOKUP_PORTS; p++) begin
              while (lookup_queue[p].size() < 2) void'(push_lookup(p, key_in_half(bank, half, $urandom_range(1))));
            end
            @(posedge clk);
          end
        end
        begin
          wait_cycles(100);
          gap_watch = 1'b1;
          wait_cycles(100);
          foreach (pages[i]) begin
            tags.push_back(push_evict(page_ppn[pages[i]], 1));
            page_lines[pages[i]] = 0;
          end
          wait_evict(tags[0]);
          start = evict_accepted[tags[0]];
          wait (cycle >= start + 2 * SWEEP_MIN_CYCLES);
          gap_watch = 1'b0;
          saturate = 1'b0;
        end
      join

      // the first slot of the busy half against the forced-slot limit
      early_gaps = 0;
      first_slot = -1;
      foreach (lookup_gaps[i]) begin
        if (lookup_gaps[i] <= start) early_gaps++;
        else if (first_slot < 0) first_slot = lookup_gaps[i] - start;
      end
      $display("%s: first walker slot %0d cycles after the first eviction", what, first_slot);
      checks_lookup++;
      if (early_gaps > 0) fail($sformatf("%s: %0d edges without a lookup response before the sweeps", what, early_gaps));
      if (first_slot < 0) begin
        fail($sformatf("%s: no walker slot in the busy half within %0d cycles after the first eviction", what,
                       2 * SWEEP_MIN_CYCLES));
      end else if (first_slot > FIRST_SLOT_LIMIT) begin
        fail($sformatf("%s: first walker slot %0d cycles after the first eviction, limit %0d", what, first_slot,
                       FIRST_SLOT_LIMIT));
      end

      // every place freed, with no alias left
      drain(30);
      wait_sweeps_done(done_before + SWEEP_PLACES, what);
      lookups_expect(keys, 1'b0, '{'0}, $sformatf("%s: alias after the sweeps", what));
    end
  endtask

  // the walker against a full remap table, and installs that meet it on the row it has just read
  task automatic test_walker();
    int swept;
    int live [4];
    logic [31:0] sweeps;
    key_t old_keys [$];
    key_t new_keys [$];
    watchdog_cycles = 60000;
    sweeps = 0;

    // one swept page named by every remap row
    swept = add_synonym_page(random_ppn());
    fill_times(page_ppn[swept], page_owner[swept], 1);
    for (int index = 0; index < REMAP_BANKS * REMAP_ROWS; index++) begin
      old_keys.push_back(key_at_index(index));
      void'(push_probe(page_ppn[swept], old_keys[index]));
    end
    drain(30);
    lookups_expect(old_keys, 1'b1, '{page_owner[swept]}, "alias in a full table");
    evict_now(page_ppn[swept], 1);
    sweeps++;
    wait_sweeps_done(sweeps, "sweep of a full table");
    drain(20);
    lookups_expect(old_keys, 1'b0, '{'0}, "alias after the sweep of a full table");

    // live pages in other reverse-map banks, whose installs chase the walker
    for (int i = 0; i < 4; i++) begin
      do live[i] = add_synonym_page(random_ppn()); while (rm_bank_of(page_ppn[live[i]]) == rm_bank_of(page_ppn[swept]));
      fill_times(page_ppn[live[i]], page_owner[live[i]], 1);
    end

    // bank by bank, a swept entry in every row and one install to each row, every three cycles
    // in row order. That is faster than the walker clears rows and slower than it passes clean
    // ones, so it keeps catching up with the installs and reads rows just before they are written
    for (int bank = 0; bank < REMAP_BANKS; bank++) chase_walker(bank, 3, live, sweeps);
    test_saturated_sweep(sweeps);
    sweep_every_place();
    drain(50);
    check_counters("walker");
  endtask

  // installs that meet the walker while it waits to clear their row, then conflict stalls on
  // every port until the stall counter has passed bit 20
  task automatic test_stalls();
    int live [4];
    logic [31:0] sweeps;
    int hot;
    int rm_bank;
    logic [31:0] stalls;
    logic [31:0] last;
    bit counted;
    bit stopped;
    longint start;
    watchdog_cycles = 400000;
    sweeps = 0;

    // Installs five cycles apart reach a row three cycles after the walker read it, while its
    // clear still waits. Three cycles apart, as in the walker run, they never do, because the
    // walker reads only between installs.
    for (int i = 0; i < 4; i++) begin
      live[i] = add_synonym_page(random_ppn());
      fill_times(page_ppn[live[i]], page_owner[live[i]], 1);
    end
    for (int i = 0; i < 2; i++) chase_walker($urandom_range(REMAP_BANKS - 1), 5, live, sweeps);

    // every lookup port waits on one remap bank and every L2 port on one reverse-map bank, and
    // back-to-back flushes hold all lookups
    hot = $urandom_range(REMAP_BANKS - 1);
    rm_bank = $urandom_range(RM_BANKS - 1);
    pool_first = page_ppn.size();
    for (int set = 0; set < 64; set++) void'(add_page(ppn_in_set(rm_bank, set * 4), random_key(), random_key()));
    fill_second_pct = 0;
    probe_second_pct = 0;
    evict_max_lines = 4;
    traffic(0, 100, 100, 100);
    last = 0;
    counted = 1'b0;
    stopped = 1'b0;
    start = cycle;
    fork
      begin
        while (!counted && !stopped && cycle - start < 300000) begin
          start_flush();
          finish_flush();
          reg_read(counter_address(EV_CONFLICT_STALLS), stalls);
          checks_register++;
          if (stalls < last) begin
            fail($sformatf("conflict_stalls fell from %0d to %0d", last, stalls));
            stopped = 1'b1;
          end
          last = stalls;
          if (stalls > (1 << 20) + 64) counted = 1'b1;
        end
        stopped = 1'b1;
      end
      begin
        while (!stopped) begin
          for (int p = 0; p < LOOKUP_PORTS; p++) begin
            while (lookup_queue[p].size() < 2) void'(push_lookup(p, key_in_bank(hot)));
          end
          @(posedge clk);
        end
      end
    join
    $display("conflict_stalls %0d after %0d cycles", stalls, cycle - start);
    if (!counted) fail($sformatf("conflict_stalls reached only %0d in %0d cycles", stalls, cycle - start));
    drain(900);
    check_counters("stalls");
  endtask

  // a key on a row of one stacked half of a remap bank, odd or even rows only
  function automatic key_t key_in_half(int bank, int half, int parity);
    int row;
    row = half * HALF_ROWS + 2 * $urandom_range(HALF_ROWS / 2 - 1) + parity;
    return key_at_index(row * REMAP_BANKS + bank);
  endfunction

  // A sweep while lookups, and synonym installs when asked, keep one half of a remap bank busy
  // in every cycle. The swept page is named by the odd rows of both halves, and the traffic
  // uses the even rows of the busy half, so no install replaces a swept entry. At 16 banks the
  // busy half is the whole bank.
  task automatic sweep_beside_busy_half(bit installs, string what);
    int hot;
    int busy_half;
    int swept;
    int set;
    int turn;
    int row;
    int live [$];
    key_t stale_keys [$];
    key_t refill_key;
    key_t install_key;
    key_t install_last [int];
    int install_page [int];
    key_t check_keys [$];
    key_t check_leads [$];
    int evict_tag;
    int poll;
    longint start;
    longint next_poll;
    bit freed;
    logic [31:0] sweeps_before;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    watchdog_cycles = 60000;

    hot = $urandom_range(REMAP_BANKS - 1);
    busy_half = $urandom_range(STACK - 1);
    reg_read(counter_address(EV_SWEEPS_DONE), sweeps_before);

    // the swept page in reverse-map bank 0, one live page in every other bank
    set = $urandom_range((1 << RM_SET_BITS) - 1);
    swept = add_page(ppn_in_set(0, set), random_key(), random_key());
    fill_times(page_ppn[swept], page_owner[swept], 1);
    for (int bank = 1; bank < RM_BANKS; bank++) begin
      live.push_back(add_page(ppn_in_set(bank, $urandom_range((1 << RM_SET_BITS) - 1)), random_key(), random_key()));
      fill_times(page_ppn[live[$]], page_owner[live[$]], 1);
    end

    // swept entries in every odd row of the hot bank
    for (row = 1; row < REMAP_ROWS; row += 2) begin
      stale_keys.push_back(key_at_index(row * REMAP_BANKS + hot));
      void'(push_probe(page_ppn[swept], stale_keys[$]));
    end
    drain(30);
    lookups_expect(stale_keys, 1'b1, '{page_owner[swept]}, $sformatf("%s: alias before the sweep", what));

    // traffic on the even rows of the busy half, the eviction after 200 cycles. A probe goes out
    // every other cycle, so the install queue drains past the forced walker slots and no install
    // is dropped. The waiting lookups take the cycles between installs.
    reg_read(counter_address(EV_INSTALLS_DROPPED), dropped_before);
    turn = 0;
    evict_tag = 0;
    poll = 0;
    start = -1;
    next_poll = 0;
    freed = 1'b0;
    refill_key = random_key();
    for (int step = 0; !freed && (start < 0 || cycle - start <= SWEEP_BOUND); step++) begin
      if (installs && step % 2 == 0 && probe_queue.size() < 2) begin
        install_key = key_in_half(hot, busy_half, 0);
        row = int'(remap_row_of(install_key[VPN_W +: ASID_W], install_key[VPN_W-1:0]));
        install_last[row] = install_key;
        install_page[row] = live[turn];
        void'(push_probe(page_ppn[live[turn]], install_key));
        turn = (turn + 1) % live.size();
      end
      for (int p = 0; p < LOOKUP_PORTS; p++) begin
        while (lookup_queue[p].size() < 2) void'(push_lookup(p, key_in_half(hot, busy_half, 0)));
      end
      if (step == 200) begin
        evict_tag = push_evict(page_ppn[swept], 1);
        page_lines[swept] = 0;
      end
      if (start < 0 && evict_tag != 0 && evict_accepted.exists(evict_tag)) begin
        start = evict_accepted[evict_tag];
        next_poll = start + SWEEP_MIN_CYCLES;
      end

      // another page fills the swept page's ppn once the sweep has freed it
      if (poll != 0 && fill_answer.exists(poll)) begin
        checks_fill++;
        if (!fill_answer[poll].victim) freed = 1'b1;
        else if (fill_answer[poll].ppn != page_ppn[swept]) fail($sformatf("%s: fill of a page under sweep named a victim", what));
        poll = 0;
        next_poll = cycle + 32;
      end
      if (start >= 0 && poll == 0 && !freed && cycle >= next_poll) poll = push_fill(page_ppn[swept], refill_key);
      @(posedge clk);
    end
    if (freed) begin
      $display("%s: remap bank %0d half %0d busy, page freed %0d cycles after its eviction, bound %0d", what, hot,
               busy_half, cycle - start, SWEEP_BOUND);
    end else begin
      fail($sformatf("%s: remap bank %0d half %0d busy, page still refused %0d cycles after its eviction, bound %0d",
                     what, hot, busy_half, cycle - start, SWEEP_BOUND));
    end
    drain(30);
    reg_read(counter_address(EV_INSTALLS_DROPPED), dropped_after);
    $display("%s: %0d installs dropped during the sweep", what, dropped_after - dropped_before);
    wait_sweeps_done(sweeps_before + 1, what);

    // no swept entry may answer once the slot holds another page
    if (!freed) fill_expect(page_ppn[swept], refill_key, 1'b0, page_ppn[swept], $sformatf("%s: fill after the sweep", what));
    lookups_expect(stale_keys, 1'b0, '{'0}, $sformatf("%s: alias of the swept page after its slot was refilled", what));

    // the last install to each row stays
    foreach (install_last[r]) begin
      check_keys.push_back(install_last[r]);
      check_leads.push_back(page_owner[install_page[r]]);
    end
    if (check_keys.size() > 0) lookups_expect(check_keys, 1'b1, check_leads, $sformatf("%s: install beside the walker", what));

    // last, since its install may land on any row
    probe_expect(page_ppn[swept], page_owner[swept], 1'b1, refill_key, $sformatf("%s: probe of the refilled page", what));
  endtask

  // A sweep while waiting lookups hold one half of a remap bank in every cycle and nothing
  // else runs. The swept page names no remap row, or with clears set every row of the busy
  // half. Each edge without a lookup response is a slot that the walker took in the busy half.
  task automatic sweep_in_saturated_half(bit clears, longint limit, string what);
    int hot;
    int busy_half;
    int set;
    int swept;
    int live;
    key_t synonym_key;
    key_t stale_keys [$];
    key_t refill_key;
    int evict_tag;
    int poll;
    int early_gaps;
    int slots;
    longint start;
    longint next_poll;
    longint first_slot;
    bit freed;
    logic [31:0] sweeps_before;

    hot = $urandom_range(REMAP_BANKS - 1);
    busy_half = $urandom_range(STACK - 1);
    reg_read(counter_address(EV_SWEEPS_DONE), sweeps_before);

    // the swept page in reverse-map bank 0, a live page in bank 1
    do set = $urandom_range((1 << RM_SET_BITS) - 1); while (sets.exists(set));
    swept = add_page(ppn_in_set(0, set), random_key(), random_key());
    fill_times(page_ppn[swept], page_owner[swept], 1);
    do set = $urandom_range((1 << RM_SET_BITS) - 1); while (sets.exists((1 << RM_SET_BITS) + set));
    live = add_page(ppn_in_set(1, set), random_key(), random_key());
    fill_times(page_ppn[live], page_owner[live], 1);

    // A synonym probe marks the page for a sweep. Without clears a live install then takes
    // the alias row, so no remap row names the swept slot.
    synonym_key = key_at_index(busy_half * HALF_ROWS * REMAP_BANKS + hot);
    probe_expect(page_ppn[swept], synonym_key, 1'b1, page_owner[swept], $sformatf("%s: synonym probe", what));
    if (clears) begin
      for (int row = busy_half * HALF_ROWS; row < (busy_half + 1) * HALF_ROWS; row++) begin
        stale_keys.push_back(key_at_index(row * REMAP_BANKS + hot));
        void'(push_probe(page_ppn[swept], stale_keys[$]));
      end
    end else begin
      stale_keys.push_back(synonym_key);
      probe_expect(page_ppn[live], key_at_index(busy_half * HALF_ROWS * REMAP_BANKS + hot), 1'b1, page_owner[live],
                   $sformatf("%s: install over the alias row", what));
    end
    drain(30);
    if (clears) lookups_expect(stale_keys, 1'b1, '{page_owner[swept]}, $sformatf("%s: alias before the sweep", what));
    else lookups_expect(stale_keys, 1'b0, '{'0}, $sformatf("%s: replaced alias", what));

    evict_tag = 0;
    poll = 0;
    start = -1;
    next_poll = 0;
    freed = 1'b0;
    refill_key = random_key();
    lookup_gaps.delete();
    for (int step = 0; !freed && (start < 0 || cycle - start <= limit + 1000); step++) begin
      for (int p = 0; p < LOOKUP_PORTS; p++) begin
        while (lookup_queue[p].size() < 2) void'(push_lookup(p, key_in_half(hot, busy_half, $urandom_range(1))));
      end
      if (step == 100) gap_watch = 1'b1;
      if (step == 200) begin
        evict_tag = push_evict(page_ppn[swept], 1);
        page_lines[swept] = 0;
      end
      if (start < 0 && evict_tag != 0 && evict_accepted.exists(evict_tag)) begin
        start = evict_accepted[evict_tag];
        next_poll = start + SWEEP_MIN_CYCLES;
      end

      // Fill the slot again 8 cycles after each refusal, which keeps the end of the sweep
      // within about 16 cycles and leaves the bank to the sweep-done write.
      if (poll != 0 && fill_answer.exists(poll)) begin
        checks_fill++;
        if (!fill_answer[poll].victim) freed = 1'b1;
        else if (fill_answer[poll].ppn != page_ppn[swept]) fail($sformatf("%s: fill of a page under sweep named a victim", what));
        poll = 0;
        next_poll = cycle + 8;
      end
      if (start >= 0 && poll == 0 && !freed && cycle >= next_poll) poll = push_fill(page_ppn[swept], refill_key);
      @(posedge clk);
    end
    gap_watch = 1'b0;

    // slots taken in the busy half, the first of them against the forced-slot limit
    early_gaps = 0;
    slots = 0;
    first_slot = -1;
    foreach (lookup_gaps[i]) begin
      if (lookup_gaps[i] <= start) early_gaps++;
      else begin
        slots++;
        if (first_slot < 0) first_slot = lookup_gaps[i] - start;
      end
    end
    $display("%s: remap bank %0d half %0d saturated, %0d idle edges before the eviction, %0d after it, the first %0d cycles after it",
             what, hot, busy_half, early_gaps, slots, first_slot);
    checks_lookup++;
    if (early_gaps > 0) fail($sformatf("%s: %0d edges without a lookup response before the sweep", what, early_gaps));
    if (first_slot < 0 || first_slot > FIRST_SLOT_LIMIT) begin
      fail($sformatf("%s: first walker slot in the busy half %0d cycles after the eviction, limit %0d", what, first_slot,
                     FIRST_SLOT_LIMIT));
    end

    checks_fill++;
    if (freed) begin
      $display("%s: page freed %0d cycles after its eviction, limit %0d", what, cycle - start, limit);
      if (cycle - start > limit) fail($sformatf("%s: page freed %0d cycles after its eviction, limit %0d", what,
                                                cycle - start, limit));
    end else begin
      fail($sformatf("%s: page still refused %0d cycles after its eviction, limit %0d", what, cycle - start, limit));
    end
    drain(30);
    wait_sweeps_done(sweeps_before + 1, what);
    if (!freed) fill_expect(page_ppn[swept], refill_key, 1'b0, page_ppn[swept], $sformatf("%s: fill after the sweep", what));
    lookups_expect(stale_keys, 1'b0, '{'0}, $sformatf("%s: alias after the sweep", what));
  endtask

  // lookups and installs on one half while the walker works the other
  task automatic test_idle_half();
    sweep_beside_busy_half(1'b1, "idle half");
    drain(900);
    watchdog_cycles = 90000;
    sweep_in_saturated_half(1'b1, CLEAR_SWEEP_BOUND, "saturated half with clears");
    drain(900);
    check_counters("idle half");
  endtask

  // lookups on one half only, so the other half is free in every cycle
  task automatic test_busy_half();
    sweep_beside_busy_half(1'b0, "busy half");
    drain(900);
    watchdog_cycles = 90000;
    sweep_in_saturated_half(1'b0, CLEAN_SWEEP_LIMIT, "saturated half");
    drain(900);
    check_counters("busy half");
  endtask
