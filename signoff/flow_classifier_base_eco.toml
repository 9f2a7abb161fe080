# ----------------------------------------------------------------------
# flow_classifier_base_eco.toml    Sign-off setup of the base-1.1 top ECO
# ----------------------------------------------------------------------

include  = ["signoff/flow_classifier.limits.toml", "signoff/flow_classifier.power.toml",
            "signoff/flow_classifier.setup.toml"]
design   = "design_base_eco.json"
patience = 3

[vars]
engine_views = "build/flow/tree_engine"
engine_rtl   = "rtl/tree_engine.sv"

# The reference netlist is the patched RTL's synthesis
[files]
synth = "build/flow_base_eco/flow_classifier/synth.v"
odb   = "build/flow_base_eco/flow_classifier/final.odb"
gds   = "build/flow_base_eco/flow_classifier/final.gds"

# ----------------------------------------------------------------------
# Base-1.0's routed top
# ----------------------------------------------------------------------

# The NOR2 that drove ring_in_ready is replaced by a NOR3 in its place,
# which is 0.27 um wider and takes the DECAPx4 fill cell to its east. The
# new input comes from ring_reset_n through a buffer beside the register,
# placed in a DECAPx6 fill cell. The rest of both fill cells is filled
# again.
[frozen]
start  = "build/flow/flow_classifier/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_12404_", "eco_ring_in_ready", "eco_ring_reset_buffer", "FILLER_166_1043", "FILLER_555_998", "ECO_FILL_*"]
reason = "the ring-reset ECO (eco/ring_in_ready.patch) replaces the NOR2 that drives ring_in_ready by a NOR3 that also takes ring_reset_n, through a buffer beside that register; both new cells take the place of fill cells, whose remainder is filled again"

# ----------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------

# Two cells added and one removed, two fill cells taken and their
# remainders of 0.27 and 0.486 um filled again by two and three cells,
# and five nets routed again: the three inputs of the NOR3, its output
# and the new branch from the buffer
[[goal]]
figure = "cells_added"
max    = 7

[[goal]]
figure = "cells_removed"
max    = 3

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5
