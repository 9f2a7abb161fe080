# ----------------------------------------------------------------------
# place_post.tcl    Scan stitching and chain links of the top
# ----------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Partition outputs to top ports
# At the top the chains run from the partitions' west pins to the scan
# pins on the south edge. The abstract's output pins carry no slew limit,
# so repair_design leaves those long links alone, and each gets a buffer
# at its partition pin here. The port keeps its own net, because a net
# named like a port but cut from it is written out as that port.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] || ![[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    set name   [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set link   [odb::dbNet_create $block ${name}_link]
    $driver disconnect
    $driver connect $link
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $net
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "place: [$port getName] buffered at [[$driver getInst] getName]"
  }
}

# Repair and legalization of the new cells
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
