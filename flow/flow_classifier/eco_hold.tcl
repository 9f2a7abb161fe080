# ----------------------------------------------------------------------
# eco_hold.tcl    Second pass of the base top's ECO: hold alone
# ----------------------------------------------------------------------

# The first pass (eco.tcl) judges the nets that it changes, and the nets
# that its route lays again, by estimate. In run ms-18 sign-off then read
# the base top's hold at FF at -3.3 ps into four wd_in pins of
# u_record_store.g_ram[1], which the first pass had read at +8.9 ps. The
# data arrival agreed within 0.1 ps; the capture clock reached the SRAM
# 12.1 ps later in sign-off, because a net that the first pass added
# (wire4174 to u_engine3/vector_features[30]) was routed beside the clock
# net clk_record2_repeat2 and added 8.6 fF of coupling to it. A first pass
# with a 20 ps margin changed 9,077 nets and still left one endpoint at
# -0.1 ps. This pass reads sign-off's extraction of the first pass's
# routed top and, if hold misses there, repairs hold alone with the
# base's 8 ps and routes only what it changes.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_HOLD_DB)

set spef_names [dict create slow SS typical TT fast FF]
proc read_parasitics {} {
  global spef_names
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_names $corner].spef
  }
}

# Extraction first, then the SDC, as in the first pass and sign-off
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/scripts/flow.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

proc report_slack { label } {
  puts [format "eco_hold: %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}

report_slack "before"
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# The pass changes the routed top only where sign-off's extraction finds
# a hold miss. Otherwise the first pass's database stands as it is: in
# run ms-20 the first pass read +3.9 ps there, two delay cells did not
# raise it, and the incremental global route of their 69 nets stopped on
# congestion (GRT-0116).
if { [worst_slack -min] >= 0 } {
  puts "eco_hold: no hold miss in sign-off's extraction, the first pass stands"
  exit 0
}

remove_fillers
global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl
eco_snapshot

estimate_parasitics -placement
read_parasitics

source $::env(PROJECT_ROOT)/flow/scripts/hold_cells.tcl
repair_timing -hold -hold_margin 8 -verbose
report_slack "after repair"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

eco_route
