DESIGN = sru
BUILD = build/$(DESIGN)
STAMPS = $(BUILD)/stamps

# Settings of the main design keep their plain names, and those of a
# derivative carry its name (flow/outline_sru_rm8.mk, views/sru_rm8.pins).
DESIGN_SUFFIX = $(if $(filter sru,$(DESIGN)),,_$(DESIGN))
DESIGN_JSON = $(if $(DESIGN_SUFFIX),designs/$(DESIGN).json,design.json)
DESIGN_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_JSON))
PIN_ORDER = views/$(DESIGN).pins

# A functional ECO is a patch of the sources of its base design
# (eco/README.rst), and its RTL is the patched copy that its design file
# lists. Its layout is either an edit of the base design's routed database
# (ECO_EDITED) or rebuilt at the base design's outline, pin order and
# abstract. sru_eco1 is rebuilt, since the edit of its first trial did not
# route (runs/r33-eco-layout.rst).
ECO_DESIGNS = sru_eco1
ECO_EDITED =
ECO_BASE = sru
IS_ECO = $(filter $(DESIGN),$(ECO_DESIGNS))
IS_EDIT = $(filter $(DESIGN),$(ECO_EDITED))

RTL_FILES = $(if $(IS_ECO),$(DESIGN_FILES),rtl/sru_pkg.sv $(filter-out rtl/sru_pkg.sv,$(sort $(wildcard rtl/*.sv))))
DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FUNC = constraints/sru_func.sdc
SDC_SHIFT = constraints/sru_shift.sdc

SYNTH_NETLIST = $(BUILD)/synth.v
SYNTH_REPORTS = $(BUILD)/synth

FLOW_SETTINGS = flow/config.mk
FLOW_CONFIG = flow/config$(DESIGN_SUFFIX).mk
FLOW_WORK = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base

# flow files of the other designs stay out of this design's stamps
DESIGN_NAMES = sru $(basename $(notdir $(wildcard designs/*.json)))
LAYOUT_NAMES = $(filter-out $(ECO_EDITED),$(DESIGN_NAMES))
FLOW_ALL = $(shell find flow -type f -not -path '*/__pycache__/*' | sort)
FLOW_OWN_sru = flow/outline.mk flow/floorplan.tcl
own_flow_files = $(if $(filter sru,$(1)),$(FLOW_OWN_sru),$(filter %_$(1).mk %_$(1).tcl,$(FLOW_ALL)))
FLOW_FILES = $(filter-out $(foreach name,$(filter-out $(DESIGN) $(if $(IS_ECO),$(ECO_BASE)),$(DESIGN_NAMES)),$(call own_flow_files,$(name))),$(FLOW_ALL))

SIGNOFF_CONFIG = signoff/$(DESIGN).toml

all: final

include tools/tools.mk
include tools/equiv.mk
include tools/mutant_proofs.mk
include tests/formal/formal.mk

# layout runs repeat exactly only at a fixed thread count
export NUM_CORES ?= 8

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK))

.PHONY: all synth floorplan place cts route eco final power-sources bench model signoff signoff-design handoff ci ci-design clean FORCE

# A stamp holds the hashes of a stage's inputs and its settings. It is
# rewritten only when they change, so make redoes a stage on a change of
# content and never on a timestamp alone.
# The new stamp has its own name in each shell, since steps of CI that run
# side by side may check one stamp at once.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

# macro defines of the design file, such as the bank count of a derivative
export SYNTH_DEFINES = $(DESIGN_DEFINES)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_LIBS) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS)$(if $(DESIGN_DEFINES), defines $(DESIGN_DEFINES)))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_REPORTS)
	mkdir -p $(SYNTH_REPORTS)
	$(call synthesize,$(BUILD)/synth.tmp.v,$(SYNTH_REPORTS),$(SDC_FUNC),$(RTL_FILES))
	mv $(BUILD)/synth.tmp.v $@

# Each layout stage starts from the saved database of the stage before it,
# and the flow is told to take that database as it stands.
LAYOUT_INPUTS = $(FLOW_FILES) $(PIN_ORDER) $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(TOOLS_LAYOUT_FILES)

define restore
mkdir -p $(FLOW_RESULTS)
cp $(BUILD)/$(1).odb $(FLOW_RESULTS)/$(2).odb
cp $(BUILD)/$(1).sdc $(FLOW_RESULTS)/$(2).sdc
endef

# Routed parasitics come from sign-off's extractor and rules, so that the
# ECO and the hand-off see the wires as sign-off does. The router's own
# extraction read the wide trunk wires up to 7 ps faster (r26).
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7

define extract
PLATFORM_DIR=$(ASAP7_PLATFORM) RCX_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
    openroad -no_splash -exit flow/extract.tcl > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }
endef

define save
cp $(FLOW_RESULTS)/$(1).odb $(BUILD)/$(2).odb
cp $(FLOW_RESULTS)/$(1).sdc $(BUILD)/$(2).sdc
$(FLOW_MAKE) $(1).odb.def
cp $(FLOW_RESULTS)/$(1).odb.def $(BUILD)/$(2).def
endef

ifneq ($(IS_ECO),)
include eco/source.mk
endif

ifeq ($(IS_EDIT),)
# floorplan
floorplan: $(BUILD)/floorplan.odb

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(LAYOUT_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(FLOW_MAKE) clean_synth clean_floorplan
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) floorplan
	$(call save,2_floorplan,floorplan)

# placement
place: $(BUILD)/place.odb $(BUILD)/place.v

$(STAMPS)/place: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(LAYOUT_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/place.odb: $(STAMPS)/place
	$(FLOW_MAKE) clean_place
	$(call restore,floorplan,2_floorplan)
	$(FLOW_MAKE) -o $(abspath $(FLOW_RESULTS))/2_floorplan.odb -o $(abspath $(FLOW_RESULTS))/2_floorplan.sdc place
	$(call save,3_place,place)

# placed netlist, the golden of the layout's equivalence check, since the
# clock tree adds copies of clock gates that only a register-by-register
# comparison can pair
$(BUILD)/place.v: $(BUILD)/place.odb
	$(FLOW_MAKE) -o $(abspath $(FLOW_RESULTS))/3_place.odb 3_place.odb.v
	cp $(FLOW_RESULTS)/3_place.odb.v $@

# clock tree
cts: $(BUILD)/cts.odb

$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(LAYOUT_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(FLOW_MAKE) clean_cts
	$(call restore,place,3_place)
	$(FLOW_MAKE) -o $(abspath $(FLOW_RESULTS))/3_place.odb -o $(abspath $(FLOW_RESULTS))/3_place.sdc cts
	$(call save,4_cts,cts)
	$(FLOW_MAKE) 4_cts.odb.v
	cp $(FLOW_RESULTS)/4_cts.odb.v $(BUILD)/cts.v

# routing
route: $(BUILD)/route.odb

$(STAMPS)/route: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(LAYOUT_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/route.odb: $(STAMPS)/route
	$(FLOW_MAKE) clean_route
	$(call restore,cts,4_cts)
	$(FLOW_MAKE) -o $(abspath $(FLOW_RESULTS))/4_cts.odb -o $(abspath $(FLOW_RESULTS))/4_cts.sdc route
	$(call save,5_route,route)
	$(FLOW_MAKE) 5_route.odb.v
	cp $(FLOW_RESULTS)/5_route.odb.v $(BUILD)/route.v

# timing ECO on the routed database, from its extracted parasitics
eco: $(BUILD)/eco.odb

$(STAMPS)/eco: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(LAYOUT_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/eco.odb: $(STAMPS)/eco
	rm -f $(FLOW_RESULTS)/5_4_eco.*
	$(call restore,route,5_route)
	$(call extract,$(BUILD)/route.def,$(FLOW_RESULTS)/5_4_eco_before.spef)
	SRU_ROUTED_SPEF=$(abspath $(FLOW_RESULTS)/5_4_eco_before.spef) \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(call save,5_4_eco,eco)
	$(FLOW_MAKE) 5_4_eco.odb.v
	cp $(FLOW_RESULTS)/5_4_eco.odb.v $(BUILD)/eco.v
else
include eco/eco.mk
endif

# fill, final report and GDS, on the database after the ECO
final: $(BUILD)/final.odb

$(STAMPS)/final: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb $(LAYOUT_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/final.odb: $(STAMPS)/final
	$(FLOW_MAKE) clean_finish
	$(call restore,eco,5_route)
	$(FLOW_MAKE) -o $(abspath $(FLOW_RESULTS))/5_route.odb -o $(abspath $(FLOW_RESULTS))/5_route.sdc finish
	$(call save,6_final,final)
	cp $(FLOW_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/final.gds
	$(call extract,$(BUILD)/final.def,$(BUILD)/final.spef)
	cp $(FLOW_RESULTS)/scan_chains.txt $(BUILD)/scan_chains.txt

# bump sources for the [power] table of the sign-off configuration
power-sources: $(BUILD)/floorplan.odb
	SRU_DEF=$(BUILD)/floorplan.def SRU_SOURCES=$(BUILD)/power_sources.toml PLATFORM_DIR=$(ASAP7_PLATFORM) \
	    openroad -no_splash -exit flow/power_sources.tcl

# testbench, run by the simulator as the design file lists it
# The design's macro defines go in a file read ahead of the package, since
# the sources are one compilation unit.
BENCH_DEFINES = $(if $(DESIGN_DEFINES),$(BUILD)/bench/defines.sv)
BENCH_FILES = $(BENCH_DEFINES) \
    $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))') \
    tb/models/fakeram_256x128.sv
BENCH_INCLUDES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["inc"] + d["bench"]["inc"]))')
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')

bench: $(if $(IS_ECO),source)
	@mkdir -p $(BUILD)/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BUILD)/bench/runs.txt
	@$(if $(BENCH_DEFINES),printf '`define %s %s\n' $(subst =, ,$(DESIGN_DEFINES)) > $(BENCH_DEFINES))
	@passed=0; failed=0; number=0; \
	while read -r plusargs; do \
	    number=$$((number + 1)); log=$(BUILD)/bench/run$$number.log; \
	    $(call simulate,$(BENCH_FILES),$(BENCH_INCLUDES),$(BENCH_TOP),$$plusargs +period_ns=0.847) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | sort -u)" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "bench: $$plusargs failed, see $$log"; fi; \
	done < $(BUILD)/bench/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# protocol models
model:
	$(MAKE) -C model model

# sign-off of the whole block, and the checks run on every landing
include checks/checks.mk

# SIGNOFF_FLAGS=--release for a release
# The layouts are built side by side at the pinned thread count, and every
# design is then signed off one after the other, since a whole sign-off
# takes about 36 GB. A functional ECO is built in its turn, from the final
# layout of its base design (eco/README.rst).
signoff:
	@mkdir -p build; status=0; \
	for name in $(LAYOUT_NAMES); do \
	    $(MAKE) --no-print-directory DESIGN=$$name build/$$name/final.odb build/$$name/place.v \
	        > build/layout-$$name.log 2>&1 & \
	done; \
	wait; \
	for name in $(DESIGN_NAMES); do \
	    $(MAKE) --no-print-directory DESIGN=$$name signoff-design || status=1; \
	done; \
	exit $$status

# one design; the placed netlist is the golden of the layout equivalence fault
signoff-design: $(SYNTH_NETLIST) $(BUILD)/final.odb $(if $(IS_EDIT),,$(BUILD)/place.v)
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(if $(DESIGN_SUFFIX),,$(MAKE) --no-print-directory formal || status=1;) \
	exit $$status

# hand-off views from the final database
include views/handoff.mk

# checks on every landing, each step counted, all steps run
# Steps start as soon as their inputs exist and run side by side. Each is
# called with its database marked old (-o), so that no two of them try to
# rebuild a stage at once, and a step whose stage failed to build fails
# without running.
CI_OUT = $(BUILD)/ci
CI_PLACED_STEPS = ci-early ci-floorplan
CI_ROUTED_STEPS = ci-layout ci-scan ci-equiv ci-pins ci-abstract $(if $(IS_ECO),ci-frozen)
CI_SOURCE_STEPS = ci-function $(if $(DESIGN_SUFFIX),,ci-formal) ci-xcheck
CI_STEPS = $(CI_SOURCE_STEPS) $(CI_PLACED_STEPS) $(CI_ROUTED_STEPS)
CI_DESIGNS = sru sru_rm8 $(filter-out sru sru_rm8,$(LAYOUT_NAMES))
.PHONY: $(CI_STEPS) ci-formal ci-frozen

ci-function: $(if $(IS_ECO),source)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

ci-formal:
	$(MAKE) --no-print-directory formal

ci-early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(CI_OUT)/early

ci-floorplan: $(BUILD)/place.odb
	SRU_DEF=$(BUILD)/place.def SRU_CONFIG=$(FLOW_SETTINGS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_splash -exit flow/check_floorplan.tcl
	python3 checks/spine_bank.py $(BUILD)/place.def

ci-layout: $(BUILD)/eco.odb
	signoff run $(SIGNOFF_CONFIG) -D stage=eco --only placement,macros,grid,routing,constrained,sdc,slack \
	    --out $(CI_OUT)/layout

ci-xcheck:
	$(MAKE) --no-print-directory check-xcheck-rtl

# the ECO's outline, ports and pins against the base design's routed layout,
# which CI builds first
ci-frozen: $(BUILD)/eco.odb
	signoff run $(SIGNOFF_CONFIG) -D stage=eco --only frozen --out $(CI_OUT)/frozen

ci-scan: $(BUILD)/eco.odb
	$(MAKE) --no-print-directory check-scan-shift CHECK_FINAL_NETLIST=$(BUILD)/eco.v

ci-pins: $(BUILD)/eco.odb
	$(MAKE) --no-print-directory check-pin-order CHECK_PINS_ODB=$(BUILD)/eco.odb CHECK_PINS_DEF=$(BUILD)/eco.def \
	    CHECKS_OUT=$(CI_OUT)/pins

# the committed abstract's M8 and M9 against the grid of the layout just built
ci-abstract: $(BUILD)/eco.odb
	$(MAKE) --no-print-directory check-abstract-grid CHECK_ABSTRACT=views/$(DESIGN).lef CHECK_FINAL_DEF=$(BUILD)/eco.def

ci-equiv: $(BUILD)/eco.odb $(BUILD)/place.v
	$(MAKE) --no-print-directory -o $(BUILD)/place.odb equiv EQUIV_NETLIST=$(BUILD)/place.v
	$(MAKE) --no-print-directory -o $(BUILD)/place.odb -o $(BUILD)/eco.odb equiv-layout \
	    EQUIV_GOLDEN=$(BUILD)/place.v EQUIV_NETLIST=$(BUILD)/eco.v

# Both designs run side by side, each with its layouts at the pinned thread
# count. The unit proofs (ci-formal) hold for the 16-bank design only.
# The designs run two at a time, since three side by side ran out of memory
# on a 48 GB machine (run r33), and the next starts as soon as one ends.
ci:
	@rm -rf build/ci; mkdir -p build/ci; \
	for name in $(CI_DESIGNS); do \
	    while [ $$(ls build/ci | grep -c '\.started$$') -ge $$(($$(ls build/ci | grep -c '\.status$$') + 2)) ]; do \
	        sleep 10; \
	    done; \
	    touch build/ci/$$name.started; \
	    { $(MAKE) --no-print-directory DESIGN=$$name ci-design > build/ci/$$name.log 2>&1; \
	      echo $$? > build/ci/$$name.status; } & \
	done; \
	wait; \
	status=0; \
	for name in $(CI_DESIGNS); do \
	    echo "==> $$name"; cat build/ci/$$name.log; \
	    test "$$(cat build/ci/$$name.status)" = 0 || status=1; \
	done; \
	for name in $(CI_DESIGNS); do echo "ci: $$name $$(tail -n 1 build/ci/$$name.log)"; done; \
	exit $$status

ci-design:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT); \
	step() { \
	    if $(MAKE) --no-print-directory -o $(BUILD)/place.odb -o $(BUILD)/eco.odb $$1 > $(CI_OUT)/$$1.log 2>&1; \
	    then echo passed > $(CI_OUT)/$$1.status; else echo failed > $(CI_OUT)/$$1.status; fi; \
	}; \
	$(if $(IS_ECO),$(MAKE) --no-print-directory source > $(CI_OUT)/source.log 2>&1 || cat $(CI_OUT)/source.log;) \
	for name in $(CI_SOURCE_STEPS); do step $$name & done; \
	if $(MAKE) --no-print-directory place > $(CI_OUT)/place.log 2>&1; then \
	    for name in $(CI_PLACED_STEPS); do step $$name & done; \
	else \
	    for name in $(CI_PLACED_STEPS); do echo "stage place failed" > $(CI_OUT)/$$name.log; echo failed > $(CI_OUT)/$$name.status; done; \
	fi; \
	if $(MAKE) --no-print-directory eco > $(CI_OUT)/eco.log 2>&1; then \
	    for name in $(CI_ROUTED_STEPS); do step $$name & done; \
	else \
	    for name in $(CI_ROUTED_STEPS); do echo "stage eco failed" > $(CI_OUT)/$$name.log; echo failed > $(CI_OUT)/$$name.status; done; \
	fi; \
	wait; \
	tail -n 40 $(CI_OUT)/place.log $(CI_OUT)/eco.log; \
	passed=0; failed=0; listed=0; \
	for name in $(CI_STEPS); do \
	    echo "==> $$name"; cat $(CI_OUT)/$$name.log; \
	    if [ "$$(cat $(CI_OUT)/$$name.status 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	    elif grep -q "^$$name " signoff/pending 2>/dev/null; then listed=$$((listed + 1)); echo "ci: $$name failed, listed in signoff/pending"; \
	    else failed=$$((failed + 1)); echo "ci: $$name failed"; fi; \
	done; \
	for name in $(CI_STEPS); do echo "ci: $$name $$(cat $(CI_OUT)/$$name.status 2>/dev/null || echo failed)"; done; \
	if [ $$listed -gt 0 ]; then echo "ci: $$listed failed as listed in signoff/pending"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
