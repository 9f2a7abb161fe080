# ----------------------------------------------------------------------
# handoff.mk    Hand-off views of both levels
# ----------------------------------------------------------------------

# GDS, netlist, parasitics and the standalone SDC of each mode of both
# levels (handoff_sdc.mk), and the LEF and Liberty at SS, TT and FF of
# both levels, under build/handoff/REVISION. One extraction serves every corner, because the
# kit has one set of RC rules for the slow and the fast corner.
HANDOFF = $(CURDIR)/build/handoff/$(REVISION)

# The routed top (after its ECO) with the partition's views, one corner a
# session. The power of each corner is measured first on both levels'
# netlists with the activity of sign-off's sustained workload, which the
# view's leakage and clock-pin energy take.
TOP_VIEWS   = $(BUILD)/flow_classifier/views
TOP_SDC     = flow/constraints/flow_classifier_func.sdc
TOP_CORNERS = slow typical fast
LIB_KEY     = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))_LIB_FILES
TOP_VIEW_INPUTS = flow/scripts/top_abstract.tcl flow/scripts/top_power.tcl flow/scripts/top_view.py \
                  flow/scripts/view_arcs.py $(TOP_SDC)
ENGINE_SUFFIX ?= $(SIGNOFF_SUFFIX)
ACTIVITY = $(SIGNOFF_OUT)/$(1)$(if $(filter tree_engine,$(1)),$(ENGINE_SUFFIX),$(SIGNOFF_SUFFIX))/activity/activity.tcl

.PHONY: handoff
handoff: $(BUILD)/tree_engine/stamp/views.done $(BUILD)/flow_classifier/stamp/final.done \
         $(TOP_VIEWS)/flow_classifier_fast.lib handoff-sdc
	$(foreach level,tree_engine flow_classifier, \
	  mkdir -p $(HANDOFF)/$(level) && \
	  cp -L $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef \
	    $(HANDOFF)/$(level)/ &&) true
	cp $(ENGINE_VIEWS)/tree_engine.lef $(ENGINE_VIEWS)/tree_engine_slow.lib \
	  $(ENGINE_VIEWS)/tree_engine_typical.lib $(ENGINE_VIEWS)/tree_engine_fast.lib $(HANDOFF)/tree_engine/
	cp $(TOP_VIEWS)/flow_classifier.lef $(TOP_VIEWS)/flow_classifier_slow.lib \
	  $(TOP_VIEWS)/flow_classifier_typical.lib $(TOP_VIEWS)/flow_classifier_fast.lib $(HANDOFF)/flow_classifier/
	ls -l $(HANDOFF)/*

# ----------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------


$(TOP_VIEWS)/flow_classifier_fast.lib: $(BUILD)/flow_classifier/stamp/final.done \
    $(wildcard $(BUILD)/flow_classifier/stamp/eco.done) $(BUILD)/tree_engine/stamp/views.done $(TOP_VIEW_INPUTS)
	mkdir -p $(TOP_VIEWS)
	$(foreach corner,$(TOP_CORNERS), \
	  POWER_CORNER=$(corner) POWER_TOP_DIR=$(BUILD)/flow_classifier POWER_ENGINE_DIR=$(ENGINE_VIEWS) \
	  POWER_LIBS="$(sort $(call ORFS_LIBS,$(call LIB_KEY,$(corner)),$(corner)) \
	    $(call PARTITION_LIBS,$(call LIB_KEY,$(corner))))" \
	  POWER_TOP_ACTIVITY=$(call ACTIVITY,flow_classifier) POWER_ENGINE_ACTIVITY=$(call ACTIVITY,tree_engine) \
	  POWER_OUT=$(TOP_VIEWS)/power_$(corner).tsv \
	  sta -no_init -exit flow/scripts/top_power.tcl > $(TOP_VIEWS)/power_$(corner).log 2>&1 && \
	  $(call ORFS,flow_classifier) ENGINE_VIEWS=$(ENGINE_VIEWS) CORNERS=$(corner) \
	  TOP_VIEW_ODB=$(BUILD)/flow_classifier/final.odb TOP_VIEW_SPEF=$(BUILD)/flow_classifier/final.spef \
	  TOP_VIEW_SDC=$(CURDIR)/$(TOP_SDC) TOP_VIEW_POWER=$(TOP_VIEWS)/power_$(corner).tsv VIEW_DIR=$(TOP_VIEWS) \
	  VIEW_EARLY_DERATE=$(call VIEW_DERATE,early) VIEW_LATE_DERATE=$(call VIEW_DERATE,late) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=6_final_top_abstract_$(corner) run &&) true

.PHONY: flow_classifier-views
flow_classifier-views: $(TOP_VIEWS)/flow_classifier_fast.lib

# ----------------------------------------------------------------------
# Check of the top's views
# ----------------------------------------------------------------------

# Port by port, the routed top with its parasitics and the partition's
# views against a wrapper around the top's Liberty view, with the top's
# own clocks, derates and port budgets, at each corner. Every corner is
# run, and the target fails at the end if any failed. MODEL_VIEWS may name
# another folder of views, for example to see the check fail.
MODEL_VIEWS     ?= $(TOP_VIEWS)
MODEL_CHECK      = $(MODEL_VIEWS)/check
# Specification section 5.6 holds the partition's views to flat timing
# within 25 ps, and the top's views are held to the routed top alike
MODEL_TOLERANCE  = 25
MODEL_DELAY      = $(if $(filter fast,$(1)),early,late)

.PHONY: handoff-model-check
handoff-model-check: $(TOP_VIEWS)/flow_classifier_fast.lib
	mkdir -p $(MODEL_CHECK)
	rm -f $(MODEL_CHECK)/summary.txt
	$(foreach corner,$(TOP_CORNERS), \
	  python3 flow/checks/model_check.py wrapper --view $(MODEL_VIEWS)/flow_classifier_$(corner).lib \
	    --out $(MODEL_CHECK)/wrapper_$(corner).v && \
	  $(foreach run,routed view, \
	    MODEL_CORNER=$(corner) MODEL_RUN=$(run) MODEL_LIBS="$(call ORFS_LIBS,$(call LIB_KEY,$(corner)),$(corner))" \
	    MODEL_TOP_DIR=$(BUILD)/flow_classifier MODEL_ENGINE_DIR=$(ENGINE_VIEWS) \
	    MODEL_VIEW=$(MODEL_VIEWS)/flow_classifier_$(corner).lib MODEL_WRAPPER=$(MODEL_CHECK)/wrapper_$(corner).v \
	    MODEL_SDC=$(CURDIR)/$(TOP_SDC) MODEL_OUT=$(MODEL_CHECK)/$(run)_$(corner).tsv \
	    sta -no_init -exit flow/checks/model_timing.tcl > $(MODEL_CHECK)/$(run)_$(corner).log 2>&1 &&) true; \
	  status=$$?; \
	  python3 flow/checks/model_check.py compare --corner $(corner) --delay $(call MODEL_DELAY,$(corner)) \
	    --routed $(MODEL_CHECK)/routed_$(corner).tsv --view-slacks $(MODEL_CHECK)/view_$(corner).tsv \
	    --view $(MODEL_VIEWS)/flow_classifier_$(corner).lib --tolerance $(MODEL_TOLERANCE) \
	    >> $(MODEL_CHECK)/summary.txt 2>&1 || status=1; echo "exit $$status" >> $(MODEL_CHECK)/summary.txt;) true
	cat $(MODEL_CHECK)/summary.txt
	! grep -q "exit [1-9]" $(MODEL_CHECK)/summary.txt

include flow/handoff_sdc.mk
