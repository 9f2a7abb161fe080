# ----------------------------------------------------------------------
# eco.tcl    Last slack and slew misses on the routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/scripts/flow.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# Sign-off's own extraction of the routed top, one file a corner, so that
# repair sees the slews and slacks that sign-off judged
set spef_names [dict create slow SS typical TT fast FF]
proc read_parasitics {} {
  global spef_names
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_names $corner].spef
  }
}

proc report_slack { label } {
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}

read_parasitics
report_slack "before"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -violators

remove_fillers
global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl
eco_snapshot

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The resizer refuses repair until it has made an estimate of its own, so
# the whole design is estimated once and the extraction read over it
estimate_parasitics -placement
read_parasitics

# The top was placed and routed with a slew margin of 25%, so what is
# left over 288 ps comes from routes longer than global route had them
# (run fc-f3: 380 ps at ring_out_data[5], 337 ps at a partition pin). A
# margin of 10% takes those and leaves the rest of the routing alone.
source $::env(PROJECT_ROOT)/flow/scripts/hold_cells.tcl
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 8 -verbose
report_slack "after repair"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# ----------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------

eco_route
