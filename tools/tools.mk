TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# versions, part of every stage stamp
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; poppy --version; eqcheck --version)

comma := ,
empty :=
space := $(empty) $(empty)

# synthesis, slow corner, lvt first
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SYNTH_THREADS ?= 8
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# place and route
export OPENROAD_EXE := $(shell command -v laypnr)

# The tree builder spends skew on timing unless a bound is given, and
# delays whole trees to spare hold buffers, which raises every insertion
# delay.
export SRU_CTS_ARGS = -max_skew 40 -no_tree_balance

# The flow takes the synthesized netlist as it stands. Its own synthesis
# results are marked as up to date, since it would otherwise redo every
# stage on each call.
export SYNTH_NETLIST_FILES = $(abspath $(SYNTH_NETLIST))
FLOW_KEEP_SYNTH = -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# simulation
simulate = poppy sim $(addprefix -I ,$(2)) $(1) --top $(3) --seed 1 $(4)

# equivalence of a netlist with the RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
EQUIV_LIBS = $(SYNTH_LIBS)

# keep the including makefile's default goal
default_goal := $(.DEFAULT_GOAL)

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	test -n "$(BUILD)"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/\boutput\s+\[11:0\]\s+scan_out;/wire [11:0] scan_out;/' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_REPORTS)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "reset: {rst_n: 0, reg_rst_n: 0}" \
	    "reset_cycles: 4" \
	    "golden_x: dont_care" \
	    "unset_registers: chosen_after_reset" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'reg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "report_json: report.json" \
	    "log_file: equiv.log" \
	    "threads: 4" \
	    "budget_wall_s: 1800" \
	    > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

.DEFAULT_GOAL := $(default_goal)
