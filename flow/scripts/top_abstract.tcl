# ----------------------------------------------------------------------
# top_abstract.tcl    Top LEF and one Liberty view
# ----------------------------------------------------------------------

# One corner a session, for the same reason as the partition's views
set view_corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  error "top_abstract: one corner a session, not $::env(CORNERS)"
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_VIEW_ODB)
read_spef $::env(TOP_VIEW_SPEF)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The top's SDC drives every input from a BUFx4, which write_timing_model
# would count into every arc. The view is written from a copy without
# that line, and a copy that removes anything else stops the run.
set view_dir $::env(VIEW_DIR)
set sdc_in  [open $::env(TOP_VIEW_SDC) r]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set removed 0
foreach line [split $sdc_text "\n"] {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    incr removed
    continue
  }
  lappend kept $line
}
if { $removed != 1 } {
  error "top_abstract: $removed set_driving_cell lines in $::env(TOP_VIEW_SDC), not 1"
}
set view_sdc $view_dir/$::env(DESIGN_NAME)_view_$view_corner.sdc
set sdc_out [open $view_sdc w]
puts -nonewline $sdc_out [join $kept "\n"]
close $sdc_out

# The view is of mode func, in which sign-off holds scan_en and test_mode
# at 0, so they get no arcs
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# rst_n and ring_rst_n are asynchronous at the pins and are sampled by
# the top's own synchronizers, so the chip does not time them and the
# view carries no arc for them. Sign-off of the top bounds the wire from
# each pin to its first synchronizer stage.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_false_path -from $reset_ports

# ----------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------

# The port budgets count from the register nearest the mean arrival at
# the top's registers (at_mean_arrival of the SDC). Its early and late
# arrival from the clock pin are the insertion that the view states.
set insertion_file $view_dir/$::env(DESIGN_NAME)_$view_corner.insertion.tsv
set insertion [open $insertion_file w]
puts $insertion "clock\treference\tearly\tlate"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  puts $insertion [format "%s\t%s\t%.4f\t%.4f" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $insertion
puts [exec cat $insertion_file]

set raw_lib $view_dir/$::env(DESIGN_NAME)_$view_corner.raw.lib
write_timing_model -scene $view_corner $raw_lib

# ----------------------------------------------------------------------
# Arcs of the derated analysis
# ----------------------------------------------------------------------

# As for the partition: write_timing_model's tables are underated, so
# each arc is measured here with the top's derates, from the port's own
# arrival against the ideal edge at the clock pin, and view_arcs.py
# writes them into the view.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set related [dict create]
set pin_name ""
set lib_in [open $raw_lib r]
while { [gets $lib_in line] >= 0 } {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
    set pin_name $name
  } elseif { [regexp {related_pin : "([^"]+)"} $line -> clock] } {
    if { $pin_name in $clock_ports } {
      continue
    }
    if { ![dict exists $related $pin_name] || $clock ni [dict get $related $pin_name] } {
      dict lappend related $pin_name $clock
    }
  }
}
close $lib_in

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
# The output tables of write_timing_model start at 1.44 to 11.52 fF by
# driver, and 11.52 fF is a load point of all of them
set view_load 11.52
set_load $view_load [all_outputs]
set view_slews { 5 40 80 160 320 }

proc edge_path { kind args } {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
    if { $worst == "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  if { $worst == "" } {
    return none
  }
  set points [get_property $worst points]
  return [list [get_property $worst slack] \
            [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
}

proc measure_arcs { arcs related inputs slew } {
  dict for {name clocks} $related {
    set port [get_ports $name]
    set is_input [expr { [get_property $port direction] == "input" }]
    if { $is_input != $inputs } {
      continue
    }
    foreach clock $clocks {
      set period [get_property [get_clocks $clock] period]
      if { $is_input } {
        set measures { setup max from hold min from }
      } else {
        set measures { late max to early min to }
      }
      foreach {arc kind side} $measures {
        set row [list $name $clock $arc $slew]
        foreach edge { rise fall } {
          if { $side == "from" } {
            set path [edge_path $kind -${edge}_from $port -to [get_clocks $clock]]
          } else {
            set path [edge_path $kind -from [get_clocks $clock] -${edge}_to $port]
          }
          if { $path == "none" } {
            lappend row none
            continue
          }
          lassign $path slack first last
          switch $arc {
            setup   { set value [expr { $period - $slack - $first }] }
            hold    { set value [expr { $first - $slack }] }
            default { set value $last }
          }
          lappend row [format "%.4f" $value]
        }
        puts $arcs [join $row "\t"]
      }
    }
  }
}

set arcs_file $view_dir/$::env(DESIGN_NAME)_$view_corner.arcs.tsv
set arcs [open $arcs_file w]
puts $arcs "pin\tclock\tarc\tslew\trise\tfall"
measure_arcs $arcs $related 0 -
foreach slew $view_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  measure_arcs $arcs $related 1 $slew
}
close $arcs

set timed_lib $view_dir/$::env(DESIGN_NAME)_$view_corner.timed.lib
exec python3 $::env(PROJECT_ROOT)/flow/scripts/view_arcs.py --corner $view_corner \
  --slews [join $view_slews ,] --raw $raw_lib --arcs $arcs_file --load $view_load \
  --early-derate $::env(VIEW_EARLY_DERATE) --late-derate $::env(VIEW_LATE_DERATE) \
  --out $timed_lib >@ stdout 2>@ stderr


# ----------------------------------------------------------------------
# Insertion, power and supplies
# ----------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [expr { double([$die dx]) * [$die dy] / $dbu / $dbu }]
set view_lib $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
exec python3 $::env(PROJECT_ROOT)/flow/scripts/top_view.py lib --corner $view_corner \
  --timed $timed_lib --insertion $insertion_file --power $::env(TOP_VIEW_POWER) \
  --area $die_area --out $view_lib >@ stdout 2>@ stderr

set raw_lef $view_dir/$::env(DESIGN_NAME).raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
exec python3 $::env(PROJECT_ROOT)/flow/scripts/top_view.py lef --raw $raw_lef \
  --out $view_dir/$::env(DESIGN_NAME).lef >@ stdout 2>@ stderr
puts "top_abstract: $::env(DESIGN_NAME)_$view_corner.lib from $::env(TOP_VIEW_ODB)"
