# deliberate mutants from tests/cases against the unchanged RTL
# The first list must prove equivalent (exit 0), the second must not (exit 1).
# Mutants 28, 100 and 103 are left out because these jobs end without an
# answer (28, 100) or differ at the macro pins (103). Their proofs are the
# unit proofs of tests/formal.
MUTANT_EQUIVALENT ?=
MUTANT_DIFFERENT ?= ready_in_init
MUTANT_PROOF_DIR ?= $(shell realpath -m $(BUILD))/mutant_proofs
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 3600

# Every macro pin is a compare point, also while the macro ignores it. Both
# designs of a proof therefore hold the address at 0 while the chip enable is
# low, and the write data at 0 while no write is enabled, as the macro model
# reads neither then.
mask_macro_pins = perl -0pi -e 's/\.addr_in\(row\[k\]\)/.addr_in(macro_enable[k] ? row[k] : 8\x27d0)/; \
    s/\.we_in\(write\[k\]\)/.we_in(macro_enable[k] \& write[k])/; \
    s/\.wd_in\(write_data\[k\]\)/.wd_in(macro_enable[k] \& write[k] ? write_data[k] : 128\x27d0)/' $(1)/rtl/sru_sram.sv \
    && grep -q 'addr_in(macro_enable' $(1)/rtl/sru_sram.sv

mutant_rtl = $(foreach file,$(RTL_FILES),$(1)/$(file))

# golden: the unchanged RTL, as a reference
$(MUTANT_PROOF_DIR)/golden/ref.v: $(RTL_FILES) tools/mutant_proofs.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	$(call mask_macro_pins,$(@D))
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(@D)/ref.found -o $(@D)/ref.v $(call mutant_rtl,$(@D))

# candidate: the patched RTL, synthesized, then the proof
mutant-proof-%: SYNTH_THREADS = $(MUTANT_THREADS)
mutant-proof-%: $(MUTANT_PROOF_DIR)/golden/ref.v tests/cases/mutant_%.patch
	test -n "$(BUILD)"
	rm -rf $(MUTANT_PROOF_DIR)/$*
	mkdir -p $(MUTANT_PROOF_DIR)/$*/synth $(MUTANT_PROOF_DIR)/$*/in
	cp -r rtl $(MUTANT_PROOF_DIR)/$*/rtl
	patch -s -d $(MUTANT_PROOF_DIR)/$* -p1 < tests/cases/mutant_$*.patch
	$(call mask_macro_pins,$(MUTANT_PROOF_DIR)/$*)
	$(call synthesize,$(MUTANT_PROOF_DIR)/$*/synth.v,$(MUTANT_PROOF_DIR)/$*/synth,$(SDC_FUNC),$(call mutant_rtl,$(MUTANT_PROOF_DIR)/$*))
	cp $(MUTANT_PROOF_DIR)/golden/ref.v $(MUTANT_PROOF_DIR)/golden/ref.v.boxes $(MUTANT_PROOF_DIR)/$*/in/
	$(call without_scan_out,$(MUTANT_PROOF_DIR)/$*/synth.v,$(MUTANT_PROOF_DIR)/$*/in/net.v)
	cp -r $(MUTANT_PROOF_DIR)/$*/synth/stages $(MUTANT_PROOF_DIR)/$*/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "mode: replace" \
	    "reset: {rst_n: 0, reg_rst_n: 0}" \
	    "reset_cycles: 4" \
	    "golden_x: dont_care" \
	    "unset_registers: chosen_after_reset" \
	    "coarse_cells: true" \
	    "hints: ['in/stages']" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "clock: ['clk', 'reg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "report_json: report.json" \
	    "log_file: equiv.log" \
	    "trace_vcd: difference.vcd" \
	    "threads: $(MUTANT_THREADS)" \
	    "budget_wall_s: $(MUTANT_BUDGET_S)" \
	    > $(MUTANT_PROOF_DIR)/$*/job.yaml
	-cd $(MUTANT_PROOF_DIR)/$* && eqcheck --config job.yaml > eqcheck.out 2>&1
	@echo "mutant $*: eqcheck exit $$($(call equiv_exit,$(MUTANT_PROOF_DIR)/$*)), $$(grep -m1 -o 'Verdict: .*' $(MUTANT_PROOF_DIR)/$*/equiv.log | cut -c1-160)"

# one proof at a time, since each takes the thread budget of its job
MUTANT_NAMES = $(MUTANT_EQUIVALENT) $(MUTANT_DIFFERENT)
.NOTPARALLEL: mutant-proofs

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_NAMES))
	@passed=0; failed=0; \
	for name in $(MUTANT_NAMES); do \
	    code=$$($(call equiv_exit,$(MUTANT_PROOF_DIR)/$$name) 2>/dev/null || echo none); \
	    case " $(MUTANT_DIFFERENT) " in *" $$name "*) want=1;; *) want=0;; esac; \
	    if [ "$$code" = "$$want" ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "mutant proofs: $$name ended at exit $$code, expected $$want"; fi; \
	done; \
	echo "mutant proofs: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
