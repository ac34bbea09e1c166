BUILD := $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
TIMEOUT ?= 300
PYTHON ?= python3

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering
CFLAGS := -O2 -mcx16

CHECKS := sru_messages_0 sru_messages_1 sru_bank_pipeline_0 sru_bank_pipeline_1 sru_bank_pipeline_2 sru_bank_pipeline_3

.PHONY: model murphi throughput clean
.SECONDARY:

model: murphi throughput

murphi: $(addprefix $(BUILD)/,$(addsuffix .log,$(CHECKS)))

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

clean:
	rm -rf $(BUILD)
