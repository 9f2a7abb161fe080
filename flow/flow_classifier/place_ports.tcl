# ----------------------------------------------------------------------
# place_ports.tcl    Top stitching, then one cell at each port
# ----------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow flow_classifier place_post.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set clocks {clk ring_clk}
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# ======================================================================
# Procedures
# ======================================================================

proc is_buffer { inst } {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc move_iterms { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# New buffer on a port net. The port keeps its net, and every cell that
# was on it moves to a link net on the buffer's other side.
proc port_buffer { bterm } {
  global block port_master
  set net    [$bterm getNet]
  set name   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master ${name}_pin_buffer]
  set link   [odb::dbNet_create $block ${name}_pin_link]
  move_iterms [$net getITerms] $link
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
  } else {
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $net
  }
  return $buffer
}

# Distance in um from a port's pin to the nearest edge of a cell
proc pin_distance { bterm inst } {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set box [$inst getBBox]
  set dx [expr { max(0, [$box xMin] - $x, $x - [$box xMax]) }]
  set dy [expr { max(0, [$box yMin] - $y, $y - [$box yMax]) }]
  expr { ($dx + $dy) / double([$::block getDbUnitsPerMicron]) }
}

# ======================================================================
# One cell on each port net
# ======================================================================

# Global placement puts a port buffer anywhere on the straight line to its
# loads, since its wire length is the same there (run ms-9: input148 at
# 120 um from ring_in_data[1]), and the top's stitch left the functional
# loads of a chain's last flop on the scan_out port net. Each port except
# the clocks now meets exactly one buffer, which stands at its pin.
set port_cells [dict create]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clocks || $net == "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }

  set cell ""
  if { [$bterm getIoType] == "INPUT" } {
    if { [llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]] } {
      set cell [[lindex $iterms 0] getInst]
    }
  } elseif { [$bterm getIoType] == "OUTPUT" } {
    set driver ""
    set loads {}
    foreach iterm $iterms {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    # Loads beside the port take their signal ahead of a driving buffer.
    # A constant output keeps its tie cell.
    if { $driver != "" && [is_buffer [$driver getInst]] } {
      set cell [$driver getInst]
      move_iterms $loads [[$cell findITerm A] getNet]
    } elseif { $driver != "" && [llength $loads] == 0
               && [regexp {^TIE} [[[$driver getInst] getMaster] getName]] } {
      set cell [$driver getInst]
    }
  } else {
    error "ports: [$bterm getName] is [$bterm getIoType]"
  }
  if { $cell == "" } {
    set cell [port_buffer $bterm]
    incr added
  }

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $cell setLocation [$pin xMin] [$pin yMin]
  $cell setPlacementStatus PLACED
  dict set port_cells [$bterm getName] $cell
}
puts "ports: [dict size $port_cells] port cells, $added of them new"

# ======================================================================
# Legalization and hold
# ======================================================================

# The port cells are legalized first and then locked, and their port nets
# are kept from repair, so that no later stage moves them or puts a cell
# between them and their pins. Hold repair then adds its delay behind
# them. The cells themselves may still be resized, because the resizer
# buffers no net into a pin of a dont_touch cell (RSZ-3006).
detailed_placement
set farthest 0.0
dict for {port cell} $port_cells {
  set distance [pin_distance [$block findBTerm $port] $cell]
  set farthest [expr { max($farthest, $distance) }]
  $cell setPlacementStatus LOCKED
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}
puts [format "ports: farthest port cell %.2f um from its pin" $farthest]

estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
