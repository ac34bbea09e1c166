# A functional ECO: the patched sources are synthesized, their difference
# from the base design's routed netlist is applied to its final database,
# and the result goes through the final stage like any layout.
ECO_START = build/$(ECO_BASE)
ECO_WORK = $(BUILD)/eco
ECO_PREFIX = $(subst $(ECO_BASE)_,,$(DESIGN))
ECO_START_FILES = $(ECO_START)/final.odb $(ECO_START)/final.sdc $(ECO_START)/final.v $(ECO_START)/final.spef \
    $(ECO_START)/scan_chains.txt

# Spare gates within this reach of a new gate's loads take its place, in um.
ECO_SPARE_UM ?= 25

# the base design's final layout, built by its own targets
$(STAMPS)/start: FORCE
	$(MAKE) --no-print-directory DESIGN=$(ECO_BASE) $(ECO_START)/final.odb
	$(call stamp,$(ECO_START_FILES),)

# the difference, as edits
$(STAMPS)/diff: $(STAMPS)/start $(SYNTH_NETLIST) FORCE
	$(call stamp,$(STAMPS)/start $(SYNTH_NETLIST) eco/netlist_diff.py $(SYNTH_LIBS),$(ECO_PREFIX))

$(ECO_WORK)/diff.txt: $(STAMPS)/diff
	mkdir -p $(ECO_WORK)
	python3 eco/netlist_diff.py $(ECO_START)/final.v $(SYNTH_NETLIST) --liberty $(SYNTH_LIBS) --prefix $(ECO_PREFIX) \
	    --out $(ECO_WORK)/diff.tmp --summary $(ECO_WORK)/diff.json > $(ECO_WORK)/diff.log 2>&1 \
	    || { cat $(ECO_WORK)/diff.log; exit 1; }
	cat $(ECO_WORK)/diff.log
	mv $(ECO_WORK)/diff.tmp $@

# Each step of the ECO saves its database, and a step reruns only when its
# inputs change.
ECO_ENV = SRU_ECO_WORK=$(abspath $(ECO_WORK)) SRU_ECO_DIFF=$(abspath $(ECO_WORK)/diff.txt) \
    SRU_ECO_SPEF=$(abspath $(ECO_START)/final.spef) SRU_ECO_CHAINS=$(abspath $(ECO_START)/scan_chains.txt) \
    SRU_ECO_SPARE_UM=$(ECO_SPARE_UM) SRU_ECO_ROUTED_SPEF=$(abspath $(ECO_WORK)/route.spef)
eco_step = $(ECO_ENV) $(FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/$(1).tcl) RUN_LOG_NAME_STEM=5_$(2)_eco_$(1)

$(STAMPS)/eco_edit: $(ECO_WORK)/diff.txt FORCE
	$(call stamp,$(ECO_WORK)/diff.txt $(STAMPS)/start eco/edit.tcl eco/eco.mk $(LAYOUT_INPUTS),$(TOOL_VERSIONS) spare $(ECO_SPARE_UM))

$(FLOW_RESULTS)/5_5_eco_edit.odb: $(STAMPS)/eco_edit
	rm -f $(FLOW_RESULTS)/5_5_eco_*
	mkdir -p $(FLOW_RESULTS)
	ln -sf $(abspath $(ECO_START)/final.odb) $(FLOW_RESULTS)/5_5_eco_start.odb
	cp $(ECO_START)/final.sdc $(FLOW_RESULTS)/5_5_eco_start.sdc
	$(call eco_step,edit,5)

$(STAMPS)/eco_route: $(FLOW_RESULTS)/5_5_eco_edit.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/5_5_eco_edit.odb eco/route.tcl eco/eco.mk $(LAYOUT_INPUTS),$(TOOL_VERSIONS))

$(FLOW_RESULTS)/5_6_eco_route.odb: $(STAMPS)/eco_route
	$(call eco_step,route,6)
	$(FLOW_MAKE) 5_6_eco_route.odb.def
	$(call extract,$(FLOW_RESULTS)/5_6_eco_route.odb.def,$(ECO_WORK)/route.spef)
	rm $(FLOW_RESULTS)/5_6_eco_route.odb.def

