# ----------------------------------------------------------------------
# eco_timing.tcl    ring_in_ready paths after the ECO, one corner
# ----------------------------------------------------------------------

if { [llength $::env(CORNERS)] != 1 } {
  error "eco_timing: one corner a session, not $::env(CORNERS)"
}

# read_liberty.tcl keeps a corner variable of its own
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set timing_corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb

# Extraction first, then the SDC, whose port budgets count from the mean
# clock arrival, as sign-off reads them. The flow leaves the scan controls
# free, and func holds them at 0 here as in sign-off.
unset -nocomplain ::env(SDC_SCAN_FREE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/flow_classifier_func.sdc
set_propagated_clock [all_clocks]

set check [expr { $timing_corner == "slow" ? "max" : "min" }]
set reset_register [get_cells {ring_reset_n$_DFF_P_}]
set fields {slew cap input_pin fanout}

# New path into the port and into the ring pin register
puts "eco_timing: $timing_corner, ring_reset_n to ring_in_ready ($check)"
report_checks -path_delay $check -from $reset_register -to [get_ports ring_in_ready] \
  -fields $fields -digits 1
puts "eco_timing: $timing_corner, ring_reset_n to ring_pin_ready ($check)"
report_checks -path_delay $check -from $reset_register -to [get_cells {ring_pin_ready$_DFF_P_}] \
  -fields $fields -digits 1

# Whole top
puts [format "eco_timing: %s: setup %.1f ps, hold %.1f ps" $timing_corner [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators
