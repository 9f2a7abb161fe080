# ----------------------------------------------------------------------
# flat_timing.tcl    Timing across the hierarchy at one corner
# ----------------------------------------------------------------------

# Run by sta twice a corner: FLAT_VIEW=flat reads both levels' netlists
# and parasitics, with one copy of the partition's SPEF for each instance;
# FLAT_VIEW=views reads the top alone with the partition's timing view.
set corner  $::env(FLAT_CORNER)
set view    $::env(FLAT_VIEW)
set top_dir $::env(FLAT_TOP_DIR)
set te_dir  $::env(FLAT_ENGINE_DIR)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if { $view == "flat" } {
  read_verilog $te_dir/final.v
} else {
  read_liberty $te_dir/tree_engine_$corner.lib
}
read_verilog $top_dir/final.v
link_design flow_classifier

# The port budgets of the SDC refer to the mean clock arrival, which it
# measures when it is read, so the parasitics come first and the tree is
# declared built. Read the other way round, every input delay counted
# from the ideal edge, and hold at the pins read 350 ps short.
read_spef $top_dir/final.spef
set engines [get_cells -filter "ref_name == tree_engine" *]
if { $view == "flat" } {
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $te_dir/final.spef
  }
}
set ::clock_tree_built 1
# The SDC's port budgets count from the register nearest the mean clock
# arrival. The views run chooses it among the top's registers, as sign-off
# does, and the flat run takes the same registers, since the partitions'
# registers would otherwise move the mean.
if { $view == "flat" } {
  source $::env(FLAT_REFERENCE)
  foreach clock { clk ring_clk } {
    if { ![info exists ::flat_reference($clock)] } {
      error "flat_timing: $::env(FLAT_REFERENCE) names no register for $clock"
    }
  }
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if { $view == "views" } {
  set reference [open $::env(FLAT_REFERENCE) w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set label [string range $key [string length $clock,] end]
    puts $reference [list set ::flat_reference($clock) $label]
    puts "reference: $clock at $label"
  }
  close $reference
}

# Worst slack over the clock groups of a set of paths, or "none"
proc group_slack { kind args } {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return none
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [format "%.1f" $worst]
}

# The partitions' data pins. On the views a path launched inside a
# partition starts at the view's clock pin, so a group taken through every
# input would hold the paths out of the partitions as well; flat, the same
# path starts at the register inside, behind that pin. On the final top
# of run ms-9 before its ECO, the views read hold into the partitions at
# SS as 86.5 ps, on a path out of engine 1 to the verdict merge, where
# flat timing read 157.3 ps on the paths that do enter a partition. The clock pins are therefore left out
# of both runs; no data path passes through them flat.
set clock_pins {clk ring_clk}
set engine_inputs {}
foreach pin [get_pins -of_objects $engines -filter "direction == input"] {
  if { [lindex [split [get_full_name $pin] /] end] ni $clock_pins } {
    lappend engine_inputs $pin
  }
}
set engine_outputs [get_pins -of_objects $engines -filter "direction == output"]
set all_inputs [get_pins -of_objects $engines -filter "direction == input"]
if { [llength $all_inputs] - [llength $engine_inputs] != [llength $clock_pins] * [llength $engines] } {
  error "flat_timing: the partitions' clock pins $clock_pins were not found on each of [llength $engines]"
}
set registers      [all_registers -edge_triggered -data_pins]
set inner {}
set outer {}
foreach pin $registers {
  if { [string match {u_engine[0-9]/*} [get_full_name $pin]] } {
    lappend inner $pin
  } else {
    lappend outer $pin
  }
}

foreach kind { max min } {
  puts [format "flat: %s %s %s all %s" $view $corner $kind [group_slack $kind]]
  puts [format "flat: %s %s %s into_partitions %s" $view $corner $kind \
    [group_slack $kind -through $engine_inputs]]
  puts [format "flat: %s %s %s out_of_partitions %s" $view $corner $kind \
    [group_slack $kind -through $engine_outputs]]
  puts [format "flat: %s %s %s top_registers %s" $view $corner $kind [group_slack $kind -to $outer]]
  if { [llength $inner] } {
    puts [format "flat: %s %s %s partition_registers %s" $view $corner $kind [group_slack $kind -to $inner]]
  }
}

# Worst paths across the partition boundary
report_checks -path_delay max -through $engine_inputs -digits 1 -format end -group_path_count 5
report_checks -path_delay min -through $engine_outputs -digits 1 -format end -group_path_count 5
report_checks -path_delay min -digits 1 -fields {input_pin slew cap} -group_path_count 1