$(STAMPS)/eco: $(FLOW_RESULTS)/5_6_eco_route.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/5_6_eco_route.odb eco/close.tcl eco/eco.mk $(LAYOUT_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/eco.odb: $(STAMPS)/eco
	$(call eco_step,close,7)
	$(call save,5_7_eco,eco)
	$(FLOW_MAKE) 5_7_eco.odb.v
	cp $(FLOW_RESULTS)/5_7_eco.odb.v $(BUILD)/eco.v

eco: $(BUILD)/eco.odb

# The final netlist must match the new synthesis at every register, clock
# gate, macro pin and output, over the same random patterns.
all: eco-check

eco-check: $(BUILD)/final.odb
	python3 eco/netlist_diff.py --check $(BUILD)/final.v $(SYNTH_NETLIST) --liberty $(SYNTH_LIBS)

# Both ECO checks on bad inputs made from the ECO's own outputs: the final
# netlist with the driver of one output inverted, and the final DEF with a
# flop that is not a scan flop.
ECO_BAD = $(ECO_WORK)/bad

.PHONY: eco-bad-inputs
eco-bad-inputs: $(BUILD)/final.odb
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	perl -0pe 's/\bBUFx\w+(\s+\S+\s+\(\.A\(\S+\),\s*\.Y\(lookup0_rsp_valid\)\))/INVx2_ASAP7_75t_R$$1/' \
	    $(BUILD)/final.v > $(ECO_BAD)/final.v
	! cmp -s $(BUILD)/final.v $(ECO_BAD)/final.v
	python3 eco/netlist_diff.py --check $(ECO_BAD)/final.v $(SYNTH_NETLIST) --liberty $(SYNTH_LIBS) \
	    > $(ECO_BAD)/check.log 2>&1; test $$? -eq 1 && grep -q 'differs port:lookup0_rsp_valid' $(ECO_BAD)/check.log
	python3 eco/add_flop.py $(BUILD)/final.def $(ECO_BAD)/final.def
	SRU_DEF=$(ECO_BAD)/final.def SRU_CONFIG=$(FLOW_SETTINGS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_splash -exit eco/check_floorplan.tcl > $(ECO_BAD)/floorplan.log 2>&1; \
	    test $$? -eq 1 && grep -q '^FAIL  1 registers without a scan flop' $(ECO_BAD)/floorplan.log
	@echo "eco bad inputs: the netlist check and the floorplan check both failed as expected"

# The frozen table of the sign-off configuration carries this ECO's own
# except list, so it is written from the edits and committed beside the
# configuration. check-eco-frozen fails when the committed table is stale.
ECO_FROZEN = signoff/$(DESIGN)_frozen.toml
ECO_FROZEN_REASON = the ECO removes the start gates that its patch leaves without loads and the \
    start registers that the patch drops, adds the patch's registers as scan flops on the clock leaf \
    nearest their loads, and renames a register whose synthesized name changes with its reset value \
    or enable, keeping its cell, place and clock leaf

.PHONY: frozen-update check-eco-frozen

$(ECO_WORK)/frozen.toml: $(BUILD)/eco.odb
	{ echo "# written by make DESIGN=$(DESIGN) frozen-update from the ECO's edits (eco/edit.tcl)"; \
	  echo "[frozen]"; \
	  echo 'start = "$(ECO_START)/final.def"'; \
	  echo 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'; \
	  cat $(ECO_WORK)/frozen_except.txt; \
	  echo 'reason = "$(strip $(ECO_FROZEN_REASON))"'; } > $@

frozen-update: $(ECO_WORK)/frozen.toml
	cp $< $(ECO_FROZEN)

check-eco-frozen: $(ECO_WORK)/frozen.toml
	@cmp -s $< $(ECO_FROZEN) || { echo "eco: $(ECO_FROZEN) differs from this ECO's edits; run make DESIGN=$(DESIGN) frozen-update"; exit 1; }
	@echo "eco: $(ECO_FROZEN) matches this ECO's edits"
