BUILD := $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
TIMEOUT ?= 300
PYTHON ?= python3

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering
CFLAGS := -O2 -mcx16

CHECKS := sru_messages_0 sru_messages_1 sru_messages_2 \
          sru_bank_pipeline_0 sru_bank_pipeline_1 sru_bank_pipeline_2 sru_bank_pipeline_3 \
          sru_bank_pipeline_4 sru_bank_pipeline_5

# copies of the retry configurations with one rule broken, and the error
# that each must stop with
BROKEN := sru_messages_2_unbound sru_messages_2_early_free sru_messages_2_count \
          sru_messages_2_pass sru_bank_pipeline_4_last_place sru_bank_pipeline_4_count \
          sru_bank_pipeline_4_pass sru_bank_pipeline_4_yield sru_bank_pipeline_5_early_free

.PHONY: model murphi murphi-broken throughput clean
.SECONDARY:

model: murphi throughput

murphi: $(addprefix $(BUILD)/,$(addsuffix .log,$(CHECKS)))

murphi-broken: $(addprefix $(BUILD)/,$(addsuffix .expected,$(BROKEN)))

throughput:
	$(PYTHON) sru_model.py

$(BUILD):
	mkdir -p $@

# one copy of the model per configuration
$(BUILD)/%_0.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%_1.m: %.m | $(BUILD)
	sed 's/^  CONFIG: 0;/  CONFIG: 1;/' $< > $@
	grep -q '^  CONFIG: 1;' $@

$(BUILD)/%_2.m: %.m | $(BUILD)
	sed 's/^  CONFIG: 0;/  CONFIG: 2;/' $< > $@
	grep -q '^  CONFIG: 2;' $@

$(BUILD)/%_3.m: %.m | $(BUILD)
	sed 's/^  CONFIG: 0;/  CONFIG: 3;/' $< > $@
	grep -q '^  CONFIG: 3;' $@

$(BUILD)/%_4.m: %.m | $(BUILD)
	sed 's/^  CONFIG: 0;/  CONFIG: 4;/' $< > $@
	grep -q '^  CONFIG: 4;' $@

$(BUILD)/%_5.m: %.m | $(BUILD)
	sed 's/^  CONFIG: 0;/  CONFIG: 5;/' $< > $@
	grep -q '^  CONFIG: 5;' $@

# broken copies
$(BUILD)/sru_messages_2_unbound.m: $(BUILD)/sru_messages_2.m
	sed 's/^  INSTALL_BOUND: true;/  INSTALL_BOUND: false;/' $< > $@
	! cmp -s $< $@
EXPECT_sru_messages_2_unbound := place freed while an install for its slot is queued

$(BUILD)/sru_messages_2_early_free.m: $(BUILD)/sru_messages_2.m
	sed '/^    & forall r: Row do places\[k\].visited\[r\] endforall$$/{N;N;s/.*/    \& forall r: Row do !remap[r].valid | remap[r].slot != places[k].slot endforall/}' $< > $@
	grep -q 'remap\[r\].slot != places\[k\].slot' $@
EXPECT_sru_messages_2_early_free := place freed while an install for its slot is queued

$(BUILD)/sru_messages_2_count.m: $(BUILD)/sru_messages_2.m
	sed 's/^    evict_retry.valid := true;$$/    evict_retry.valid := true; rm[w].count := 0;/' $< > $@
	! cmp -s $< $@
EXPECT_sru_messages_2_count := invariant "count equals lines held and in flight" failed

$(BUILD)/sru_messages_2_pass.m: $(BUILD)/sru_messages_2.m
	sed 's/(RETRY ? !evict_retry.valid | retry_pass : free_places() > 0)/(RETRY ? true : free_places() > 0)/' $< > $@
	! cmp -s $< $@
EXPECT_sru_messages_2_pass := No error found.

$(BUILD)/sru_bank_pipeline_4_last_place.m: $(BUILD)/sru_bank_pipeline_4.m
	sed 's/^  return free_places() > (allocating ? 1 : 0);/  return free_places() > 0;/' $< > $@
	! cmp -s $< $@
EXPECT_sru_bank_pipeline_4_last_place := invariant "every swept way holds one place" failed

$(BUILD)/sru_bank_pipeline_4_count.m: $(BUILD)/sru_bank_pipeline_4.m
	sed 's/^          not_done := true;$$/          not_done := true; e[w].count := e[w].count - o.lines; written := w;/' $< > $@
	! cmp -s $< $@
EXPECT_sru_bank_pipeline_4_count := not-done eviction changed the bank

$(BUILD)/sru_bank_pipeline_4_pass.m: $(BUILD)/sru_bank_pipeline_4.m
	sed 's/^      if retries > 0 then$$/      if retries > 0 \& !evict_head.valid then/' $< > $@
	! cmp -s $< $@
EXPECT_sru_bank_pipeline_4_pass := retry queue overflow

# The copy runs without stuttering detection, which would report its loop of
# identical retries first, so that the liveness property is seen to fail.
$(BUILD)/sru_bank_pipeline_4_yield.m: $(BUILD)/sru_bank_pipeline_4.m
	sed 's/done_place() < PLACES/done_place() < PLACES \& retry_count = 0 \& evictions_in_flight() = 0/' $< > $@
	! cmp -s $< $@
$(BUILD)/sru_bank_pipeline_4_yield.c: RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
EXPECT_sru_bank_pipeline_4_yield := liveness property "retried evictions complete" violated

$(BUILD)/sru_bank_pipeline_5_early_free.m: $(BUILD)/sru_bank_pipeline_5.m
	sed 's/& forall h: Half do places\[k\].visits\[h\] = HALF_ROWS endforall then/\& forall r: Row do !remap[r].valid | remap[r].slot != places[k].slot endforall then/' $< > $@
	! cmp -s $< $@
EXPECT_sru_bank_pipeline_5_early_free := place freed while an install for its slot is queued

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) $< --output $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	@echo "checking $*"
	@if timeout $(TIMEOUT) $< > $@.tmp 2>&1; then \
	  mv $@.tmp $@; \
	  grep -E 'states,|No error found' $@; \
	else \
	  status=$$?; \
	  sed -n '/error trace for the error/,/End of the error trace/p' $@.tmp | grep -vE '^\s*$$|^-+$$' | head -80; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(TIMEOUT) s"; fi; \
	  echo "$*: failed"; exit 1; \
	fi

$(BUILD)/%.expected: $(BUILD)/%.bin
	@echo 'checking $*, expecting: $(EXPECT_$*)'
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(TIMEOUT) s"; exit 1; fi; \
	grep -E 'states,' $(BUILD)/$*.log; \
	if [ '$(EXPECT_$*)' = 'No error found.' ]; then \
	  [ $$status -eq 0 ] && grep -qF '$(EXPECT_$*)' $(BUILD)/$*.log; \
	else \
	  [ $$status -ne 0 ] && grep -qF '$(EXPECT_$*)' $(BUILD)/$*.log; \
	fi || { echo "$*: did not give the expected result"; exit 1; }; \
	sed -n '/error trace for the error/,/End of the error trace/p' $(BUILD)/$*.log | grep -c '^Rule' | sed 's/^/steps in the trace: /'
	@cp $(BUILD)/$*.log $@

clean:
	rm -rf $(BUILD)
