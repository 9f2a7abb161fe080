# ----------------------------------------------------------------------
# timing.tcl    Placed timing summary of one level
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set fields {input_pin slew cap fanout}

# Summary: setup at SS, hold at both corners
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $::env(CORNERS) {
  puts "hold at $corner"
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}

# Worst paths
report_checks -corner slow -path_delay max -group_path_count 3 -fields $fields -digits 1 > $report
report_checks -corner fast -path_delay min -group_path_count 3 -fields $fields -digits 1 >> $report

# SRAM to SRAM, the stage path
set macros [get_cells -filter "ref_name =~ fakeram7_*"]
if { [llength $macros] } {
  puts "stage path"
  report_checks -corner slow -from $macros -to [get_pins -of_objects $macros -filter "direction == input"] \
    -fields $fields -digits 1 -format full_clock_expanded
  report_checks -corner slow -from $macros -to [get_pins -of_objects $macros -filter "direction == input"] \
    -fields $fields -digits 1 -format full_clock_expanded >> $report
}

# Port paths
if { $::env(DESIGN_NAME) == "flow_classifier" } {
  puts "descriptor, verdict and vector paths"
  report_checks -corner slow -from [get_ports desc_*] -fields $fields -digits 1
  report_checks -corner slow -to [get_ports desc_ready] -fields $fields -digits 1
  report_checks -corner slow -to [get_ports verdict_*] -fields $fields -digits 1
  report_checks -corner slow -to [get_pins u_engine*/vector_*] -fields $fields -digits 1
  report_checks -corner slow -from [get_pins u_engine*/vector_ready] -fields $fields -digits 1
} else {
  puts "vector and result paths"
  report_checks -corner slow -from [get_ports vector_*] -fields $fields -digits 1
  report_checks -corner slow -to [get_ports vector_ready] -fields $fields -digits 1
  report_checks -corner slow -to [get_ports result_*] -fields $fields -digits 1
}

# Clock tree
if { $stage != "3_place" } {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -clocks clk -digits 1
}

# Vt mix
set slvt 0
set total 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if { [string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] } {
    incr total
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt
    }
  }
}
puts [format "vt mix: %d of %d cells SLVT (%.1f%%)" $slvt $total [expr { 100.0 * $slvt / max($total, 1) }]]
