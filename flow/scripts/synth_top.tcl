# ----------------------------------------------------------------------
# synth_top.tcl    Top synthesis around the hardened partitions
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth.tcl

# The front end leaves a parameter on each blackboxed partition, which
# OpenSTA's netlist reader rejects, so the netlist is written again
# without it
setparam -unset level t:tree_engine
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
