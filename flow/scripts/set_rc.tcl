# ----------------------------------------------------------------------
# set_rc.tcl    Wire parasitics, clock nets on M5
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, close to M2. The tree
# is routed on M5 at 19 ohm/um, so it is estimated on that layer.
set_wire_rc -clock -layer M5
