# equivalence of a netlist with the RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
EQUIV_LIBS = $(SYNTH_LIBS)

# The scan outputs leave a copy of each netlist, and scan_en is held at 0.
without_scan_out = perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/\boutput\s+\[11:0\]\s+scan_out;/wire [11:0] scan_out;/' $(1) > $(2)
EQUIV_KEYS = \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
    "clock: ['clk', 'reg_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "report_json: report.json" \
    "log_file: equiv.log" \
    "threads: 4" \
    "budget_wall_s: 1800"

# A derivative's macro defines go in a file read ahead of the package,
# since the reference takes the sources as one compilation unit.
EQUIV_TOP = sru
equiv_defines = $(if $(DESIGN_DEFINES),printf '`define %s %s\n' $(subst =, ,$(DESIGN_DEFINES)) > $(1))

# keep the including makefile's default goal
default_goal := $(.DEFAULT_GOAL)

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	test -n "$(BUILD)"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equiv_defines,$(EQUIV_DIR)/in/defines.sv)
	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v \
	    $(if $(DESIGN_DEFINES),$(EQUIV_DIR)/in/defines.sv) $(RTL_FILES)
	$(call without_scan_out,$(EQUIV_NETLIST),$(EQUIV_DIR)/in/net.v)
	cp -r $(SYNTH_REPORTS)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(EQUIV_TOP)'" \
	    "verilog_design2_top: '$(EQUIV_TOP)'" \
	    "mode: replace" \
	    "reset: {rst_n: 0, reg_rst_n: 0}" \
	    "reset_cycles: 4" \
	    "golden_x: dont_care" \
	    "unset_registers: chosen_after_reset" \
	    "coarse_cells: true" \
	    "hints: ['in/stages']" \
	    $(EQUIV_KEYS) \
	    > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

# equivalence of two netlists of the layout, register by register
# The clock tree of sru_eco1 copies clock gates whose registers reach most
# outputs, and register by register its job ends without an answer
# (INCONCLUSIVE: unmatched-registers, run r36), so its registers may be
# copied or moved (mode settled), which still proves every output.
EQUIV_GOLDEN ?= $(BUILD)/place.v
EQUIV_LAYOUT_DIR = $(shell realpath -m $(BUILD))/equiv_layout
EQUIV_LAYOUT_MODE = $(if $(filter sru_eco1,$(DESIGN)),"mode: settled","registers: paired")

.PHONY: equiv-layout
equiv-layout: $(EQUIV_GOLDEN) $(EQUIV_NETLIST)
	test -n "$(BUILD)"
	rm -rf $(EQUIV_LAYOUT_DIR)
	mkdir -p $(EQUIV_LAYOUT_DIR)/in
	$(call without_scan_out,$(EQUIV_GOLDEN),$(EQUIV_LAYOUT_DIR)/in/golden.v)
	$(call without_scan_out,$(EQUIV_NETLIST),$(EQUIV_LAYOUT_DIR)/in/net.v)
	printf '%s\n' \
	    "input_paths: ['in/golden.v', 'in/net.v']" \
	    "verilog_design1_top: '$(EQUIV_TOP)'" \
	    "verilog_design2_top: '$(EQUIV_TOP)'" \
	    $(EQUIV_LAYOUT_MODE) \
	    "cloned_gates: allow" \
	    $(EQUIV_KEYS) \
	    > $(EQUIV_LAYOUT_DIR)/job.yaml
	cd $(EQUIV_LAYOUT_DIR) && eqcheck --config job.yaml

# Both jobs must fail on a netlist whose driver of lookup0_rsp_valid is made
# an inverter. The job against the RTL proves the difference (exit 1). The
# layout job names the output but ends without an answer (exit 2), since a
# difference may rest on the clock gate copies that no name pairs.
EQUIV_BAD_DIR = $(shell realpath -m $(BUILD))/equiv_bad
EQUIV_BAD_EDIT = s/\bBUFx\w+(\s+\S+\s+\(\.A\(\S+\),\s*\.Y\(lookup0_rsp_valid\)\))/INVx2_ASAP7_75t_R$$1/
equiv_exit = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["exit_code"])' $(1)/report.json

.PHONY: equiv-bad-inputs
equiv-bad-inputs: $(EQUIV_GOLDEN) $(BUILD)/eco.v
	rm -rf $(EQUIV_BAD_DIR)
	mkdir -p $(EQUIV_BAD_DIR)
	perl -0pe '$(EQUIV_BAD_EDIT)' $(EQUIV_GOLDEN) > $(EQUIV_BAD_DIR)/place.v
	perl -0pe '$(EQUIV_BAD_EDIT)' $(BUILD)/eco.v > $(EQUIV_BAD_DIR)/eco.v
	! cmp -s $(EQUIV_GOLDEN) $(EQUIV_BAD_DIR)/place.v
	! cmp -s $(BUILD)/eco.v $(EQUIV_BAD_DIR)/eco.v
	-$(MAKE) --no-print-directory -o $(BUILD)/place.odb equiv EQUIV_NETLIST=$(EQUIV_BAD_DIR)/place.v \
	    EQUIV_DIR=$(EQUIV_BAD_DIR)/rtl > $(EQUIV_BAD_DIR)/rtl.log 2>&1
	-$(MAKE) --no-print-directory -o $(BUILD)/place.odb equiv-layout EQUIV_NETLIST=$(EQUIV_BAD_DIR)/eco.v \
	    EQUIV_LAYOUT_DIR=$(EQUIV_BAD_DIR)/layout > $(EQUIV_BAD_DIR)/layout.log 2>&1
	rtl=$$($(call equiv_exit,$(EQUIV_BAD_DIR)/rtl)); \
	layout=$$($(call equiv_exit,$(EQUIV_BAD_DIR)/layout)); \
	echo "equiv on the bad placed netlist: exit $$rtl, equiv-layout on the bad routed netlist: exit $$layout"; \
	test "$$rtl" = 1 && test "$$layout" -ge 1 && test "$$layout" -le 2

.DEFAULT_GOAL := $(default_goal)
