# ----------------------------------------------------------------------
# eco.tcl    ring_in_ready fix on the base's routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/scripts/flow.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail { message } {
  error "eco: $message"
}

proc register_output { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    fail "no register $name"
  }
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    fail "$name has no QN net"
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  fail "[$net getName] has no driver"
}

# ----------------------------------------------------------------------
# Cone of ring_in_ready
# ----------------------------------------------------------------------

# The patched synthesis maps the port to an AND3 of ring_reset_n,
# ring_ready_q and the synchronizer output. The routed top takes every
# register from its QN pin, so the cone becomes a NOR3 of the three QN
# nets, in place of the NOR2 of the last two. Sign-off's equiv proves
# the result against the patched netlist.
set ready_q_net  [register_output {ring_ready_q$_DFF_P_}]
set sync_net     [register_output {u_ring_reset_sync.rst_sync_n$_DFF_P_}]
set reset_net    [register_output {ring_reset_n$_DFF_P_}]

set port_net     [[$block findBTerm ring_in_ready] getNet]
set port_buffer  [[driver_of $port_net] getInst]
if { ![string match "BUF*" [[$port_buffer getMaster] getName]] } {
  fail "ring_in_ready is driven by [[$port_buffer getMaster] getName], not a buffer"
}
set ready_net    [[$port_buffer findITerm A] getNet]
set old_gate     [[driver_of $ready_net] getInst]
set old_master   [[$old_gate getMaster] getName]
if { ![string match "NOR2*" $old_master] } {
  fail "the ready net is driven by $old_master, not a NOR2"
}

# One NOR2 input comes from ring_ready_q through a placement buffer, the
# other from the synchronizer itself
set input_a [[$old_gate findITerm A] getNet]
set input_b [[$old_gate findITerm B] getNet]
set buffer_in [[[driver_of $input_a] getInst] findITerm A]
if { [$input_b getName] != [$sync_net getName]
     || $buffer_in == "NULL" || [[$buffer_in getNet] getName] != [$ready_q_net getName] } {
  fail "[$old_gate getName] inputs [$input_a getName] and [$input_b getName] are not ring_ready_q and the synchronizer"
}
puts "eco: [$old_gate getName] $old_master: A [$input_a getName], B [$input_b getName], Y [$ready_net getName]"

# ----------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------

estimate_parasitics -placement
set reset_register [get_cells {ring_reset_n$_DFF_P_}]
puts "eco: before, ring_reset_n to ring_in_ready"
report_checks -from $reset_register -to [get_ports ring_in_ready] -unconstrained -format end

global_route -start_incremental

# ----------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------

# Fill cells in one row that a new cell at x of the given width overlaps
proc take_fill { x y width } {
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "FILLER_*" [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x } {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

# The NOR3 takes the NOR2's place. It is 0.27 um wider, so it also takes
# the fill cell to its east, and the gap left over is filled again after
# routing.
set gate_x      [[$old_gate getBBox] xMin]
set gate_y      [[$old_gate getBBox] yMin]
set gate_orient [$old_gate getOrient]
set gate_name   [$old_gate getName]
set new_master  [[ord::get_db] findMaster NOR3x1_ASAP7_75t_R]
odb::dbInst_destroy $old_gate
set fill_removed [take_fill $gate_x $gate_y [$new_master getWidth]]

set new_gate [odb::dbInst_create $block $new_master eco_ring_in_ready]
$new_gate setOrient $gate_orient
$new_gate setLocation $gate_x $gate_y
$new_gate setPlacementStatus PLACED

# ring_reset_n sits 105 um north of the gate, and its QN reached the NOR3
# at 324 ps of slew by the placement estimate, over the limit of 320 ps.
# The new branch is driven by a buffer in the nearest fill cell that can
# hold one, beside the register.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set register_box  [[$block findInst {ring_reset_n$_DFF_P_}] getBBox]
set buffer_place  ""
set best_distance ""
foreach inst [$block getInsts] {
  if { ![string match "FILLER_*" [$inst getName]]
       || [[$inst getMaster] getWidth] < [$buffer_master getWidth] } {
    continue
  }
  set box [$inst getBBox]
  set distance [expr { abs([$box xMin] - [$register_box xMin]) + abs([$box yMin] - [$register_box yMin]) }]
  if { $best_distance == "" || $distance < $best_distance } {
    set best_distance $distance
    set buffer_place [list [$box xMin] [$box yMin] [$inst getOrient]]
  }
}
if { $buffer_place == "" } {
  fail "no fill cell can hold the buffer"
}
lassign $buffer_place buffer_x buffer_y buffer_orient
lappend fill_removed {*}[take_fill $buffer_x $buffer_y [$buffer_master getWidth]]

set buffer [odb::dbInst_create $block $buffer_master eco_ring_reset_buffer]
$buffer setOrient $buffer_orient
$buffer setLocation $buffer_x $buffer_y
$buffer setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block eco_ring_reset_n]

# Connections
[$buffer findITerm A] connect $reset_net
[$buffer findITerm Y] connect $branch_net
[$new_gate findITerm A] connect $input_a
[$new_gate findITerm B] connect $input_b
[$new_gate findITerm C] connect $branch_net
[$new_gate findITerm Y] connect $ready_net
puts "eco: $gate_name removed; eco_ring_in_ready NOR3x1 added: A [$input_a getName], B [$input_b getName], C eco_ring_reset_n, Y [$ready_net getName]"
puts "eco: eco_ring_reset_buffer BUFx2 added: A [$reset_net getName], Y eco_ring_reset_n"
puts "eco: fill removed: $fill_removed"

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Every other cell stays where it is
set held {}
foreach inst [$block getInsts] {
  if { $inst != $new_gate && $inst != $buffer && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach {inst x y} [list $new_gate $gate_x $gate_y $buffer $buffer_x $buffer_y] {
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } {
    fail "legalization moved [$inst getName]"
  }
  puts [format "eco: %s at %.3f %.3f um" [$inst getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

estimate_parasitics -placement
puts "eco: after the edit, ring_reset_n to ring_in_ready, estimated"
report_checks -from $reset_register -to [get_ports ring_in_ready] -format end
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Only the nets whose pins changed or moved lose their wires
set changed {}
foreach net [list $input_a $input_b $reset_net $branch_net $ready_net] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed [$net getName]
}
puts "eco: [llength $changed] nets to route again: $changed"

set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    incr ndr_nets
  }
}
if { $ndr_nets } {
  fail "$ndr_nets nets keep a non-default rule, which the base's ECO route takes off"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  fail "design has unrouted nets"
}

# ----------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement
global_connect

set fill_added {}
foreach inst [$block getInsts] {
  if { [string match "ECO_FILL_*" [$inst getName]] } {
    lappend fill_added "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts "eco: fill added: $fill_added"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
