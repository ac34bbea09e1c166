# Sources of a design made by a patch: the RTL and bench of the base
# design with eco/NAME.patch applied, in a copy under the build folder.
# Whether its layout is an edit of the base design's routed database
# (eco/eco.mk) or is rebuilt at the base design's outline, pins and
# abstract is set in the Makefile.
ECO_PATCH ?= eco/$(DESIGN).patch
ECO_SOURCE = $(BUILD)/src

.PHONY: source check-eco-floorplan

$(ECO_PATCH):
	@echo "eco: no patch $(ECO_PATCH); give another with ECO_PATCH=FILE"; exit 1

# patched copy of the sources
source: $(ECO_SOURCE)/patched

$(STAMPS)/source: FORCE
	$(call stamp,$(ECO_PATCH) $(sort $(shell find rtl tb -type f -not -path '*/__pycache__/*')),)

$(ECO_SOURCE)/patched: $(STAMPS)/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -a rtl tb $(ECO_SOURCE)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH)) \
	    || { echo "eco: $(ECO_PATCH) does not apply to rtl/ and tb/"; rm -rf $(ECO_SOURCE); exit 1; }
	touch $@

$(STAMPS)/synth: $(ECO_SOURCE)/patched

# Every sequential cell of the layout but the synchronizer flops and the
# unconnected spares must be a scan flop on a chain.
ECO_CHECKS = check-eco-floorplan

check-eco-floorplan: $(BUILD)/final.odb
	SRU_DEF=$(BUILD)/final.def SRU_CONFIG=$(FLOW_SETTINGS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_splash -exit eco/check_floorplan.tcl
