# ----------------------------------------------------------------------
# handoff_sdc.tcl    Standalone SDC of one level and mode
# ----------------------------------------------------------------------

# The project SDC sees both scan controls free when SDC_SCAN_FREE is set,
# as it is in the flow's environment, and its clock ports undriven under
# SDC_TIMING_VIEWS. Neither may reach the hand-off.
unset -nocomplain ::env(SDC_SCAN_FREE) ::env(SDC_TIMING_VIEWS)

set level      $::env(HANDOFF_LEVEL)
set mode       $::env(HANDOFF_MODE)
set odb        $::env(HANDOFF_ODB)
set spef       $::env(HANDOFF_SPEF)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set output     $::env(HANDOFF_SDC)

# Design at SS and FF
# Both corners are loaded together, as in the flow, so that the reference
# register of each clock is the one nearest the mean arrival at both.
# Sign-off reads one corner a session and may choose another register at
# each.
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $odb
read_spef -corner slow $spef
read_spef -corner fast $spef

# Project constraints against the built tree
set ::clock_tree_built 1
source $source_sdc
set_propagated_clock [all_clocks]

set body [file rootname $output].body
write_sdc -no_timestamp -digits 4 $body

# Reference registers and their arrival
set header {}
lappend header "# $level, mode $mode, written from [file tail $source_sdc]"
set root [pwd]/
lappend header "# on [string map [list $root {}] $odb] and its parasitics."
if { [info exists ::env(HANDOFF_RUN)] && $::env(HANDOFF_RUN) ne "" } {
  lappend header "# Routed database of run $::env(HANDOFF_RUN)."
}
lappend header "#"
lappend header "# Port delays count from the clock arrival at one register of each"
lappend header "# clock, named by -reference_pin. Mean arrival of the clock at its"
lappend header "# registers and arrival at the reference register, in ps:"
lappend header "#"
lappend header [format "#   %-8s  %-6s  %8s  %9s  %s" clock corner mean reference register]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin   $::clock_arrival::chosen($key)
  set name  [get_full_name $pin]
  set means [dict create]
  foreach corner { slow fast } {
    dict set means $corner [mean_clock_arrival $clock $corner]
  }
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  foreach corner { slow fast } {
    set mean [dict get $means $corner]
    set at   [sta::time_sta_ui [dict get $arrival $corner]]
    lappend header [format "#   %-8s  %-6s  %8.2f  %9.2f  %s" $clock $corner $mean $at $name]
  }
}
lappend header "#"
lappend header "# The register is the one nearest the mean at both corners. Sign-off"
lappend header "# reads the project SDC a corner at a time and may take another one"
lappend header "# there, which moves that clock's port budgets by the difference in"
lappend header "# arrival."
if { ![array size ::clock_arrival::chosen] } {
  error "handoff_sdc: $source_sdc named no reference register"
}

# Units of the numbers below, checked by the reader against its Liberty
set units "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"

set channel [open $output w]
puts $channel [join $header \n]
puts $channel ""
puts $channel $units
# With both corners loaded, every derate on an SRAM's Liberty cell is
# written twice, once for each corner's copy of the same library.
set reader [open $body r]
set derates {}
foreach line [split [string trimright [read $reader] \n] \n] {
  if { [string match "set_timing_derate *" $line] } {
    if { [lsearch -exact $derates $line] >= 0 } {
      continue
    }
    lappend derates $line
  }
  puts $channel $line
}
close $reader
close $channel
file delete $body
puts "handoff_sdc: wrote $output"
