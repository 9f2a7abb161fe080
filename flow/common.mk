# ----------------------------------------------------------------------
# common.mk    Flow settings shared by both levels
# ----------------------------------------------------------------------

export PLATFORM = asap7
export PROJECT_ROOT
FLOW_DIR        = $(PROJECT_ROOT)/flow
SCRIPT_DIR      = $(FLOW_DIR)/scripts

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/clingfish_pkg.sv \
                            $(filter-out %/clingfish_pkg.sv %/clock_gate.sv, \
                              $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) \
                            $(FLOW_DIR)/cells/clock_gate.v

# Scan controls stay free in the flow, so that shift paths get repaired too
export SDC_FILE      = $(SCRIPT_DIR)/flow.sdc
export SDC_SCAN_FREE = 1

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ADDER_MAP_FILE          =
export ABC_AREA                = 1
export SYNTH_HIERARCHICAL      = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for placement and repair: SS for setup, FF for hold
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves only the partition's timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(SCRIPT_DIR)/set_rc.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export POST_FLOORPLAN_TCL   = $(SCRIPT_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/$(DESIGN_NAME)/pdn.tcl
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1

# ----------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------

# Scan chains are stitched by location after detailed placement, so that
# the tree's hold repair and the partition's abstract both see them
export POST_DETAIL_PLACE_TCL = $(SCRIPT_DIR)/scan_stitch.tcl
export SCAN_CHAIN_FILE       = $(WORK_HOME)/scan_chains.txt

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# The stock repair after the tree times ports against the ideal clock.
# The hooks instead hang the SRAMs on the register tree, read the
# constraints again against the built tree and repair there.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SCRIPT_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(SCRIPT_DIR)/cts_post.tcl
