# ----------------------------------------------------------------------
# Makefile    Physical flow of the classifier, by level and stage
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
OR_SEED   ?= 1
BUILD     := $(CURDIR)/build/flow

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin, which leaves every flop on DFFHQN and SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Inputs of each stage, by level
SOURCES   = $(sort $(wildcard rtl/*.sv)) flow/cells/clock_gate.v
# ORFS copies the flow's SDC at synthesis, so it is an input of that stage
SETUP     = flow/common.mk flow/$(1)/config.mk flow/scripts/synth_top.tcl \
            flow/scripts/flow.sdc
FLOORPLAN = $(SETUP) flow/scripts/floorplan_post.tcl \
            flow/$(1)/macros.tcl flow/$(1)/pdn.tcl \
            $(wildcard flow/constraints/$(1)_func.sdc)
PLACE     = $(SETUP) flow/$(1)/pins.tcl flow/scripts/scan_stitch.tcl \
            $(wildcard flow/$(1)/place_post.tcl)

# ORFS for one level, working under build/flow/LEVEL
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base \
       NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) DONT_USE_CELLS='$(DONT_USE_CELLS)'

RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/base

# The check fails on unstitched chains. SCAN_STITCHED=0 marks them as not
# yet required, as in ci-flow, until stitching joins the flow.
SCAN_STITCHED ?= 1

# Database that the timing summary reads, 3_place or 4_cts
TIMING_STAGE ?= 3_place

.PHONY: all ci ci-model ci-signoff ci-early ci-flow clean-flow FORCE
all: flow_classifier-place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage's .hash file is rewritten only when the content of its inputs
# changes, so make reruns the stage on content and not on file dates.
# Arguments: level, stage, input files, upstream stamp.
define STAMP
$(BUILD)/$(1)/stamp/$(2).hash: $(4) FORCE
	@mkdir -p $$(@D)
	@{ cat $(3) $(4) $$(SDC_FILE) /dev/null; echo '$$(DONT_USE_CELLS) $$(SDC_FILE)'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------

define LEVEL
$(call STAMP,$(1),synth,$(SOURCES) $(call SETUP,$(1)),)
$(call STAMP,$(1),floorplan,$(call FLOORPLAN,$(1)) $(2),$(BUILD)/$(1)/stamp/synth.done)
$(call STAMP,$(1),place,$(call PLACE,$(1)),$(BUILD)/$(1)/stamp/floorplan.done)

$(BUILD)/$(1)/stamp/synth.done: $(BUILD)/$(1)/stamp/synth.hash
	rm -f $(call RESULTS,$(1))/1_*
	$(call ORFS,$(1)) do-yosys-canonicalize do-yosys
	ln -sf results/asap7/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth.v
	cp $$< $$@

$(BUILD)/$(1)/stamp/floorplan.done: $(BUILD)/$(1)/stamp/floorplan.hash
	$(call ORFS,$(1)) do-1_synth do-floorplan
	ln -sf results/asap7/$(1)/base/2_floorplan.odb $(BUILD)/$(1)/floorplan.odb
	cp $$< $$@

$(BUILD)/$(1)/stamp/place.done: $(BUILD)/$(1)/stamp/place.hash
	$(call ORFS,$(1)) do-place
	ln -sf results/asap7/$(1)/base/3_place.odb $(BUILD)/$(1)/place.odb
	$(call ORFS,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl \
	  RUN_LOG_NAME_STEM=3_9_image run
	cp $$< $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-timing
$(1)-synth:     $(BUILD)/$(1)/stamp/synth.done
$(1)-floorplan: $(BUILD)/$(1)/stamp/floorplan.done
$(1)-place:     $(BUILD)/$(1)/stamp/place.done

$(1)-check:
	$(call ORFS,$(1)) RUN_SCRIPT=$(CURDIR)/flow/checks/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_7_check CHECK_SCAN_STITCHED=$(SCAN_STITCHED) run

$(1)-timing:
	$(call ORFS,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/timing.tcl \
	  RUN_LOG_NAME_STEM=$(TIMING_STAGE)_timing TIMING_STAGE=$(TIMING_STAGE) run
endef

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

# The top's floorplan also follows the partition's abstract
$(eval $(call LEVEL,tree_engine,))
$(eval $(call LEVEL,flow_classifier,$(BUILD)/tree_engine/stamp/abstract.hash))

# ----------------------------------------------------------------------
# Clock tree and abstract of the partition
# ----------------------------------------------------------------------

CTS      = $(call SETUP,tree_engine) flow/scripts/set_rc.tcl \
           flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl
ABSTRACT = flow/scripts/abstract.tcl flow/scripts/flow.sdc \
           flow/constraints/tree_engine_func.sdc

$(eval $(call STAMP,tree_engine,cts,$(CTS),$(BUILD)/tree_engine/stamp/place.done))
$(eval $(call STAMP,tree_engine,abstract,$(ABSTRACT),$(BUILD)/tree_engine/stamp/cts.done))

$(BUILD)/tree_engine/stamp/cts.done: $(BUILD)/tree_engine/stamp/cts.hash
	$(call ORFS,tree_engine) do-cts
	ln -sf results/asap7/tree_engine/base/4_cts.odb $(BUILD)/tree_engine/cts.odb
	cp $< $@

# Each view is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock to output and hides hold at
# the top.
$(BUILD)/tree_engine/stamp/abstract.done: $(BUILD)/tree_engine/stamp/abstract.hash
	$(call ORFS,tree_engine) CORNERS=slow SDC_TIMING_VIEWS=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_slow run
	$(call ORFS,tree_engine) CORNERS=typical SDC_TIMING_VIEWS=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_typical run
	$(call ORFS,tree_engine) CORNERS=fast SDC_TIMING_VIEWS=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_fast run
	cp $< $@

$(BUILD)/flow_classifier/stamp/floorplan.done: $(BUILD)/tree_engine/stamp/abstract.done

.PHONY: tree_engine-cts tree_engine-abstract
tree_engine-cts:      $(BUILD)/tree_engine/stamp/cts.done
tree_engine-abstract: $(BUILD)/tree_engine/stamp/abstract.done

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_OUT = $(CURDIR)/build/signoff

ci: ci-model ci-signoff ci-flow ci-early

# Model tests
ci-model:
	python3 -m pytest -q tests

# Lock, design, bench, coverage and mutants at the top, lock and design at the
# partition, each in its own folder since a run empties its folder
ci-signoff:
	signoff run signoff/flow_classifier.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci_flow_classifier
	signoff run signoff/tree_engine.toml --only lock,design \
	  --out $(SIGNOFF_OUT)/ci_tree_engine

# Constraints and taps before routing: the placed partition, and the top's
# netlist, whose partitions have no views yet in CI
ci-early: ci-flow flow_classifier-synth
	signoff run signoff/tree_engine.toml --early $(BUILD)/tree_engine/place.odb \
	  --out $(SIGNOFF_OUT)/ci_early_tree_engine
	signoff run signoff/flow_classifier.toml --early $(BUILD)/flow_classifier/synth.v \
	  --out $(SIGNOFF_OUT)/ci_early_flow_classifier

# The partition through global placement, then the constraint and supply
# checks on its placed database
ci-flow: tree_engine-place
	$(call ORFS,tree_engine) RUN_SCRIPT=$(CURDIR)/flow/checks/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_7_check CHECK_SCAN_STITCHED=1 CHECK_CI=1 run

clean-flow:
	rm -rf $(BUILD)/tree_engine $(BUILD)/flow_classifier
