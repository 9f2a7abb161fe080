# ----------------------------------------------------------------------
# pins.tcl    Pin sides of the tree engine
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr { [[$block getDieArea] dy] / double($dbu) }]

# The SRAM row takes the south 42 um, so the band above it carries the
# vector and result pins
set band_low 44.0

# Vector input, west edge of the band
set_io_pin_constraint -region left:$band_low-$height \
  -pin_names {vector_valid vector_ready vector_features[*] vector_tag[*]}

# Result output, east edge of the band
set_io_pin_constraint -region right:$band_low-$height -pin_names {result_*}

# Ring, clocks, resets and test, west edge beside level 0
set_io_pin_constraint -region left:2-[expr { $band_low - 2 }] \
  -pin_names {clk rst_n ring_clk ring_rst_n ring_* scan_en test_mode scan_in[*] scan_out[*]}
