HANDOFF = $(BUILD)/handoff
HANDOFF_LIBS_ss = $(SYNTH_LIBS)
HANDOFF_LIBS_ff = $(subst _SS_,_FF_,$(SYNTH_LIBS))

handoff: $(BUILD)/final.odb
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/sru.gds
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/sru.spef
	cp $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF)/
	grep -v set_driving_cell $(SDC_FUNC) > $(HANDOFF)/views.sdc
	for corner in ss ff; do \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_ODB=$(BUILD)/final.odb \
	    HANDOFF_SDC=$(HANDOFF)/views.sdc HANDOFF_SPEF=$(HANDOFF)/sru.spef \
	    HANDOFF_LIBS="$$(if [ $$corner = ss ]; then echo '$(HANDOFF_LIBS_ss)'; else echo '$(HANDOFF_LIBS_ff)'; fi)" \
	    $(OPENROAD_EXE) -no_init -exit views/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 || exit 1; \
	done
	rm $(HANDOFF)/views.sdc
