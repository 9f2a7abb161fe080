# ----------------------------------------------------------------------
# base_eco.mk    Ring-reset ECO of the base's routed top
# ----------------------------------------------------------------------

# Release base-1.1's ECO, which the Makefile of commit 264493b includes
# and runs as make signoff REVISION=base_eco. The base's RTL now holds
# the fix of eco/ring_in_ready.patch, its layout is built anew with it,
# and the Makefile no longer includes this file. It is kept with
# flow/base_eco/, eco/, signoff/flow_classifier_base_eco.toml and
# design_base_eco.json as the record of that ECO; run it from a checkout
# of 264493b.

ifeq ($(REVISION),base_eco)

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# The patches of eco/ apply to copies under build/base_eco, which
# design_base_eco.json names. rtl/ and tb/ stay as base-1.0 has them.
ECO_SOURCES = $(CURDIR)/build/base_eco
ECO_RTL     = $(patsubst rtl/flow_classifier.sv,$(ECO_SOURCES)/rtl/flow_classifier.sv,$(RTL))
ECO_BENCH   = $(ECO_SOURCES)/tb/flow_classifier_tb.sv

$(ECO_SOURCES)/rtl/flow_classifier.sv: rtl/flow_classifier.sv eco/ring_in_ready.patch
	mkdir -p $(@D)
	patch --quiet --reject-file=- --output=$@ rtl/flow_classifier.sv eco/ring_in_ready.patch

$(ECO_BENCH): tb/flow_classifier_tb.sv eco/ring_reset_bench.patch
	mkdir -p $(@D)
	patch --quiet --reject-file=- --output=$@ tb/flow_classifier_tb.sv eco/ring_reset_bench.patch

.PHONY: base_eco-sources
base_eco-sources: $(ECO_SOURCES)/rtl/flow_classifier.sv $(ECO_BENCH)

# The ECO's levels: the base's partition, seen through a link, and a top
# folder of its own
BASE_FLOW = $(CURDIR)/build/flow
$(shell mkdir -p $(BUILD)/flow_classifier && ln -sfn ../flow/tree_engine $(BUILD)/tree_engine)

# ----------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------

# Same settings as the base's top, with the patched file in place of the
# base's. Its netlist is the reference of the ECO and of sign-off's equiv.
ECO_SYNTH_FILES = $(abspath $(filter %/clingfish_pkg.sv,$(ECO_RTL)) \
                    $(filter-out %/clingfish_pkg.sv %/clock_gate.sv,$(ECO_RTL)) flow/cells/clock_gate.v)

$(eval $(call STAMP,flow_classifier,synth,$(ECO_RTL) flow/cells/clock_gate.v $(call SETUP,flow_classifier),))

$(BUILD)/flow_classifier/stamp/synth.done: $(BUILD)/flow_classifier/stamp/synth.hash
	rm -f $(call RESULTS,flow_classifier)/1_*
	$(call ORFS,flow_classifier) VERILOG_FILES='$(ECO_SYNTH_FILES)' do-yosys-canonicalize do-yosys
	ln -sf results/asap7/flow_classifier/base/1_2_yosys.v $(BUILD)/flow_classifier/synth.v
	cp $< $@

$(BUILD)/flow_classifier/stamp/synth.hash: $(ECO_SOURCES)/rtl/flow_classifier.sv

.PHONY: flow_classifier-synth
flow_classifier-synth: $(BUILD)/flow_classifier/stamp/synth.done

# ----------------------------------------------------------------------
# ECO on the base's routed top
# ----------------------------------------------------------------------

# The ECO reads the base top's database after the base's own ECO and
# writes 6_1_fill of the variant eco under build/flow_base_eco, from
# which ORFS makes the final report and GDS. The base's results stay as
# they are. Its stamp follows the base's ECO stamp, the patched netlist
# and its own scripts.
BASE_TOP   = $(BASE_FLOW)/flow_classifier
ECO_SOURCE = $(BASE_TOP)/results/asap7/flow_classifier/eco
ECO_RESULT = $(BUILD)/flow_classifier/results/asap7/flow_classifier/eco
ECO_ORFS   = $(call ORFS,flow_classifier) ENGINE_VIEWS=$(ENGINE_VIEWS) FLOW_VARIANT=eco

$(eval $(call STAMP,flow_classifier,eco,flow/base_eco/eco.tcl \
  flow/scripts/final_pre.tcl $(BASE_TOP)/stamp/eco.done,$(BUILD)/flow_classifier/stamp/synth.done))

$(BUILD)/flow_classifier/stamp/eco.done: $(BUILD)/flow_classifier/stamp/eco.hash
	rm -f $(ECO_RESULT)/6_1_fill.odb $(ECO_RESULT)/6_1_fill.sdc
	$(ECO_ORFS) CORNERS='slow fast' ECO_SOURCE=$(ECO_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/base_eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ECO_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_pre.tcl do-6_report
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULT)/6_1_fill.sdc $(ECO_RESULT)/6_final.sdc
	$(foreach view,odb gds v spef,ln -sf results/asap7/flow_classifier/eco/6_final.$(view) \
	  $(BUILD)/flow_classifier/final.$(view) &&) true
	ln -sf $(BASE_TOP)/scan_chains.txt $(BUILD)/flow_classifier/scan_chains.txt
	cp $< $@

