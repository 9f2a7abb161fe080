# ----------------------------------------------------------------------
# eco.tcl    Last slack and slew misses on the routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# Sign-off's own extraction of the routed top, one file a corner, so that
# repair sees the slews and slacks that sign-off judged
set spef_names [dict create slow SS typical TT fast FF]
proc read_parasitics {} {
  global spef_names
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_names $corner].spef
  }
}

# The port budgets count from the register nearest the mean clock
# arrival, which the SDC measures when it is read: the extraction comes
# first, as in sign-off and flat timing.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/scripts/flow.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# flow.sdc leaves scan_en and test_mode free and gives them ten core
# cycles by a multicycle path, but the SDC's crossing bound of one cycle
# from clk to the ring synchronizers' first stages outranks it on their SE
# pins. Those three paths then held repair_timing at -35.8 ps in run ms-3,
# and it left the one real miss (the scan link into u_engine3) after one
# resize. Sign-off holds both ports constant in both modes, so the ECO
# gives the paths from them the ten cycles that flow.sdc means.
set test_ports [get_ports {scan_en test_mode}]
set first_stages {}
foreach cell [all_registers -cells] {
  if { [regexp {u_ring_stop[./]u_(core_rst|reply|ring_echo)_sync[./]stage1} [get_full_name $cell]] } {
    lappend first_stages $cell
  }
}
if { [llength $first_stages] != 3 } {
  error "eco: [llength $first_stages] ring synchronizer first stages, not 3"
}
set_max_delay -ignore_clock_latency -from $test_ports -to $first_stages 10000

proc report_slack { label } {
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}

report_slack "before"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -violators

remove_fillers
global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl
eco_snapshot

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The resizer refuses repair until it has made an estimate of its own, so
# the whole design is estimated once and the extraction read over it
estimate_parasitics -placement
read_parasitics

# The top was placed and routed with a slew margin of 25%, so what is
# left over 288 ps comes from routes longer than global route had them
# (run fc-f3: 380 ps at ring_out_data[5], 337 ps at a partition pin). A
# margin of 10% takes those and leaves the rest of the routing alone.
source $::env(PROJECT_ROOT)/flow/scripts/hold_cells.tcl
repair_design -slew_margin 10 -cap_margin 10 -verbose
# The repair judges the nets that it changes by the placement estimate,
# and the router then routes them and their neighbours again: in run ms-3
# the scan link into u_engine3 read +22.1 ps after one resize and -22.5 ps
# in sign-off, 44.6 ps apart. By sign-off's extraction that link was the
# only endpoint of the 6,158 under 60 ps at SS, so a margin of 50 ps
# reaches it alone and covers an error of that size.
repair_timing -setup -setup_margin 50 -verbose
# The final revision's top ended at +1.8 ps of hold at FF in sign-off
# with 8 ps asked here (run ms-5f), and takes a margin of its own.
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8 }]
repair_timing -hold -hold_margin $hold_margin -verbose
report_slack "after repair"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# ----------------------------------------------------------------------
# Slew by the extraction
# ----------------------------------------------------------------------

# repair_design judges each net by the resizer's estimate, which routes
# it on the average layer. Four ring outputs run about 147 um of M3 down
# the channel west of engine 0 from one BUFx16f, and sign-off read 380,
# 326, 311 and 293 ps at their ports (run ms-2). Every pin that the
# extraction of unchanged nets puts over the limit less 10% gets a buffer
# half way between its driver and itself, outside the macros.
set slew_limit_ps 320.0
set slew_target_ps [expr { 0.9 * $slew_limit_ps }]
set slew_buffer BUFx12f_ASAP7_75t_R

proc slew_violators { target } {
  global slew_limit_ps
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $slew_limit_ps [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} \
          $line -> name limit slew slack] } {
      lappend pins [list $name $slew]
    } elseif { [string match "*VIOLATED*" $line] } {
      error "eco: unparsed slew line: $line"
    }
  }
  return $pins
}

# The centre of a port or of a pin's instance, in database units
proc pin_point { pin is_port } {
  set block [ord::get_db_block]
  if { $is_port } {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
  } else {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc inside_macro { x y } {
  set halo [expr { [[ord::get_db_block] getDbUnitsPerMicron] / 2 }]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo
           && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
        return 1
      }
    }
  }
  return 0
}

set slew_buffers 0
foreach violator [slew_violators $slew_target_ps] {
  lassign $violator name slew
  set load [get_ports -quiet $name]
  set is_port [llength $load]
  if { !$is_port } {
    set load [get_pins $name]
  }
  if { ($is_port && [get_property $load direction] != "output")
       || (!$is_port && [get_property $load direction] != "input") } {
    error "eco: slew over the limit at $name, which drives its net"
  }
  if { $is_port } {
    set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  } else {
    set net [get_nets -of_objects $load]
  }
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if { $driver == "" } {
    error "eco: no driving pin on [get_full_name $net] for $name"
  }
  lassign [pin_point $driver 0] dx dy
  lassign [pin_point $load $is_port] lx ly
  # Half way along either leg of an L from the driver, as the router
  # runs such a net, else along the straight line, nearest the middle first
  set place ""
  foreach share { 0.5 0.4 0.6 0.3 0.7 } {
    foreach candidate [list \
        [list $dx [expr { int($dy + $share * ($ly - $dy)) }]] \
        [list [expr { int($dx + $share * ($lx - $dx)) }] $dy] \
        [list [expr { int($dx + $share * ($lx - $dx)) }] [expr { int($dy + $share * ($ly - $dy)) }]]] {
      if { ![inside_macro {*}$candidate] } {
        set place $candidate
        break
      }
    }
    if { $place != "" } {
      break
    }
  }
  if { $place == "" } {
    error "eco: no free place between [get_full_name $driver] and $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set um [list [expr { [lindex $place 0] / double($dbu) }] [expr { [lindex $place 1] / double($dbu) }]]
  # A port is buffered with its whole net, which then must have no other load
  if { $is_port } {
    if { [llength [get_pins -of_objects $net -filter "direction == input"]] } {
      error "eco: [get_full_name $net] drives $name and other loads"
    }
    insert_buffer -buffer_cell $slew_buffer -net [get_full_name $net] \
      -location $um -buffer_name eco_slew_buffer_$slew_buffers
  } else {
    insert_buffer -buffer_cell $slew_buffer -net [get_full_name $net] -load_pins $load \
      -location $um -buffer_name eco_slew_buffer_$slew_buffers
  }
  puts [format "eco: %s at %s ps, buffer eco_slew_buffer_%d at %.2f %.2f um" \
    $name $slew $slew_buffers {*}$um]
  incr slew_buffers
}
puts "eco: $slew_buffers slew buffers by the extraction"
report_check_types -max_slew -violators

# ----------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------

eco_route
