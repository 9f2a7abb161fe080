# ----------------------------------------------------------------------
# eco_base.tcl    Top ECO of the base revision
# ----------------------------------------------------------------------

# The base top's ECO is eco.tcl with its hold repair aiming 20 ps above
# zero in place of 8. In run ms-18 sign-off read the base top's hold at FF
# at -3.3 ps into u_record_store.g_ram[1]'s wd_in pins, which the ECO had
# read at +8.9 ps and left alone. The paths' data arrival agreed within
# 0.1 ps; the capture clock reached the SRAM 12.1 ps later in sign-off,
# because a net that the ECO's setup repair added (wire4174 to
# u_engine3/vector_features[30]) was routed beside the clock net
# clk_record2_repeat2 and added 8.6 fF of coupling to it. The ECO's route
# takes the clock nets' spacing rule off (eco_route.tcl), so its new nets
# may run beside clock wires. 20 ps is the base's 8 ps plus that 12 ps.
set ::env(ECO_HOLD_MARGIN) 20
source $::env(PROJECT_ROOT)/flow/flow_classifier/eco.tcl