# The checks of the Makefile and the hand-off read the ECO's top as the
# level's final database
$(BUILD)/flow_classifier/stamp/final.done: $(BUILD)/flow_classifier/stamp/eco.done
	cp $< $@

.PHONY: flow_classifier-eco flow_classifier-final
flow_classifier-eco:   $(BUILD)/flow_classifier/stamp/eco.done
flow_classifier-final: $(BUILD)/flow_classifier/stamp/final.done

# The new path from ring_reset_n to the port and to ring_pin_ready, by the
# final report's extraction, setup at SS and hold at FF
.PHONY: base_eco-timing
base_eco-timing: $(BUILD)/flow_classifier/stamp/eco.done
	$(foreach corner,slow fast,$(ECO_ORFS) CORNERS=$(corner) \
	  RUN_SCRIPT=$(CURDIR)/flow/base_eco/eco_timing.tcl RUN_LOG_NAME_STEM=6_8_eco_timing_$(corner) run &&) true
	grep -h "^eco_timing: [a-z]*:" $(BUILD)/flow_classifier/logs/asap7/flow_classifier/eco/6_8_eco_timing_*.log

# ----------------------------------------------------------------------
# One-period ring reset on either top file
# ----------------------------------------------------------------------

# The patched bench's ring_reset run, which also resets the ring for one
# ring_clk period after one to four bytes of a frame, built with the
# sign-off bench's Verilator options. On the patched top it passes, and on
# base-1.0's top file it fails, which shows the erratum and the bench's
# grip on it. Sign-off's bench and gatesim run it on the patched RTL and
# on both netlists.
ECO_BENCH_FILES = $(SRAM_MODELS) tb/bench_model_pkg.sv $(ECO_BENCH)

define ECO_RING_RESET
.PHONY: $(1)
$(1): $(ECO_BENCH) $(2)
	mkdir -p $(CURDIR)/build/$(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(CURDIR)/build/$(1)/obj -o bench \
	  --top-module flow_classifier_tb -Itb/models -Itb \
	  $(patsubst rtl/flow_classifier.sv,$(2),$(RTL)) $(ECO_BENCH_FILES) \
	  > $(CURDIR)/build/$(1)/build.log 2>&1
	$(CURDIR)/build/$(1)/obj/bench +verilator+seed+1 +test=ring_reset +period_ns=1 \
	  > $(CURDIR)/build/$(1)/run.log 2>&1; \
	grep -v "^- " $(CURDIR)/build/$(1)/run.log | tail -3; \
	! grep -q "BENCH FAIL\|^ERROR\|%Error" $(CURDIR)/build/$(1)/run.log && \
	test "$$$$(grep -v '^- ' $(CURDIR)/build/$(1)/run.log | tail -1)" = "BENCH PASS"
endef

$(eval $(call ECO_RING_RESET,base_eco-ring-reset,$(ECO_SOURCES)/rtl/flow_classifier.sv))
$(eval $(call ECO_RING_RESET,base_eco-ring-reset-on-base,rtl/flow_classifier.sv))

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Base-1.0's levels as the base builds them, then the ECO, the sign-off
# command on the ECO's top and the project's own checks. The partition is
# not changed, so its base-1.0 sign-off stands. It is run beside the ECO
# only if its report is missing or not a pass, since the top's levels
# check reads it. Step times and exit status go to times_base_eco.txt.
ENGINE_SIGNOFF = $(SIGNOFF_OUT)/tree_engine
ENGINE_PASSED  = python3 -c "import json, sys; \
                 sys.exit(json.load(open('$(ENGINE_SIGNOFF)/report.json'))['verdict'] != 'PASS')" 2>/dev/null

# The patched sources come first, since the sign-off run reads the
# patched bench while the own checks are still running
.PHONY: signoff
signoff: base_eco-sources
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(TIMES)
	@$(call TIMED,$(MAKE) REVISION=base flow_classifier-eco,base-1.0 levels)
	@{ $(call TIMED,$(ENGINE_PASSED) || signoff run signoff/tree_engine.toml --out $(ENGINE_SIGNOFF),signoff tree_engine); } \
	   > $(SIGNOFF_OUT)/tree_engine_base_eco.log 2>&1 & engine=$$!; \
	 $(call TIMED,$(MAKE) flow_classifier-eco,flow_classifier ECO); \
	 { $(call TIMED,$(MAKE) -k flow_classifier-clocks flow_classifier-targets flow_classifier-scan flat-timing \
	     four-state base_eco-ring-reset base_eco-timing,flow_classifier own checks); } \
	   > $(SIGNOFF_OUT)/flow_classifier_checks_base_eco.log 2>&1 & \
	 wait $$engine; \
	 $(call TIMED,signoff run signoff/flow_classifier_base_eco.toml $(SIGNOFF_FLAGS) \
	   --out $(SIGNOFF_OUT)/flow_classifier_base_eco,signoff flow_classifier); \
	 wait
	! grep -q "exit [1-9]" $(TIMES)

# The hand-off takes the partition's activity from its base-1.0 sign-off
ENGINE_SUFFIX :=

endif
