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

# The NOR2 that drove ring_in_ready is the one start cell that the ECO
# removes. Its NOR3 and the buffer on the ring_reset_n branch are new and
# take the place of fill cells, which the check does not count.
[frozen]
start  = "build/flow/flow_classifier/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_12404_"]
reason = "the ring-reset ECO (eco/ring_in_ready.patch) replaces the NOR2 _12404_ that drives ring_in_ready by the NOR3 eco_ring_in_ready, which also takes ring_reset_n through the buffer eco_ring_reset_buffer"

# ----------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------

# Two cells added (the NOR3 and the buffer), one removed (the NOR2), and
# five nets routed again: the NOR3's three inputs, its output and the new
# branch from the buffer
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5
