# ----------------------------------------------------------------------
# handoff.mk    Hand-off views of both levels
# ----------------------------------------------------------------------

# GDS, netlist, parasitics and the SDC of each mode of both levels, and
# the partition's LEF and Liberty at SS, TT and FF, under
# build/handoff/REVISION. One extraction serves every corner, because the
# kit has one set of RC rules for the slow and the fast corner.
HANDOFF = $(CURDIR)/build/handoff/$(REVISION)

.PHONY: handoff
handoff: $(BUILD)/tree_engine/stamp/views.done $(BUILD)/flow_classifier/stamp/final.done
	$(foreach level,tree_engine flow_classifier, \
	  mkdir -p $(HANDOFF)/$(level) && \
	  cp -L $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef \
	    $(HANDOFF)/$(level)/ && \
	  cp flow/constraints/$(level)_func.sdc flow/constraints/$(level)_shift.sdc $(HANDOFF)/$(level)/ &&) true
	cp $(ENGINE_VIEWS)/tree_engine.lef $(ENGINE_VIEWS)/tree_engine_slow.lib \
	  $(ENGINE_VIEWS)/tree_engine_typical.lib $(ENGINE_VIEWS)/tree_engine_fast.lib $(HANDOFF)/tree_engine/
	ls -l $(HANDOFF)/*

include flow/handoff_sdc.mk
