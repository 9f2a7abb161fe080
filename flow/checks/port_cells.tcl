# ----------------------------------------------------------------------
# port_cells.tcl    Cells on each port net of a level
# ----------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]
set out   [open $::env(CHECK_OUT) w]

# One line a port: name, direction, net, pin centre in um, then each cell
# on the net as instance|pin|master|distance from the pin in um
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set net [$bterm getNet]
  set cells {}
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box  [$inst getBBox]
      set dx [expr { max(0, [$box xMin] - $x, $x - [$box xMax]) }]
      set dy [expr { max(0, [$box yMin] - $y, $y - [$box yMax]) }]
      lappend cells [format "%s|%s|%s|%.2f" [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [expr { ($dx + $dy) / $dbu }]]
    }
  }
  puts $out [format "port %s %s %s %.2f %.2f %s" [$bterm getName] [$bterm getIoType] \
    [expr { $net == "NULL" ? "-" : [$net getName] }] [expr { $x / $dbu }] [expr { $y / $dbu }] \
    [join $cells " "]]
}
close $out
