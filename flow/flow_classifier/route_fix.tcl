# ----------------------------------------------------------------------
# route_fix.tcl    Nets that the final top's ECO route left with faults
# ----------------------------------------------------------------------

# Not a stage of the flow. Run eco-f1 ran it once on run ms-18's final
# top (runs/eco-f1.rst): its first round ended with no fault in the
# router's own count and 91 in drt::check_drc's, so the two checks
# disagree, and the question stays open (README, Open).

# The ECO's detailed route can end with faults that it no longer reduces.
# In run ms-18 it stopped with DRT-1231, routed every net again from the
# guides (eco_route.tcl), and ended its 64 passes with 303 faults, all
# but a few in the channel between the record SRAM columns, 303 from its
# 4th pass on. Sign-off's DRC did not report them; drt::check_drc on the
# ECO's final database found 136. This script reads the ECO's routed
# database, takes the wires off every signal net that a fault of the
# router's own check names, and routes those nets again with the rest of
# the routing standing, up to three rounds. It fails if any fault is left.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/6_0_route_fix_drc.rpt

proc faulty_nets { file } {
  set block [ord::get_db_block]
  set nets {}
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      # The report escapes brackets, as the database may or may not
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set name [string map {"\\" ""} $name]
        set net [$block findNet $name]
      }
      if { $net == "NULL" } {
        error "route_fix: no net $name in the database"
      }
      if { [$net getSigType] in {SIGNAL CLOCK} } {
        lappend nets $net
      }
    }
  }
  close $input
  return [lsort -unique $nets]
}

proc fault_count { file } {
  set input [open $file]
  set count [regexp -all -line {^violation type:} [read $input]]
  close $input
  return $count
}

drt::check_drc -output_file $report
set faults [fault_count $report]
puts "route_fix: $faults faults in the ECO's routing"

set round 0
while { $faults > 0 && $round < 3 } {
  incr round
  set nets [faulty_nets $report]
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route_fix: round $round, the wires of [llength $nets] nets taken off"
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_route_fix_$round.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  drt::check_drc -output_file $report
  set faults [fault_count $report]
  puts "route_fix: round $round, $faults faults"
}

if { $faults > 0 } {
  error "route_fix: $faults faults left after $round rounds"
}
if { ![design_is_routed] } {
  error "route_fix: design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/route_fix_antennas.log
# The ECO's 6_1_fill.sdc stands.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
