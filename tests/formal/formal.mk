FORMAL_DIR ?= $(shell realpath -m $(BUILD))/formal

# patches applied after the mutant, to see a proof fail
FORMAL_INIT_FAULT ?=
FORMAL_SHADOW_FAULT ?=
FORMAL_BANK_MUTANT ?= tests/cases/mutant_28.patch

# work folder with the RTL, the cell models and the mutated module renamed
# $(1) proof, $(2) module, $(3) patches
define formal_sources
	rm -rf $(FORMAL_DIR)/$(1)
	mkdir -p $(FORMAL_DIR)/$(1)/other
	cp -r rtl $(FORMAL_DIR)/$(1)/other/rtl
	$(foreach patch,$(3),patch -s -d $(FORMAL_DIR)/$(1)/other -p1 < $(patch) &&) true
	sed 's/^module $(2)$$/module $(2)_other/' $(FORMAL_DIR)/$(1)/other/rtl/$(2).sv > $(FORMAL_DIR)/$(1)/$(2)_other.sv
	grep -q '^module $(2)_other$$' $(FORMAL_DIR)/$(1)/$(2)_other.sv
	cp rtl/*.sv tb/models/asap7_cells.sv tb/models/fakeram_256x128.sv tests/formal/$(1).sv tests/formal/$(1).sby \
	    $(FORMAL_DIR)/$(1)/
endef

# The macro clock pins are compared ungated. Each gate takes the chip enable,
# which is compared itself, and the latch of the gate model loses its
# state in the induction step of the multiclock proof.
ungate_macro_clocks = perl -0pi -e 's/\.clk\(macro_clk\)/.clk(clk)/' $(1)/rtl/sru_sram.sv \
    && ! grep -q '\.clk(macro_clk)' $(1)/rtl/sru_sram.sv

# only a proof that sby ends as PASS passes
define formal_run
	@cd $(FORMAL_DIR)/$(1) && sby -f $(1).sby > sby.log 2>&1; status=$$?; \
	grep -E 'summary: (successful|engine_0 .* returned|.*failed assertion)|DONE' sby.log; \
	test $$status -eq 0 && grep -q 'DONE (PASS' sby.log
endef

# mutant 103: init visits every row once, and every output but init_row is unchanged
.PHONY: formal-init-order
formal-init-order: tests/formal/init_order.sv tests/formal/init_order.sby tests/cases/mutant_103.patch $(FORMAL_INIT_FAULT)
	$(call formal_sources,init_order,sru_init,tests/cases/mutant_103.patch $(FORMAL_INIT_FAULT))
	$(call formal_run,init_order)

# mutant 100: the probe shadows give the same answers
.PHONY: formal-probe-shadow
formal-probe-shadow: tests/formal/probe_shadow.sv tests/formal/probe_shadow.sby tests/cases/mutant_100.patch $(FORMAL_SHADOW_FAULT)
	$(call formal_sources,probe_shadow,sru_rm_xbar,tests/cases/mutant_100.patch $(FORMAL_SHADOW_FAULT))
	$(call formal_run,probe_shadow)

# mutant 28: reverse-map bank 3 with the same outputs and macro pins
.PHONY: formal-bank-fresh
formal-bank-fresh: tests/formal/bank_fresh.sv tests/formal/bank_fresh.sby $(FORMAL_BANK_MUTANT)
	$(call formal_sources,bank_fresh,sru_rm_bank,$(FORMAL_BANK_MUTANT))
	mkdir -p $(FORMAL_DIR)/bank_fresh/rtl
	cp rtl/sru_sram.sv $(FORMAL_DIR)/bank_fresh/rtl/
	$(call mask_macro_pins,$(FORMAL_DIR)/bank_fresh)
	$(call ungate_macro_clocks,$(FORMAL_DIR)/bank_fresh)
	cp $(FORMAL_DIR)/bank_fresh/rtl/sru_sram.sv $(FORMAL_DIR)/bank_fresh/sru_sram.sv
	$(call formal_run,bank_fresh)

# mutant 110: the bank arbiter rotates, so a waiting port loses to each
# other port at most once
FORMAL_ARBITER_FAULT ?=

.PHONY: formal-arbiter-fair
formal-arbiter-fair: tests/formal/arbiter_fair.sv tests/formal/arbiter_fair.sby $(FORMAL_ARBITER_FAULT)
	rm -rf $(FORMAL_DIR)/arbiter_fair
	mkdir -p $(FORMAL_DIR)/arbiter_fair/rtl
	cp rtl/*.sv $(FORMAL_DIR)/arbiter_fair/rtl/
	$(foreach patch,$(FORMAL_ARBITER_FAULT),patch -s -d $(FORMAL_DIR)/arbiter_fair -p1 < $(patch) &&) true
	cp $(FORMAL_DIR)/arbiter_fair/rtl/*.sv tb/models/asap7_cells.sv tb/models/fakeram_256x128.sv \
	    tests/formal/arbiter_fair.sv tests/formal/arbiter_fair.sby $(FORMAL_DIR)/arbiter_fair/
	$(call formal_run,arbiter_fair)

.PHONY: formal
formal: formal-init-order formal-probe-shadow formal-bank-fresh formal-arbiter-fair
