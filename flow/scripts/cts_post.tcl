# ----------------------------------------------------------------------
# cts_post.tcl    SRAMs onto the register tree, then repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Register tree below each SRAM's former clock net
# Only buffers are followed, so a gated branch never clocks an SRAM.
proc register_tree_nets { root } {
  set nets [list $root]
  set todo [list $root]
  while { [llength $todo] } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { ![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $nets
}

# SRAM clock pins onto the nearest register leaf
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set best_net  NULL
  set best_span 0
  foreach net [register_tree_nets [$block findNet $net_name]] {
    foreach sink [$net getITerms] {
      if { ![regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]] || [[$sink getMTerm] getName] != "CLK" } {
        continue
      }
      set sink_box [$sink getBBox]
      set span [expr { abs([$sink_box xCenter] - [$box xCenter]) + abs([$sink_box yCenter] - [$box yCenter]) }]
      if { $best_net == "NULL" || $span < $best_span } {
        set best_net  $net
        set best_span $span
      }
    }
  }
  if { $best_net == "NULL" } {
    error "cts: no register leaf for $inst_name"
  }
  $pin connect $best_net
  puts [format "cts: %s on %s, %.1f um from its nearest register" $inst_name [$best_net getName] \
    [expr { $best_span / double([$block getDbUnitsPerMicron]) }]]
}

# Constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/scripts/flow.sdc
set_propagated_clock [all_clocks]

puts "cts: before repair"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -clocks clk -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts: after repair"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
