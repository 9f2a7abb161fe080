# ----------------------------------------------------------------------
# desc_ready_timing.tcl    Paths into desc_ready and ready_q, one corner
# ----------------------------------------------------------------------

# desc_ready is ready_q ANDed with the core reset synchronizer's output,
# and ready_q's next state also takes that output. The output is the
# synchronizer's last register, stage2, which synthesis names after its
# output, rst_sync_n. This reports, on the routed top with its
# extraction, the worst path into the port (output delay 650 ps of the
# 1,000 ps period) and the worst path from the synchronizer into ready_q:
# setup at SS, hold at FF. Any negative slack fails the run.

if { [llength $::env(CORNERS)] != 1 } {
  error "desc_ready_timing: one corner a session, not $::env(CORNERS)"
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set timing_corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb

# Extraction first, then the SDC, as sign-off reads them; func holds the
# scan controls at 0. DESC_READY_SDC may name another SDC, as the check's
# own test does.
unset -nocomplain ::env(SDC_SCAN_FREE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set sdc_file [expr { [info exists ::env(DESC_READY_SDC)] ? $::env(DESC_READY_SDC) \
  : "$::env(PROJECT_ROOT)/flow/constraints/flow_classifier_func.sdc" }]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc one_register { pattern } {
  set found {}
  foreach cell [all_registers -cells] {
    if { [regexp $pattern [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  if { [llength $found] != 1 } {
    error "desc_ready_timing: [llength $found] registers match $pattern, one wanted"
  }
  return [lindex $found 0]
}

set check      [expr { $timing_corner == "slow" ? "max" : "min" }]
set ready_reg  [one_register {u_descriptor_input[./]ready_q}]
set sync_reg   [one_register {u_core_reset_sync[./](stage2|rst_sync_n)}]
set fields     {slew cap input_pin fanout}
set failures   0

foreach { label from to } [list \
    "into desc_ready" {} [get_ports desc_ready] \
    "synchronizer into ready_q" $sync_reg $ready_reg] {
  if { $from == {} } {
    set paths [find_timing_paths -path_delay $check -to $to]
  } else {
    set paths [find_timing_paths -path_delay $check -from $from -to $to]
  }
  if { [llength $paths] == 0 } {
    puts "desc_ready_timing: $timing_corner: no path $label"
    incr failures
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set start [get_full_name [get_property [lindex $paths 0] startpoint]]
  puts [format "desc_ready_timing: %s: %s %s slack %+.1f ps from %s" \
    $timing_corner $label [expr { $check == "max" ? "setup" : "hold" }] $slack $start]
  if { $slack < 0 } {
    incr failures
  }
  if { $from == {} } {
    report_checks -path_delay $check -to $to -fields $fields -digits 1
  } else {
    report_checks -path_delay $check -from $from -to $to -fields $fields -digits 1
  }
}

if { $failures } {
  puts "desc_ready_timing: $timing_corner FAILED"
  exit 1
}
puts "desc_ready_timing: $timing_corner passed"
