# ----------------------------------------------------------------------
# pins.tcl    Pin sides of the classifier top
# ----------------------------------------------------------------------

# Descriptor stream, clock and reset, west edge
set_io_pin_constraint -region left:* -pin_names {clk rst_n desc_valid desc_ready desc_data[*]}

# Verdict stream, east edge
set_io_pin_constraint -region right:* -pin_names {verdict_valid verdict_data[*]}

# Ring and test, south edge under the west band
set_io_pin_constraint -region bottom:0-100 \
  -pin_names {ring_clk ring_rst_n ring_* scan_en test_mode scan_in[*] scan_out[*]}
