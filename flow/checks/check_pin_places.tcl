# ----------------------------------------------------------------------
# check_pin_places.tcl    Signal pins against the base's routed level
# ----------------------------------------------------------------------

set level          $::env(DESIGN_NAME)
set odb_file       $::env(CHECK_ODB)
set reference_file $::env(PIN_REFERENCE)

# Layer and box of every shape of each signal pin, by pin name
proc pin_shapes { block } {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set shape {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $shape]
  }
  return $shapes
}

proc outline { block } {
  set die [$block getDieArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

read_db $odb_file
set block  [ord::get_db_block]
set placed [pin_shapes $block]

set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference_file
set reference_block [[$reference_db getChip] getBlock]
set reference [pin_shapes $reference_block]

# ======================================================================
# Comparison
# ======================================================================

set differences {}
if { [outline $block] != [outline $reference_block] } {
  lappend differences "die [outline $block], base [outline $reference_block]"
}
dict for { name shape } $reference {
  if { ![dict exists $placed $name] } {
    lappend differences "$name missing"
  } elseif { [dict get $placed $name] != $shape } {
    lappend differences "$name is [dict get $placed $name], base $shape"
  }
}
foreach name [dict keys $placed] {
  if { ![dict exists $reference $name] } {
    lappend differences "$name not in the base"
  }
}

puts "check_pin_places: [dict size $placed] signal pins of [file tail $odb_file]\
  against [dict size $reference] of $reference_file"
foreach difference [lrange $differences 0 19] {
  puts "FAIL  pins  $difference"
}
if { [dict size $reference] == 0 || [llength $differences] } {
  puts "check_pin_places: $level FAILED, [llength $differences] differences"
  exit 1
}
puts "check_pin_places: $level passed, every pin on its base layer and box"
