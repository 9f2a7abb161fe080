# ----------------------------------------------------------------------
# handoff_sdc.mk    Standalone constraints of the hand-off
# ----------------------------------------------------------------------

HANDOFF_MODES = func shift
SDC_WORK      = $(BUILD)/handoff_sdc

# Run whose routed databases are handed off, named in each SDC's header
HANDOFF_RUN ?=

# Liberty files of one level and corner (SLOW or FAST), as ORFS lists
# them with the revision's settings, so that the final partition's list
# holds SLVT. The top's list holds the partition's view from ENGINE_VIEWS.
LEVEL_LIBS = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
             ENGINE_VIEWS=$(ENGINE_VIEWS) $(call REVISION_ORFS,$(1)) \
             print-$(2)_LIB_FILES | sed -n 's/^$(2)_LIB_FILES: //p')

# ======================================================================
# Writing
# ======================================================================

# Arguments: level, mode
define HANDOFF_SDC
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(BUILD)/$(1)/stamp/final.done $(BUILD)/tree_engine/stamp/views.done \
  $(wildcard $(BUILD)/$(1)/stamp/eco.done) flow/constraints/$(1)_$(2).sdc flow/scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF)/$(1) $(SDC_WORK)
	rm -f $$@
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_RUN='$(HANDOFF_RUN)' \
	  HANDOFF_ODB=$(BUILD)/$(1)/final.odb HANDOFF_SPEF=$(BUILD)/$(1)/final.spef \
	  HANDOFF_SOURCE_SDC=$(CURDIR)/flow/constraints/$(1)_$(2).sdc HANDOFF_SDC=$$@ \
	  HANDOFF_SLOW_LIBS="$$(call LEVEL_LIBS,$(1),SLOW)" HANDOFF_FAST_LIBS="$$(call LEVEL_LIBS,$(1),FAST)" \
	  openroad -no_splash -no_init -threads 1 -exit flow/scripts/handoff_sdc.tcl \
	  > $(SDC_WORK)/$(1)_$(2)_write.log 2>&1 || { tail -5 $(SDC_WORK)/$(1)_$(2)_write.log; rm -f $$@; exit 1; }
	grep -q "^handoff_sdc: wrote" $(SDC_WORK)/$(1)_$(2)_write.log

.PHONY: handoff-sdc-$(1)-$(2)
handoff-sdc-$(1)-$(2): $(HANDOFF)/$(1)/$(1)_$(2).sdc

# ======================================================================
# Check
# ======================================================================

# The project SDC is read once with SS and FF together, as the flow and
# the writer read it, and once a corner alone, as sign-off reads it. The
# written SDC is read in a bare sta a corner a session.
.PHONY: handoff-sdc-check-$(1)-$(2)
handoff-sdc-check-$(1)-$(2): $(HANDOFF)/$(1)/$(1)_$(2).sdc
	mkdir -p $(SDC_WORK)
	rm -f $(SDC_WORK)/$(1)_$(2)_*.check.log $(SDC_WORK)/$(1)_$(2)_summary.txt
	export CHECK_LEVEL=$(1) CHECK_SPEF=$(BUILD)/$(1)/final.spef CHECK_HANDOFF_SDC=$$< \
	  CHECK_LIBS_slow="$$(call LEVEL_LIBS,$(1),SLOW)" CHECK_LIBS_fast="$$(call LEVEL_LIBS,$(1),FAST)"; \
	for session in joint slow fast; do \
	  log=$(SDC_WORK)/$(1)_$(2)_project_$$$$session.check.log; \
	  corners=$$$$session; [ $$$$session = joint ] && corners="slow fast"; \
	  CHECK_SIDE=project CHECK_CORNERS="$$$$corners" \
	    CHECK_ODB=$(BUILD)/$(1)/final.odb CHECK_SOURCE_SDC=$(CURDIR)/flow/constraints/$(1)_$(2).sdc \
	    openroad -no_splash -no_init -threads 1 -exit flow/scripts/handoff_sdc_check.tcl \
	    > $$$$log 2>&1 || { tail -5 $$$$log; exit 1; }; \
	done; \
	for corner in slow fast; do \
	  log=$(SDC_WORK)/$(1)_$(2)_handoff_$$$$corner.check.log; \
	  CHECK_SIDE=handoff CHECK_CORNERS=$$$$corner CHECK_NETLIST=$(BUILD)/$(1)/final.v \
	    sta -no_init -exit flow/scripts/handoff_sdc_check.tcl > $$$$log 2>&1 || { tail -5 $$$$log; exit 1; }; \
	done
	python3 flow/scripts/handoff_sdc_compare.py --name $(1)_$(2) \
	  --joint $(SDC_WORK)/$(1)_$(2)_project_joint.check.log \
	  --slow $(SDC_WORK)/$(1)_$(2)_project_slow.check.log \
	  --fast $(SDC_WORK)/$(1)_$(2)_project_fast.check.log \
	  --handoff-slow $(SDC_WORK)/$(1)_$(2)_handoff_slow.check.log \
	  --handoff-fast $(SDC_WORK)/$(1)_$(2)_handoff_fast.check.log \
	  > $(SDC_WORK)/$(1)_$(2)_summary.txt 2>&1; \
	  status=$$$$?; cat $(SDC_WORK)/$(1)_$(2)_summary.txt; exit $$$$status
endef

$(foreach level,tree_engine flow_classifier,$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call HANDOFF_SDC,$(level),$(mode)))))

HANDOFF_SDC_FILES = $(foreach level,tree_engine flow_classifier, \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

.PHONY: handoff-sdc handoff-sdc-check
handoff-sdc: $(HANDOFF_SDC_FILES)
handoff-sdc-check: $(foreach level,tree_engine flow_classifier, \
                     $(foreach mode,$(HANDOFF_MODES),handoff-sdc-check-$(level)-$(mode)))
