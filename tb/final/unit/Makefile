# ----------------------------------------------------------------------
# Makefile    Unit tests of the node code and the tree stage
# ----------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/final_unit

SOURCES = $(ROOT)/rtl/final/clingfish_pkg.sv \
          $(ROOT)/rtl/threshold_compare.sv \
          $(ROOT)/rtl/final/node_encode.sv \
          $(ROOT)/rtl/final/node_decode.sv \
          node_code_tb.sv

.PHONY: all equivalence
all: $(BUILD)/run.log equivalence
	tail -3 $<
	grep -q "^node_code: PASS" $<

equivalence:
	./stage_equivalence.sh

$(BUILD)/node_vectors.txt: gen_node_vectors.py $(ROOT)/model/secded.py
	mkdir -p $(BUILD)
	python3 gen_node_vectors.py --out $@

$(BUILD)/sim: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -o $@ $(SOURCES)

$(BUILD)/run.log: $(BUILD)/sim $(BUILD)/node_vectors.txt
	vvp -n $(BUILD)/sim +vectors=$(BUILD)/node_vectors.txt > $@
