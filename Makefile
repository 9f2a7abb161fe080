# ----------------------------------------------------------------------
# Makefile    Physical flow of the classifier, by level and stage
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
OR_SEED   ?= 1

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin, which leaves every flop on DFFHQN and SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Revision: base, or final (SEC-DED node words). The final revision's
# modules in rtl/final/ replace the base's files of the same name, and it
# builds under build/flow_final with sign-off configurations of its own.
REVISION  ?= base
FINAL_RTL  = $(sort $(wildcard rtl/final/*.sv))
ifeq ($(REVISION),final)
BUILD     := $(CURDIR)/build/flow_final
RTL       := $(filter-out $(addprefix rtl/,$(notdir $(FINAL_RTL))),$(sort $(wildcard rtl/*.sv))) \
             $(FINAL_RTL)
SIGNOFF_SUFFIX := _final
# The pin script of the final revision puts every signal pin at its place
# in the base's routed level, read from the level's generated places file
PIN_SCRIPTS     = flow/scripts/frozen_pins.tcl $(call PIN_PLACES,$(1))
REVISION_ORFS   = VERILOG_FILES='$(abspath $(filter %/clingfish_pkg.sv,$(RTL)) \
                    $(filter-out %/clingfish_pkg.sv %/clock_gate.sv,$(RTL)) flow/cells/clock_gate.v)' \
                  PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/scripts/frozen_pins.tcl \
                  PIN_PLACES_FILE=$(CURDIR)/$(call PIN_PLACES,$(1)) \
                  $(if $(filter tree_engine,$(1)),$(FINAL_PARTITION))
# The stage path of the final revision ended at -0.2 ps at global route with
# repair aimed at 0 ps, behind an AOI22x1 into an SRAM address pin at 145 ps
# of slew and a threshold bit of 29 loads (run te-f4). Repair in the
# partition aims 40 ps higher, which the route's loss of about 8 ps after
# the tree (te-f3) leaves standing. The setting joins the stamps.
# Its scan stitch also buffers each chain input, which the base's stitch
# leaves bare (sign-off of te-f5 found scan_in[1] with no buffer).
# The decode-first stage meets 1.0 GHz only with SLVT cells on its path
# (run ar-3), so the partition draws on all three libraries. LVT stays
# first, for the flops and the clock tree.
PARTITION_PLACE = flow/scripts/scan_inputs.tcl
FINAL_PARTITION = SETUP_SLACK_MARGIN=40 POST_DETAIL_PLACE_TCL=$(CURDIR)/$(PARTITION_PLACE) \
                  ASAP7_USE_VT='LVT RVT SLVT'
# The top's ECO repairs hold with 14 ps in hand, against 8 ps in the base,
# and keeps 25 ps of setup on the paths that it delays (eco_final.tcl).
# Ahead of that, each net over 100 um on a path under 50 ps of setup at
# SS gets a repeater half way (eco_repeaters.tcl).
ECO_TOP         = ECO_HOLD_MARGIN=14
REVISION_STAMP  = $(subst $(CURDIR)/,,$(FINAL_PARTITION) $(ECO_TOP))
# Each port of the top meets one buffer at its pin, placed after the
# stitch and locked (place_ports.tcl). These scripts join the top's own
# stamps and not REVISION_STAMP, which the partition's stamps hash too.
TOP_PLACE       = flow/flow_classifier/place_ports.tcl
TOP_ECO         = flow/flow_classifier/eco_final.tcl
TOP_ECO_INPUTS  = flow/flow_classifier/eco.tcl flow/flow_classifier/eco_repeaters.tcl
TOP_CHECKS      = flow_classifier-ports
REVISION_TOP    = ENGINE_VIEWS=$(EARLY_VIEWS) ADDITIONAL_GDS=$(BUILD)/tree_engine/final.gds \
                  SCAN_PARTITION_CHAINS=$(BUILD)/tree_engine/scan_chains.txt $(ECO_TOP) \
                  POST_DETAIL_PLACE_TCL=$(CURDIR)/$(TOP_PLACE)
else ifeq ($(REVISION),base)
BUILD     := $(CURDIR)/build/flow
RTL       := $(sort $(wildcard rtl/*.sv))
# The base top keeps the pins of release base-1.0, which the final
# revision keeps as well, from the committed places file. The partition's
# pin script places its pins the same way at every run.
PIN_SCRIPTS     = $(if $(filter flow_classifier,$(1)),flow/scripts/frozen_pins.tcl $(call PIN_PLACES,$(1)),flow/$(1)/pins.tcl)
REVISION_TOP    = PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/scripts/frozen_pins.tcl \
                  PIN_PLACES_FILE=$(CURDIR)/$(call PIN_PLACES,flow_classifier)
TOP_ECO         = flow/flow_classifier/eco.tcl
# A second pass repairs hold on sign-off's extraction of the first
# pass's routed top (eco_hold.tcl)
TOP_ECO_HOLD    = flow/flow_classifier/eco_hold.tcl
TOP_ECO_INPUTS  = $(TOP_ECO_HOLD)
else
$(error REVISION is base or final, not $(REVISION))
endif
PIN_PLACES = flow/$(1)/pin_places.txt

# Inputs of each stage, by level
SOURCES   = $(RTL) flow/cells/clock_gate.v
# ORFS copies the flow's SDC at synthesis, so it is an input of that stage
SETUP     = flow/common.mk flow/$(1)/config.mk flow/scripts/synth_top.tcl \
            flow/scripts/flow.sdc flow/scripts/abc_compare.script \
            $(wildcard flow/$(1)/canonicalize.tcl)
FLOORPLAN = $(SETUP) flow/scripts/floorplan_post.tcl \
            flow/$(1)/macros.tcl flow/$(1)/pdn.tcl \
            $(wildcard flow/constraints/$(1)_func.sdc)
PLACE     = $(SETUP) $(call PIN_SCRIPTS,$(1)) flow/scripts/scan_stitch.tcl \
            $(wildcard flow/$(1)/place_post.tcl) $(if $(filter tree_engine,$(1)),$(PARTITION_PLACE)) \
            $(if $(filter flow_classifier,$(1)),$(TOP_PLACE))

# ORFS for one level, working under build/flow/LEVEL
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base \
       NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
       $(REVISION_ORFS) $(if $(filter flow_classifier,$(1)),$(REVISION_TOP))

RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/base

# The top is floorplanned and placed on the partition's views from its
# clock tree database (early/), so that it can start while the partition
# routes. From its own tree on, it reads the views of the routed partition.
# Both are set ahead of the levels, because each level's recipes are
# expanded where it is defined, and REVISION_TOP names the early views.
ENGINE_VIEWS = $(BUILD)/tree_engine
EARLY_VIEWS  = $(BUILD)/tree_engine/early

# The check fails on unstitched chains. SCAN_STITCHED=0 marks them as not
# yet required, as in ci-flow, until stitching joins the flow.
SCAN_STITCHED ?= 1

# Database that the timing summary reads, 3_place or 4_cts
TIMING_STAGE ?= 3_place

.PHONY: all ci ci-checks ci-model ci-signoff ci-early ci-flow clean-flow FORCE
all: flow_classifier-place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage's .hash file is rewritten only when the content of its inputs
# changes, so make reruns the stage on content and not on file dates. Each
# make computes it in a file of its own, so that two makes that read the
# same stamps side by side (make signoff) never mix their results.
# Arguments: level, stage, input files, upstream stamp.
define STAMP
$(BUILD)/$(1)/stamp/$(2).hash: $(4) FORCE
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp) && \
	  { cat $(3) $(4) $$(SDC_FILE) /dev/null; echo '$$(DONT_USE_CELLS) $$(SDC_FILE)$$(REVISION_STAMP)'; } \
	  | sha256sum > $$$$tmp && \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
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
	  RUN_LOG_NAME_STEM=3_7_check CHECK_SCAN_STITCHED=$(SCAN_STITCHED) CHECK_REVISION=$(REVISION) run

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
# Clock tree, routing and GDS of each level
# ----------------------------------------------------------------------

CTS   = $(call SETUP,$(1)) flow/scripts/set_rc.tcl \
        flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
        flow/scripts/hold_cells.tcl \
        $(wildcard flow/$(1)/clock_tree.tcl flow/$(1)/cts_post.tcl)
ROUTE = $(call SETUP,$(1)) flow/scripts/hold_cells.tcl
FINAL = $(call SETUP,$(1)) flow/scripts/final_pre.tcl

# Arguments: level, extra ORFS settings, extra stamp inputs of the tree
define BACKEND
$(call STAMP,$(1),cts,$(call CTS,$(1)) $(3),$(BUILD)/$(1)/stamp/place.done)
$(call STAMP,$(1),route,$(call ROUTE,$(1)),$(BUILD)/$(1)/stamp/cts.done)
$(call STAMP,$(1),final,$(call FINAL,$(1)),$(BUILD)/$(1)/stamp/route.done)

$(BUILD)/$(1)/stamp/cts.done: $(BUILD)/$(1)/stamp/cts.hash
	$(call ORFS,$(1)) $(2) do-cts
	ln -sf results/asap7/$(1)/base/4_cts.odb $(BUILD)/$(1)/cts.odb
	cp $$< $$@

$(BUILD)/$(1)/stamp/route.done: $(BUILD)/$(1)/stamp/route.hash
	$(call ORFS,$(1)) $(2) do-route
	ln -sf results/asap7/$(1)/base/5_route.odb $(BUILD)/$(1)/route.odb
	cp $$< $$@

$(BUILD)/$(1)/stamp/final.done: $(BUILD)/$(1)/stamp/final.hash
	$(call ORFS,$(1)) $(2) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_pre.tcl do-finish
	$(call ORFS,$(1)) $(2) do-gds
	ln -sf results/asap7/$(1)/base/6_final.odb $(BUILD)/$(1)/final.odb
	ln -sf results/asap7/$(1)/base/6_final.gds $(BUILD)/$(1)/final.gds
	ln -sf results/asap7/$(1)/base/6_final.v $(BUILD)/$(1)/final.v
	ln -sf results/asap7/$(1)/base/6_final.spef $(BUILD)/$(1)/final.spef
	$(call ORFS,$(1)) $(2) RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl \
	  IMAGE_STAGE=6_final RUN_LOG_NAME_STEM=6_9_image run
	cp $$< $$@

.PHONY: $(1)-cts $(1)-route $(1)-final
$(1)-cts:   $(BUILD)/$(1)/stamp/cts.done
$(1)-route: $(BUILD)/$(1)/stamp/route.done
$(1)-final: $(BUILD)/$(1)/stamp/final.done
endef

$(eval $(call BACKEND,tree_engine,,))
# The top's repair hooks raise the buffer cap and free the delay cells
# (repair_cap.tcl), and global route keeps the clock nets on M5 to M7
# (route_pre.tcl). They act from the clock tree on, so they are set with
# the back-end stages and not in config.mk, which every stage reads.
TOP_REPAIR = POST_CTS_TCL=$(CURDIR)/flow/flow_classifier/cts_post.tcl \
             PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/flow_classifier/route_pre.tcl
TOP_HOOKS  = $(addprefix flow/flow_classifier/,clock_tree.tcl cts_post.tcl repair_cap.tcl route_pre.tcl)
$(eval $(call BACKEND,flow_classifier,ENGINE_VIEWS=$(ENGINE_VIEWS) $(TOP_REPAIR),$(BUILD)/tree_engine/stamp/views.done $(TOP_HOOKS)))

# ----------------------------------------------------------------------
# ECO on a routed level
# ----------------------------------------------------------------------

# The ECO reads the base variant's final database and parasitics and
# writes 6_1_fill of a variant of its own, from which ORFS makes the final
# report and GDS. The base results stay as they are, and the level's
# final.* links move to the ECO's results. The typical corner is loaded
# because sign-off judges clock-pin slew there.
ECO_DIR = $(BUILD)/$(1)/results/asap7/$(1)/eco

# The top's ECO repairs on sign-off's own extraction of the routed level,
# run here alone, with the level's final.* links set back to the routed
# database first. Arguments: level, ECO script, extra ORFS settings, and
# anything as a fourth to take sign-off's extraction, and files that the
# script sources as a fifth, and a second pass's script as a sixth, which
# reads sign-off's extraction of the first pass's routed database.
ECO_PARASITICS = $(BUILD)/$(1)/eco_parasitics

define ECO_STAGE
$(call STAMP,$(1),eco,$(call SETUP,$(1)) flow/scripts/set_rc.tcl $(2) flow/scripts/eco_route.tcl \
  flow/scripts/hold_cells.tcl flow/scripts/final_pre.tcl $(5),$(BUILD)/$(1)/stamp/final.done)

$(BUILD)/$(1)/stamp/eco.done: $(BUILD)/$(1)/stamp/eco.hash
	rm -f $(call ECO_DIR,$(1))/6_1_fill.odb $(call ECO_DIR,$(1))/6_1_fill.sdc
	$$(foreach view,odb gds v spef,ln -sf results/asap7/$(1)/base/6_final.$$(view) \
	  $(BUILD)/$(1)/final.$$(view) &&) true
	$(if $(4),signoff run signoff/$(1)$(SIGNOFF_SUFFIX).toml --only parasitics --out $(call ECO_PARASITICS,$(1)))
	$(call ORFS,$(1)) $(3) FLOW_VARIANT=eco CORNERS='slow typical fast' ECO_SOURCE=$(call RESULTS,$(1)) \
	  ECO_PARASITICS=$(call ECO_PARASITICS,$(1))/parasitics RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=6_0_eco run
	$(if $(6),ln -sf results/asap7/$(1)/eco/6_1_fill.odb $(BUILD)/$(1)/final.odb)
	$(if $(6),signoff run signoff/$(1)$(SIGNOFF_SUFFIX).toml --only parasitics --out $(call ECO_PARASITICS,$(1))_hold)
	$(if $(6),$(call ORFS,$(1)) $(3) FLOW_VARIANT=eco CORNERS='slow typical fast' ECO_HOLD_DB=$(call ECO_DIR,$(1))/6_1_fill.odb \
	  ECO_PARASITICS=$(call ECO_PARASITICS,$(1))_hold/parasitics RUN_SCRIPT=$(CURDIR)/$(6) RUN_LOG_NAME_STEM=6_0_eco_hold run)
	$(call ORFS,$(1)) $(3) FLOW_VARIANT=eco PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_pre.tcl do-6_report
	$(call ORFS,$(1)) $(3) FLOW_VARIANT=eco do-gds
	cp $(call ECO_DIR,$(1))/6_1_fill.sdc $(call ECO_DIR,$(1))/6_final.sdc
	$$(foreach view,odb gds v spef,ln -sf results/asap7/$(1)/eco/6_final.$$(view) \
	  $(BUILD)/$(1)/final.$$(view) &&) true
	cp $$< $$@

.PHONY: $(1)-eco
$(1)-eco: $(BUILD)/$(1)/stamp/eco.done
endef

$(eval $(call ECO_STAGE,tree_engine,flow/scripts/eco.tcl,))
$(eval $(call ECO_STAGE,flow_classifier,$(TOP_ECO),ENGINE_VIEWS=$(ENGINE_VIEWS),signoff,$(TOP_ECO_INPUTS),$(TOP_ECO_HOLD)))

# ----------------------------------------------------------------------
# Views of the partition
# ----------------------------------------------------------------------

ABSTRACT = flow/scripts/abstract.tcl flow/scripts/view_arcs.py flow/scripts/flow.sdc \
           flow/constraints/tree_engine_func.sdc flow/constraints/flow_classifier_func.sdc

# The top's cell derates, which it applies to the views' delay arcs again
VIEW_DERATE = $(or $(shell sed -n 's/^set_timing_derate -$(1) *-cell_delay *\([0-9.]*\) *$$/\1/p' \
                flow/constraints/flow_classifier_func.sdc),$(error no $(1) cell derate in the top SDC))

# Each view is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock to output and hides hold at
# the top. Arguments: stamp name, source database, view folder.
define VIEWS
$(call STAMP,tree_engine,$(1),$(ABSTRACT),$(BUILD)/tree_engine/stamp/$(2).done)

$(BUILD)/tree_engine/stamp/$(1).done: $(BUILD)/tree_engine/stamp/$(1).hash
	mkdir -p $(3)
	$(foreach corner,slow typical fast,$(call ORFS,tree_engine) CORNERS=$(corner) \
	  SDC_TIMING_VIEWS=1 ABSTRACT_SOURCE=$(4) VIEW_DIR=$(3) \
	  VIEW_EARLY_DERATE=$(call VIEW_DERATE,early) VIEW_LATE_DERATE=$(call VIEW_DERATE,late) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=$(4)_abstract_$(corner) run &&) true
	cp $$< $$@
endef

$(eval $(call VIEWS,abstract,cts,$(EARLY_VIEWS),4_cts))
$(eval $(call VIEWS,views,final,$(ENGINE_VIEWS),6_final))

# The top's stamps hash the partition's stamps, so those are made first.
# Otherwise the first run hashes a missing file, and the next make finds
# the stamp changed and runs the top again from its floorplan.
$(BUILD)/flow_classifier/stamp/floorplan.hash: $(BUILD)/tree_engine/stamp/abstract.done
$(BUILD)/flow_classifier/stamp/cts.hash: $(BUILD)/tree_engine/stamp/views.done
$(BUILD)/flow_classifier/stamp/floorplan.done: $(BUILD)/tree_engine/stamp/abstract.done
$(BUILD)/flow_classifier/stamp/cts.done: $(BUILD)/tree_engine/stamp/views.done
$(BUILD)/flow_classifier/stamp/final.done: $(BUILD)/tree_engine/stamp/final.done

.PHONY: tree_engine-abstract tree_engine-views
tree_engine-abstract: $(BUILD)/tree_engine/stamp/abstract.done
tree_engine-views:    $(BUILD)/tree_engine/stamp/views.done

# ----------------------------------------------------------------------
# Pin places of the final revision
# ----------------------------------------------------------------------

# Signal pins of the base's routed level, whatever the revision, into the
# committed places file that the final revision's pin script reads
PIN_SOURCE = $(CURDIR)/build/flow/$(1)/final.odb

# Database whose pins the check holds to the base's, place or final
PIN_CHECK_STAGE ?= place

define PIN_PLACES_TARGETS
.PHONY: $(1)-pin-places $(1)-pin-check
$(1)-pin-places:
	$(call ORFS,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/pin_places.tcl \
	  PIN_PLACES_SOURCE=$(call PIN_SOURCE,$(1)) PIN_PLACES_FILE=$(CURDIR)/$(call PIN_PLACES,$(1)) \
	  RUN_LOG_NAME_STEM=6_9_pin_places run

$(1)-pin-check:
	$(call ORFS,$(1)) RUN_SCRIPT=$(CURDIR)/flow/checks/check_pin_places.tcl \
	  CHECK_ODB=$(BUILD)/$(1)/$(PIN_CHECK_STAGE).odb PIN_REFERENCE=$(call PIN_SOURCE,$(1)) \
	  RUN_LOG_NAME_STEM=3_8_pin_check run
endef

$(eval $(call PIN_PLACES_TARGETS,tree_engine))
$(eval $(call PIN_PLACES_TARGETS,flow_classifier))

# ----------------------------------------------------------------------
# Clock reports and flat timing
# ----------------------------------------------------------------------

# Skew and insertion delay of each level at every corner, one corner a
# session, from the routed database (CLOCK_STAGE=4_cts for the tree alone)
CLOCK_STAGE ?= 6_final

define CLOCKS
.PHONY: $(1)-clocks
$(1)-clocks:
	$(foreach corner,slow typical fast,$(call ORFS,$(1)) $(2) CORNERS=$(corner) \
	  CLOCK_STAGE=$(CLOCK_STAGE) RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock_$(corner) run &&) true
endef

$(eval $(call CLOCKS,tree_engine,))
# After an ECO, the top's clocks are read from the ECO's database
$(eval $(call CLOCKS,flow_classifier,ENGINE_VIEWS=$(ENGINE_VIEWS) \
  $(if $(wildcard $(BUILD)/flow_classifier/stamp/eco.done),FLOW_VARIANT=eco)))

# Liberty files of one corner, as ORFS lists them for the top, without the
# partition's view
ORFS_LIBS = $(filter-out %/tree_engine_$(2).lib,$(shell $(MAKE) --no-print-directory \
            -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/flow_classifier/config.mk \
            WORK_HOME=$(BUILD)/flow_classifier ENGINE_VIEWS=$(ENGINE_VIEWS) \
            print-$(1) | sed -n 's/^$(1): //p'))
# and the partition's own, which in the final revision hold SLVT as well
PARTITION_LIBS = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(CURDIR)/flow/tree_engine/config.mk WORK_HOME=$(BUILD)/tree_engine \
                 $(call REVISION_ORFS,tree_engine) print-$(1) | sed -n 's/^$(1): //p')
FLAT = $(BUILD)/flat

# Both levels' final netlists and parasitics against the top alone with
# the partition's views, at SS and FF in func
.PHONY: flat-timing
flat-timing: $(BUILD)/flow_classifier/stamp/final.done
	mkdir -p $(FLAT)
	$(foreach corner,slow fast,$(foreach view,views flat, \
	  FLAT_CORNER=$(corner) FLAT_VIEW=$(view) FLAT_TOP_DIR=$(BUILD)/flow_classifier \
	  FLAT_REFERENCE=$(FLAT)/reference_$(corner).tcl \
	  FLAT_ENGINE_DIR=$(ENGINE_VIEWS) FLAT_SDC=$(CURDIR)/flow/constraints/flow_classifier_func.sdc \
	  FLAT_LIBS="$(sort $(call ORFS_LIBS,$(if $(filter slow,$(corner)),SLOW,FAST)_LIB_FILES,$(corner)) \
	    $(call PARTITION_LIBS,$(if $(filter slow,$(corner)),SLOW,FAST)_LIB_FILES))" \
	  sta -no_init -exit flow/scripts/flat_timing.tcl > $(FLAT)/$(view)_$(corner).log 2>&1 &&)) true
	python3 flow/scripts/flat_summary.py $(FLAT)/flat_slow.log $(FLAT)/views_slow.log \
	  $(FLAT)/flat_fast.log $(FLAT)/views_fast.log > $(FLAT)/summary.txt; \
	  status=$$?; cat $(FLAT)/summary.txt; exit $$status

# ----------------------------------------------------------------------
# Own checks on the final databases
# ----------------------------------------------------------------------

# The revision's file list of sign-off (design.json or design_final.json)
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design$(SIGNOFF_SUFFIX).json'))['files']))")
SRAM_MODELS  = tb/models/fakeram7_256x34.sv tb/models/fakeram7_2048x39.sv
FOUR_STATE   = build/four_state$(SIGNOFF_SUFFIX)

# Control outputs known after reset, in Icarus with four-state values, on
# the revision's RTL
.PHONY: four-state
four-state:
	mkdir -p $(FOUR_STATE)
	iverilog -g2012 -o $(FOUR_STATE)/sim $(DESIGN_FILES) $(SRAM_MODELS) \
	  tb/four_state/four_state_tb.sv > $(FOUR_STATE)/compile.log 2>&1
	vvp -n $(FOUR_STATE)/sim > $(FOUR_STATE)/run.log
	tail -2 $(FOUR_STATE)/run.log
	grep -q "^four_state: PASS" $(FOUR_STATE)/run.log

# Shift through every chain of the final netlists
.PHONY: tree_engine-scan flow_classifier-scan
tree_engine-scan: $(BUILD)/tree_engine/stamp/final.done
	python3 flow/checks/scan_shift.py --netlist $(BUILD)/tree_engine/final.v \
	  --chains $(BUILD)/tree_engine/scan_chains.txt --top tree_engine --work build/scan$(SIGNOFF_SUFFIX)/tree_engine
flow_classifier-scan: $(BUILD)/flow_classifier/stamp/final.done
	python3 flow/checks/scan_shift.py \
	  --netlist $(BUILD)/flow_classifier/final.v $(BUILD)/tree_engine/final.v \
	  --chains $(BUILD)/flow_classifier/scan_chains.txt --top flow_classifier \
	  --work build/scan$(SIGNOFF_SUFFIX)/flow_classifier

# Each port of the final top meets one buffer beside its pin, and its
# net's load from the routed top's extraction stays small (PORT_SPEF names
# another, such as sign-off's). Reserved descriptor bits are left unread.
PORT_SPEF ?= $(BUILD)/flow_classifier/final.spef
.PHONY: flow_classifier-ports
flow_classifier-ports: $(BUILD)/flow_classifier/stamp/final.done
	CHECK_ODB=$(BUILD)/flow_classifier/final.odb CHECK_OUT=$(BUILD)/flow_classifier/port_cells.list \
	  openroad -no_init -exit -threads 1 flow/checks/port_cells.tcl > $(BUILD)/flow_classifier/port_cells.log 2>&1
	python3 flow/checks/port_cells.py $(BUILD)/flow_classifier/port_cells.list $(PORT_SPEF) \
	  --unread 'desc_data\[1[01][0-9]\]' --max-distance 5 --max-cap 2 \
	  > $(BUILD)/flow_classifier/port_cells.txt; \
	  status=$$?; tail -2 $(BUILD)/flow_classifier/port_cells.txt; exit $$status

# Paths into desc_ready and from the core reset synchronizer into ready_q
# on the routed top (after its ECO), setup at SS and hold at FF
.PHONY: flow_classifier-desc-ready
flow_classifier-desc-ready: $(BUILD)/flow_classifier/stamp/final.done
	$(foreach corner,slow fast,$(call ORFS,flow_classifier) ENGINE_VIEWS=$(ENGINE_VIEWS) \
	  $(if $(wildcard $(BUILD)/flow_classifier/stamp/eco.done),FLOW_VARIANT=eco) CORNERS=$(corner) \
	  RUN_SCRIPT=$(CURDIR)/flow/checks/desc_ready_timing.tcl RUN_LOG_NAME_STEM=6_8_desc_ready_$(corner) run &&) true
	grep -h "^desc_ready_timing: [a-z]*:" $(BUILD)/flow_classifier/logs/asap7/flow_classifier/*/6_8_desc_ready_*.log

# Outline, utilization, channels, macros, pins, layers, chains and Vt
# share of the routed databases
.PHONY: tree_engine-targets flow_classifier-targets
tree_engine-targets: $(BUILD)/tree_engine/stamp/final.done
	$(call ORFS,tree_engine) RUN_SCRIPT=$(CURDIR)/flow/checks/check_floorplan.tcl \
	  CHECK_ODB=$(BUILD)/tree_engine/final.odb CHECK_REVISION=$(REVISION) RUN_LOG_NAME_STEM=6_7_targets run
flow_classifier-targets: $(BUILD)/flow_classifier/stamp/final.done
	$(call ORFS,flow_classifier) ENGINE_VIEWS=$(ENGINE_VIEWS) \
	  RUN_SCRIPT=$(CURDIR)/flow/checks/check_floorplan.tcl \
	  CHECK_ODB=$(BUILD)/flow_classifier/final.odb RUN_LOG_NAME_STEM=6_7_targets run

# Bump feed points of the top for sign-off, read from its floorplan's M9
# straps and committed with this generator
.PHONY: flow_classifier-power-sources
flow_classifier-power-sources: $(BUILD)/flow_classifier/stamp/floorplan.done
	$(call ORFS,flow_classifier) RUN_SCRIPT=$(CURDIR)/flow/scripts/power_sources.tcl \
	  POWER_SOURCES_FILE=$(CURDIR)/signoff/flow_classifier.power.toml \
	  RUN_LOG_NAME_STEM=2_9_power_sources run

# Routed pictures for the documents, from the final report's image of each
# level (ImageMagick), named by revision (LEVEL_routed.png for the base,
# LEVEL_final_routed.png for the final revision)
.PHONY: images
# A level after its ECO is pictured from the ECO's report
images: $(BUILD)/tree_engine/stamp/final.done $(BUILD)/flow_classifier/stamp/final.done
	$(foreach level,tree_engine flow_classifier, \
	  convert $(BUILD)/$(level)/reports/asap7/$(level)/$(if $(wildcard $(BUILD)/$(level)/stamp/eco.done),eco,base)/final_routing.webp.png \
	    -resize 900x -colors 64 doc/images/$(level)$(SIGNOFF_SUFFIX)_routed.png &&) true

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

include flow/handoff.mk

# ----------------------------------------------------------------------
# Counter saturation of the final revision
# ----------------------------------------------------------------------

# The final revision's bench inside a wrapper that deposits counter values
# near the limit. The sign-off bench may not reach into the design, so this
# run is built and judged here, with the sign-off bench's Verilator options.
SATURATION_OUT = $(CURDIR)/build/final_saturation
SATURATION_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design_final.json'))['files']))")
SATURATION_TB  = $(SRAM_MODELS) tb/final/bench_final_pkg.sv tb/final/flow_classifier_final_tb.sv \
                 tb/final/saturation/flow_classifier_saturation_tb.sv

# Last line BENCH PASS, with no failure anywhere in the log
SATURATION_RUN = $(SATURATION_OUT)/obj/bench +verilator+seed+1 +test=saturation +period_ns=1 $(1) \
                   > $(SATURATION_OUT)/$(2) 2>&1; \
                 grep -v "^- " $(SATURATION_OUT)/$(2) | tail -3; \
                 ! grep -q "BENCH FAIL\|^ERROR\|%Error" $(SATURATION_OUT)/$(2) && \
                 test "$$(grep -v '^- ' $(SATURATION_OUT)/$(2) | tail -1)" = "BENCH PASS"

.PHONY: final-saturation final-saturation-from-zero final-saturation-build
final-saturation: final-saturation-build
	$(call SATURATION_RUN,,run.log)

# The engine counters counted from zero to the limit, about 90 s of
# simulation and therefore outside CI
final-saturation-from-zero: final-saturation-build
	$(call SATURATION_RUN,+from_zero +watchdog_us=3000,run_from_zero.log)

final-saturation-build:
	mkdir -p $(SATURATION_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(SATURATION_OUT)/obj -o bench \
	  --top-module flow_classifier_saturation_tb -Itb/models -Itb/final -Irtl/final -Irtl \
	  $(SATURATION_RTL) $(SATURATION_TB) > $(SATURATION_OUT)/build.log 2>&1

# ----------------------------------------------------------------------
# One-period ring reset
# ----------------------------------------------------------------------

# The final bench's run short_ring_reset, which the sign-off bench's twelve
# runs leave out, on the final revision's top file, and on the base's top
# file in the same bench (the second target).
define SHORT_RESET
.PHONY: $(1)-short-ring-reset
$(1)-short-ring-reset:
	mkdir -p $(CURDIR)/build/$(1)_short_ring_reset
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(CURDIR)/build/$(1)_short_ring_reset/obj -o bench \
	  --top-module flow_classifier_final_tb -Itb/models -Itb/final \
	  $(subst rtl/final/flow_classifier.sv,$(2),$(SATURATION_RTL)) \
	  $(SRAM_MODELS) tb/final/bench_final_pkg.sv tb/final/flow_classifier_final_tb.sv \
	  > $(CURDIR)/build/$(1)_short_ring_reset/build.log 2>&1
	$(CURDIR)/build/$(1)_short_ring_reset/obj/bench +verilator+seed+1 +test=short_ring_reset +period_ns=1 \
	  > $(CURDIR)/build/$(1)_short_ring_reset/run.log 2>&1; \
	grep -v "^- " $(CURDIR)/build/$(1)_short_ring_reset/run.log | tail -3; \
	! grep -q "BENCH FAIL\|^ERROR\|%Error" $(CURDIR)/build/$(1)_short_ring_reset/run.log && \
	test "$$$$(grep -v '^- ' $(CURDIR)/build/$(1)_short_ring_reset/run.log | tail -1)" = "BENCH PASS"
endef

$(eval $(call SHORT_RESET,final,rtl/final/flow_classifier.sv))
$(eval $(call SHORT_RESET,base,rtl/flow_classifier.sv))

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every level from its sources to GDS, the top's ECO, the sign-off command
# at each level and the project's own checks. The partition's sign-off and
# checks run beside the top's back end once the partition's views are
# written, and the top's checks beside its sign-off. Each
# step's wall time and exit status go to times.txt, a failed step does not
# stop the later ones, and the target fails at the end if any step failed.
TIMES = $(SIGNOFF_OUT)/times$(SIGNOFF_SUFFIX).txt
TIMED = start=$$(date +%s); $(1); status=$$?; \
        echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TIMES)

# The final revision's [frozen] checks read the base's routed partition and
# top. Its sign-off builds them beside its own levels (BASE_LEVELS=build),
# or waits for the base's sign-off to write them (BASE_LEVELS=wait, as in
# make release). Either way the base's ECO leaves its status in
# BASE_STATUS, and the final revision's sign-off of each level starts only
# on "exit 0" there, or fails after ten hours without it.
BASE_STATUS  = $(CURDIR)/build/flow/levels.status
BASE_LEVELS ?= build
BASE_BUILD   = $(if $(filter final,$(REVISION)),$(if $(filter build,$(BASE_LEVELS)), \
               mkdir -p $(dir $(BASE_STATUS)) && rm -f $(BASE_STATUS) && \
               { $(MAKE) REVISION=base flow_classifier-eco > $(SIGNOFF_OUT)/base_levels.log 2>&1; \
                 echo "exit $$?" > $(BASE_STATUS); } &))
BASE_WAIT    = $(if $(filter final,$(REVISION)),waited=0; \
               while [ ! -f $(BASE_STATUS) ] && [ $$waited -lt 36000 ]; do sleep 60; waited=$$((waited + 60)); done; \
               grep -qx "exit 0" $(BASE_STATUS) &&)
BASE_DONE    = $(if $(filter base,$(REVISION)),mkdir -p $(dir $(BASE_STATUS)); echo "exit $$status" > $(BASE_STATUS);)

# The top's sign-off counts the partition's own sign-off run (levels,
# power), so it starts only once that run has ended. With every stage
# built, the top's sign-off otherwise started beside the partition's and
# found no report of it (run ms-16).
ENGINE_SIGNED = $(SIGNOFF_OUT)/tree_engine$(SIGNOFF_SUFFIX).ended
ENGINE_WAIT   = { waited=0; \
                while [ ! -f $(ENGINE_SIGNED) ] && [ $$waited -lt 36000 ]; do sleep 30; waited=$$((waited + 30)); done; \
                [ -f $(ENGINE_SIGNED) ]; } &&

.PHONY: signoff
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(TIMES) $(ENGINE_SIGNED)
	@$(BASE_BUILD) true
	@$(call TIMED,$(MAKE) tree_engine-final,tree_engine to GDS)
	@$(call TIMED,$(MAKE) tree_engine-views,tree_engine views)
	@{ $(call TIMED,$(BASE_WAIT) signoff run signoff/tree_engine$(SIGNOFF_SUFFIX).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tree_engine$(SIGNOFF_SUFFIX),signoff tree_engine); \
	   touch $(ENGINE_SIGNED); \
	   $(call TIMED,$(MAKE) -k tree_engine-clocks tree_engine-targets tree_engine-scan four-state,tree_engine own checks); } \
	   > $(SIGNOFF_OUT)/tree_engine$(SIGNOFF_SUFFIX).log 2>&1 & \
	 $(call TIMED,$(MAKE) flow_classifier-final,flow_classifier to GDS); \
	 $(call TIMED,$(MAKE) flow_classifier-eco,flow_classifier ECO); $(BASE_DONE) \
	 { $(call TIMED,$(MAKE) -k flow_classifier-clocks flow_classifier-targets flow_classifier-scan flat-timing flow_classifier-desc-ready $(TOP_CHECKS),flow_classifier own checks); } \
	   > $(SIGNOFF_OUT)/flow_classifier_checks$(SIGNOFF_SUFFIX).log 2>&1 & \
	 $(call TIMED,$(BASE_WAIT) $(ENGINE_WAIT) signoff run signoff/flow_classifier$(SIGNOFF_SUFFIX).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/flow_classifier$(SIGNOFF_SUFFIX),signoff flow_classifier); \
	 wait
	! grep -q "exit [1-9]" $(TIMES)

# Both revisions from a clean checkout, side by side, with the final
# revision's sign-off waiting for the base's routed levels. Each revision
# runs on NUM_CORES threads.
.PHONY: release
release:
	mkdir -p $(SIGNOFF_OUT) $(dir $(BASE_STATUS))
	rm -f $(BASE_STATUS)
	@start=$$(date +%s); \
	 $(MAKE) REVISION=base signoff > $(SIGNOFF_OUT)/release_base.log 2>&1 & base=$$!; \
	 $(MAKE) REVISION=final BASE_LEVELS=wait signoff > $(SIGNOFF_OUT)/release_final.log 2>&1; final=$$?; \
	 wait $$base; base=$$?; \
	 cat $(SIGNOFF_OUT)/times.txt $(SIGNOFF_OUT)/times_final.txt; \
	 echo "release: base exit $$base, final exit $$final, $$(( $$(date +%s) - start )) s"; \
	 test $$base -eq 0 && test $$final -eq 0

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_OUT = $(CURDIR)/build/signoff
# Flags of both levels' sign-off in make signoff, for example --record
SIGNOFF_FLAGS ?=

# Three jobs side by side, each a make of its own that runs its steps one
# at a time: the model's tests and the benches, and each revision's
# partition through placement with the early checks of both its levels.
# Each flow runs on CI_CORES threads. Each job's log is printed when all
# have ended, and the target fails if any job failed.
CI_CORES ?= 4
CI_JOBS   = ci-checks ci-revision-base ci-revision-final
CI_LOGS   = $(SIGNOFF_OUT)/ci_jobs
ci:
	@mkdir -p $(CI_LOGS) && rm -f $(CI_LOGS)/*.log $(CI_LOGS)/*.status
	@for job in $(CI_JOBS); do \
	   { $(MAKE) -j1 --no-print-directory $$job > $(CI_LOGS)/$$job.log 2>&1; \
	     echo $$? > $(CI_LOGS)/$$job.status; } & \
	 done; wait; \
	 failed=0; for job in $(CI_JOBS); do \
	   cat $(CI_LOGS)/$$job.log; status=$$(cat $(CI_LOGS)/$$job.status 2>/dev/null || echo none); \
	   echo "ci: $$job exit $$status"; [ "$$status" = 0 ] || failed=1; \
	 done; exit $$failed

ci-checks: ci-model ci-signoff final-saturation final-short-ring-reset base-short-ring-reset

.PHONY: ci-revision-base ci-revision-final
ci-revision-base ci-revision-final:
	$(MAKE) --no-print-directory REVISION=$(@:ci-revision-%=%) NUM_CORES=$(CI_CORES) ci-early

# Model tests
ci-model:
	python3 -m pytest -q tests

# Lock, design, bench, coverage and mutants at both tops, and lock and
# design at both partitions, each in its own folder since a run empties
# its folder
ci-signoff:
	signoff run signoff/flow_classifier.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci_flow_classifier
	signoff run signoff/tree_engine.toml --only lock,design \
	  --out $(SIGNOFF_OUT)/ci_tree_engine
	signoff run signoff/flow_classifier_final.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci_flow_classifier_final
	signoff run signoff/tree_engine_final.toml --only lock,design \
	  --out $(SIGNOFF_OUT)/ci_tree_engine_final

# Constraints and taps before routing, at both levels of the revision: the
# placed partition, and the top's netlist, whose partitions have no views
# yet in CI
ci-early: ci-flow flow_classifier-synth
	signoff run signoff/tree_engine$(SIGNOFF_SUFFIX).toml --early $(BUILD)/tree_engine/place.odb \
	  --out $(SIGNOFF_OUT)/ci_early_tree_engine$(SIGNOFF_SUFFIX)
	signoff run signoff/flow_classifier$(SIGNOFF_SUFFIX).toml --early $(BUILD)/flow_classifier/synth.v \
	  --out $(SIGNOFF_OUT)/ci_early_flow_classifier$(SIGNOFF_SUFFIX)

# The revision's partition through global placement, then the floorplan,
# scan, Vt, constraint and supply checks on its placed database
ci-flow: tree_engine-place
	$(call ORFS,tree_engine) RUN_SCRIPT=$(CURDIR)/flow/checks/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_7_check CHECK_SCAN_STITCHED=1 CHECK_CI=1 CHECK_REVISION=$(REVISION) run

clean-flow:
	rm -rf $(BUILD)/tree_engine $(BUILD)/flow_classifier
