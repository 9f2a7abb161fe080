# ----------------------------------------------------------------------
# top_power.tcl    Power of the whole top on the sustained workload
# ----------------------------------------------------------------------

# Run by sta once a corner on both levels' netlists and parasitics, with
# the activity that sign-off took from the bench's sustained workload:
# the top's own, and the partition's for every copy, as sign-off counts it
set corner  $::env(POWER_CORNER)
set top_dir $::env(POWER_TOP_DIR)
set te_dir  $::env(POWER_ENGINE_DIR)

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $te_dir/final.v
read_verilog $top_dir/final.v
link_design flow_classifier

read_spef $top_dir/final.spef
set engines [get_cells -filter "ref_name == tree_engine" *]
if { [llength $engines] != 4 } {
  error "top_power: [llength $engines] tree_engine instances, not 4"
}
foreach engine $engines {
  read_spef -path [get_full_name $engine] $te_dir/final.spef
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

# Sign-off writes each level's activity as Tcl, one set command a pin,
# keyed by the name with dots for dividers. Only those lines are read.
proc read_activity { path } {
  set activity [dict create]
  set file [open $path r]
  while { [gets $file line] >= 0 } {
    if { [regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty] } {
      dict set activity [string map {\\ {}} $name] [list $rate $duty]
    }
  }
  close $file
  if { ![dict size $activity] } {
    error "top_power: no activity in $path"
  }
  return $activity
}

set top_activity    [read_activity $::env(POWER_TOP_ACTIVITY)]
set engine_activity [read_activity $::env(POWER_ENGINE_ACTIVITY)]

set annotated 0
set missing   0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [dict exists $top_activity $name] } {
    sta::set_power_input_port_activity $port {*}[dict get $top_activity $name]
  }
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if { [regexp {^(u_engine[0-3])/(.*)$} $name -> engine inner] } {
    set key [string map {/ .} $inner]
    set activity $engine_activity
  } else {
    set key [string map {/ .} $name]
    set activity $top_activity
  }
  if { [dict exists $activity $key] } {
    sta::set_power_pin_activity $pin {*}[dict get $activity $key]
    incr annotated
  } elseif { [get_property $pin direction] != "internal" } {
    incr missing
  }
}
puts "top_power: $annotated pins annotated, $missing without activity"

# ----------------------------------------------------------------------
# Power by level
# ----------------------------------------------------------------------

set totals [dict create]
foreach level { top engines } {
  dict set totals $level { 0 0 0 0 }
}
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] eq "NULL" } {
    continue
  }
  set level [expr { [string match {u_engine[0-3]/*} [get_full_name $inst]] ? "engines" : "top" }]
  set sums {}
  foreach sum [dict get $totals $level] value [sta::instance_power $inst [sta::cmd_scene]] {
    lappend sums [expr { $sum + $value }]
  }
  dict set totals $level $sums
}

set out [open $::env(POWER_OUT) w]
puts $out "corner\tlevel\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach level { top engines } {
  set row [list $corner $level]
  foreach value [dict get $totals $level] {
    lappend row [format "%.4f" [expr { $value * 1e3 }]]
  }
  puts $out [join $row "\t"]
}
close $out
puts [exec cat $::env(POWER_OUT)]
