# ----------------------------------------------------------------------
# frozen_pins.tcl    Signal pins at the base revision's places
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set places_file $::env(PIN_PLACES_FILE)

# ======================================================================
# Places file
# ======================================================================

set problems {}
set places [dict create]
set input [open $places_file]
set number 0
foreach line [split [read $input] "\n"] {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if { ![llength $fields] || [string index [lindex $fields 0] 0] == "#" } {
    continue
  }
  switch -- [lindex $fields 0] {
    units {
      if { [lindex $fields 1] != $dbu } {
        lappend problems "units [lindex $fields 1] in the file, $dbu in the database"
      }
    }
    die {
      set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
      if { [lrange $fields 1 end] != $outline } {
        lappend problems "die [lrange $fields 1 end] in the file, $outline in the floorplan"
      }
    }
    pin {
      if { [llength $fields] != 9 } {
        error "frozen_pins: $places_file line $number has [llength $fields] fields, 9 wanted"
      }
      set name [lindex $fields 1]
      if { [dict exists $places $name] } {
        lappend problems "$name listed twice"
      }
      dict set places $name [lrange $fields 2 end]
    }
    default {
      error "frozen_pins: $places_file line $number is not read: $line"
    }
  }
}
close $input

# ======================================================================
# Ports against places
# ======================================================================

set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  lappend ports $name
  if { ![dict exists $places $name] } {
    lappend problems "port $name has no place"
  } elseif { [lindex [dict get $places $name] 0] != [$bterm getIoType] } {
    lappend problems "port $name is [$bterm getIoType], [lindex [dict get $places $name] 0] in the file"
  }
}
foreach name [dict keys $places] {
  if { $name ni $ports } {
    lappend problems "place of $name names no port"
  }
}
if { [llength $problems] } {
  error "frozen_pins: [llength $problems] problems with $places_file: [join [lrange $problems 0 9] {; }]"
}

# ======================================================================
# Placement
# ======================================================================

# Each pin goes to its box centre with its size. place_pin marks it FIRM,
# so the pin placer that follows this hook has no pin left to move.
proc um { value } {
  return [format %.4f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

dict for { name place } $places {
  lassign $place direction edge layer x_low y_low x_high y_high
  place_pin -pin_name $name -layer $layer \
    -location [list [um [expr { ($x_low + $x_high) / 2.0 }]] [um [expr { ($y_low + $y_high) / 2.0 }]]] \
    -pin_size [list [um [expr { $x_high - $x_low }]] [um [expr { $y_high - $y_low }]]]
}

# place_pin takes microns and rounds half units, so every shape is read
# back against its box
set moved {}
dict for { name place } $places {
  lassign $place direction edge layer x_low y_low x_high y_high
  set bpins [[$block findBTerm $name] getBPins]
  set shape {}
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lappend shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  if { $shape != [list $layer $x_low $y_low $x_high $y_high] } {
    lappend moved "$name is $shape, [list $layer $x_low $y_low $x_high $y_high] wanted"
  }
}
if { [llength $moved] } {
  error "frozen_pins: [llength $moved] pins off their place: [join [lrange $moved 0 4] {; }]"
}
puts "frozen_pins: [dict size $places] pins placed from [file tail $places_file]"
