# ----------------------------------------------------------------------
# abstract.tcl    Partition LEF and one Liberty view
# ----------------------------------------------------------------------

# One corner is loaded a session. With several, the fast view took the
# slow corner's clock to output and hid hold misses at the top.
set view_corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  error "abstract: one corner a session, not $::env(CORNERS)"
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Extracted parasitics of the routed block, estimates before routing
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# The constraints are read afresh with SDC_TIMING_VIEWS set, which leaves
# the clock ports undriven. write_timing_model would otherwise add the
# driver's delay to every arc.
if { ![info exists ::env(SDC_TIMING_VIEWS)] } {
  error "abstract: SDC_TIMING_VIEWS is not set"
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/scripts/flow.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_clock_latency -clocks clk -digits 1
set view_lib $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
set raw_lib  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.raw.lib
write_timing_model -scene $view_corner $raw_lib

# ----------------------------------------------------------------------
# Arcs of the derated analysis
# ----------------------------------------------------------------------

# write_timing_model writes one table an arc, from the underated late
# analysis, and leaves derates out. The top then derates those tables
# again, early and late, and read setup into the partitions up to 112 ps
# better and hold out of them up to 34 ps better than flat timing did
# (run ms-2, pin by pin). Each arc is measured here with the partition's
# own derates, as flat timing sees its inside, from a port delay of 0
# against the ideal edge at the clock pin. view_arcs.py then writes these
# into the view, so that the top's analysis on the view repeats flat
# timing's (specification section 5.6).
set arcs_file $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.arcs.tsv
set related [dict create]
set pin_name ""
set lib_in [open $raw_lib r]
while { [gets $lib_in line] >= 0 } {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
    set pin_name $name
  } elseif { [regexp {related_pin : "([^"]+)"} $line -> clock] } {
    if { ![dict exists $related $pin_name] || $clock ni [dict get $related $pin_name] } {
      dict lappend related $pin_name $clock
    }
  }
}
close $lib_in

# The top adds its own uncertainty at each check, so none is counted here
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
# The output tables are shifted at one of their own load points
set_load 5.76 [all_outputs]
# A constraint depends on the slope at the pin: a 150 ps edge at a scan
# input took 53 ps more in its first delay cell than a sharp one (run
# ms-2, engine 3). Each input's setup and hold are measured at these
# transitions and written as tables over the pin's transition, from a
# sharp edge to the top's limit of 320 ps.
set view_slews { 5 40 80 160 320 }

# The worst path of a kind from or to a port edge: its slack, and the
# arrivals at its first and last points, or "none"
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

# Sign-off holds scan_en and test_mode by case analysis in both modes, so
# their arcs never reach it. The flow leaves them free with a multicycle
# of ten (flow.sdc), and keeps write_timing_model's arcs for them.
set held_ports { scan_en test_mode }

set arcs [open $arcs_file w]
puts $arcs "pin\tclock\tarc\tslew\trise\tfall"

# One row for each pin, clock, arc and input transition ("-" for outputs).
# With no uncertainty, from the first point's arrival a at the port:
#   setup constraint  S = T - slack - a   (latest data, earliest clock)
#   hold constraint   H = a - slack       (earliest data, latest clock)
#   clock to output   the arrival at the port, late or early
proc measure_arcs { arcs related held_ports inputs slew } {
  dict for {name clocks} $related {
    if { $name in $held_ports } {
      continue
    }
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

measure_arcs $arcs $related $held_ports 0 -
foreach slew $view_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  measure_arcs $arcs $related $held_ports 1 $slew
}
close $arcs
exec python3 $::env(PROJECT_ROOT)/flow/scripts/view_arcs.py --corner $view_corner \
  --keep [join $held_ports ,] --slews [join $view_slews ,] --raw $raw_lib --arcs $arcs_file --load 5.76 \
  --early-derate $::env(VIEW_EARLY_DERATE) --late-derate $::env(VIEW_LATE_DERATE) \
  --out $view_lib >@ stdout 2>@ stderr
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
puts "abstract: $::env(DESIGN_NAME)_$view_corner.lib from $::env(ABSTRACT_SOURCE)"
