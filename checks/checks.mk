# A design's checks write to its own folder, also when a make of the other
# design has exported its folder, since CI runs both side by side.
ifneq ($(origin CHECKS_OUT),command line)
CHECKS_OUT = $(if $(DESIGN_SUFFIX),$(BUILD)/checks,build/checks)
endif
CHECK_RTL_NETLIST ?= $(SYNTH_NETLIST)
CHECK_FINAL_NETLIST ?= $(BUILD)/final.v
# An edited layout has no placed stage of its own, and the RTL of a
# functional ECO is the patched copy.
CHECK_PLACED_DEF ?= $(if $(IS_EDIT),$(BUILD)/final.def,$(BUILD)/place.def)
export CHECK_RTL_DIR = $(if $(IS_ECO),$(abspath $(ECO_SOURCE))/rtl,$(abspath rtl))
CHECK_PLACED_SDC ?= $(BUILD)/place.sdc
CHECK_FINAL_DEF ?= $(BUILD)/final.def
CHECK_FINAL_SDC ?= $(BUILD)/final.sdc
CHECK_FINAL_SPEF ?= $(BUILD)/final.spef
CHECK_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

export CHECKS_OUT
export CHECK_DEFINES = $(DESIGN_DEFINES)
export VIEW_NAME = $(DESIGN)

CHECKS = check-xcheck-rtl check-xcheck-synth check-xcheck-final check-vt-mix check-outline-placed \
    check-outline-final check-insertion-ss check-insertion-ff check-scan-shift check-pin-order check-macro-duty \
    check-spine-bank $(ECO_CHECKS)

.PHONY: checks $(CHECKS)

checks: $(CHECKS)

# four-state simulation from reset
check-xcheck-rtl: $(if $(IS_ECO),source)
	checks/xcheck.sh rtl

check-xcheck-synth:
	checks/xcheck.sh netlist $(CHECK_RTL_NETLIST)

check-xcheck-final:
	checks/xcheck.sh netlist $(CHECK_FINAL_NETLIST)

# threshold mix
check-vt-mix:
	python3 checks/vt_mix.py $(CHECK_FINAL_DEF)

# outline and utilization
check-outline-placed:
	python3 checks/outline.py $(CHECK_PLACED_DEF)

check-outline-final:
	python3 checks/outline.py $(CHECK_FINAL_DEF)

# registers of a bank split over two rows, in the spine between its halves
check-spine-bank:
	python3 checks/spine_bank.py $(CHECK_PLACED_DEF)

# clock insertion delay, one corner a session
check-insertion-ss:
	checks/insertion_delay.sh SS $(CHECK_FINAL_DEF) $(CHECK_FINAL_SDC) $(CHECK_FINAL_SPEF)

check-insertion-ff:
	checks/insertion_delay.sh FF $(CHECK_FINAL_DEF) $(CHECK_FINAL_SDC) $(CHECK_FINAL_SPEF)

# scan shift through every chain of the final netlist
check-scan-shift:
	python3 checks/scan_shift.py $(CHECK_FINAL_NETLIST) $(CHECK_CHAINS)

# enable and clock duty of every macro on the power workload
check-macro-duty: $(if $(IS_ECO),source)
	python3 checks/macro_duty.py --design $(DESIGN)

# each check on a bad input made from the block's own outputs
.PHONY: checks-bad-inputs
checks-bad-inputs: $(SYNTH_NETLIST) $(BUILD)/place.odb
	tests/cases/bad_inputs.sh $(SYNTH_NETLIST) $(CHECK_PLACED_DEF) $(CHECK_PLACED_SDC) $(CHECK_CHAINS)

# hold buffers by the path that each one fixes, a report at FF
.PHONY: hold-classes
hold-classes:
	python3 checks/hold_classes.py $(CHECK_FINAL_DEF) $(CHECK_FINAL_SDC) $(CHECK_FINAL_SPEF)

# pin order of the routed DEF and of an abstract written from the same database
CHECK_PINS_ODB ?= $(BUILD)/final.odb
CHECK_PINS_DEF ?= $(CHECK_FINAL_DEF)

.PHONY: check-pin-order
check-pin-order:
	@mkdir -p $(CHECKS_OUT)/pins
	ABSTRACT_ODB=$(CHECK_PINS_ODB) ABSTRACT_LEF=$(CHECKS_OUT)/pins/abstract.lef \
	    $(OPENROAD_EXE) -no_init -exit checks/abstract.tcl > $(CHECKS_OUT)/pins/abstract.log 2>&1 || \
	    { echo "FAIL pin order: no abstract, see $(CHECKS_OUT)/pins/abstract.log"; exit 1; }
	python3 views/pin_order.py check $(PIN_ORDER) --def $(CHECK_PINS_DEF) --lef $(CHECKS_OUT)/pins/abstract.lef

# hand-off views: the delivered constraints against sign-off's, and the
# timing model against the routed block
CHECK_FINAL_ODB ?= $(BUILD)/final.odb
CHECK_VIEWS ?= $(BUILD)/handoff
CHECK_VIEWS_SPEF ?= $(BUILD)/final.spef
CHECK_DELIVERED_MODES ?= func shift
CHECK_VIEWS_TARGETS = check-delivered-sdc-ss check-delivered-sdc-ff check-model-ss check-model-ff \
    check-model-shift-ss check-model-shift-ff

.PHONY: $(CHECK_VIEWS_TARGETS) checks-views-bad-inputs

checks: $(CHECK_VIEWS_TARGETS)

check-delivered-sdc-ss:
	checks/delivered_sdc.sh SS $(CHECK_FINAL_DEF) $(CHECK_VIEWS_SPEF) $(CHECK_VIEWS) $(CHECK_DELIVERED_MODES)

check-delivered-sdc-ff:
	checks/delivered_sdc.sh FF $(CHECK_FINAL_DEF) $(CHECK_VIEWS_SPEF) $(CHECK_VIEWS) $(CHECK_DELIVERED_MODES)

check-model-ss:
	checks/timing_model.sh SS $(CHECK_FINAL_ODB) $(CHECK_VIEWS_SPEF) $(CHECK_FINAL_SDC) $(CHECK_VIEWS) func

check-model-ff:
	checks/timing_model.sh FF $(CHECK_FINAL_ODB) $(CHECK_VIEWS_SPEF) $(CHECK_FINAL_SDC) $(CHECK_VIEWS) func

check-model-shift-ss:
	checks/timing_model.sh SS $(CHECK_FINAL_ODB) $(CHECK_VIEWS_SPEF) $(CHECK_FINAL_SDC) $(CHECK_VIEWS) shift

check-model-shift-ff:
	checks/timing_model.sh FF $(CHECK_FINAL_ODB) $(CHECK_VIEWS_SPEF) $(CHECK_FINAL_SDC) $(CHECK_VIEWS) shift

checks-views-bad-inputs:
	tests/cases/views_bad_inputs.sh $(BUILD)

# abstract's M8 and M9 against the routed grid
CHECK_ABSTRACT ?= $(CHECK_VIEWS)/$(DESIGN).lef

.PHONY: check-abstract-grid

checks: check-abstract-grid

check-abstract-grid:
	python3 checks/abstract_grid.py $(CHECK_ABSTRACT) $(CHECK_FINAL_DEF)
