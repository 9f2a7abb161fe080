# ----------------------------------------------------------------------
# flow_classifier.toml    Sign-off setup of the classifier top
# ----------------------------------------------------------------------

include  = "signoff/flow_classifier.limits.toml"
design   = "design.json"
patience = 3

[vars]
engine_views = "build/flow/tree_engine"

[files]
synth = "build/flow/flow_classifier/synth.v"
odb   = "build/flow/flow_classifier/final.odb"
gds   = "build/flow/flow_classifier/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/flow_classifier_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/flow_classifier_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name  = "tree_engine"
lef   = "$engine_views/tree_engine.lef"
gds   = "build/flow/tree_engine/final.gds"
lib   = { slow = "$engine_views/tree_engine_slow.lib", typical = "$engine_views/tree_engine_typical.lib", fast = "$engine_views/tree_engine_fast.lib" }
model = ["rtl/tree_engine.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during layout, so the functional comparison holds the scan controls low"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# In shift the first register of each reset synchronizer is a chain link
# whose reset input is not selected, so the reset scheme is judged in
# func alone
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "scan shift selects the chain input of the reset synchronizers, and both resets are held inactive by the tester while it shifts"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "both reset pins are asynchronous and reach only the two-register reset_sync of their own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_ring_stop*request_toggle*", "*u_ring_stop*reply_toggle*", "*u_ring_stop*core_up_echo*", "core_reset_n*", "ring_reset_n*"]
reason = "ring stop request and reply toggles, and each side's reset state, through two-register bit_sync instances"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring_stop*command_opcode*", "*u_ring_stop*command_address*", "*u_ring_stop*command_data*", "*u_ring_stop*core_reply_error*", "*u_ring_stop*core_reply_data*"]
reason = "held command and reply words, read only after the matching toggle has passed its synchronizer"

# ----------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------

# One feed point for each bump of a 50 um grid per rail, moved onto the
# nearest M9 strap of its net. The straps stand 20 um apart, so columns
# are 40 to 60 um apart while rows keep 50 um. The points were read from
# the floorplan's straps and must be read again if the grid moves.
[power]
sources.VDD = [
    ["M9",  24.400,  25.000], ["M9",  84.400,  25.000], ["M9", 124.400,  25.000], ["M9", 184.400,  25.000], ["M9", 224.400,  25.000], ["M9", 270.916,  25.000],
    ["M9",  24.400,  75.000], ["M9",  84.400,  75.000], ["M9", 124.400,  75.000], ["M9", 184.400,  75.000], ["M9", 224.400,  75.000], ["M9", 270.916,  75.000],
    ["M9",  24.400, 125.000], ["M9",  84.400, 125.000], ["M9", 124.400, 125.000], ["M9", 184.400, 125.000], ["M9", 224.400, 125.000], ["M9", 270.916, 125.000],
    ["M9",  24.400, 175.000], ["M9",  84.400, 175.000], ["M9", 124.400, 175.000], ["M9", 184.400, 175.000], ["M9", 224.400, 175.000], ["M9", 270.916, 175.000],
    ["M9",  24.400, 225.000], ["M9",  84.400, 225.000], ["M9", 124.400, 225.000], ["M9", 184.400, 225.000], ["M9", 224.400, 225.000], ["M9", 270.916, 225.000],
    ["M9",  24.400, 275.000], ["M9",  84.400, 275.000], ["M9", 124.400, 275.000], ["M9", 184.400, 275.000], ["M9", 224.400, 275.000], ["M9", 270.916, 275.000],
    ["M9",  24.400, 325.000], ["M9",  84.400, 325.000], ["M9", 124.400, 325.000], ["M9", 184.400, 325.000], ["M9", 224.400, 325.000], ["M9", 270.916, 325.000]
]
sources.VSS = [
    ["M9",  42.000,  50.000], ["M9", 102.000,  50.000], ["M9", 142.000,  50.000], ["M9", 202.000,  50.000], ["M9", 242.000,  50.000],
    ["M9",  42.000, 100.000], ["M9", 102.000, 100.000], ["M9", 142.000, 100.000], ["M9", 202.000, 100.000], ["M9", 242.000, 100.000],
    ["M9",  42.000, 150.000], ["M9", 102.000, 150.000], ["M9", 142.000, 150.000], ["M9", 202.000, 150.000], ["M9", 242.000, 150.000],
    ["M9",  42.000, 200.000], ["M9", 102.000, 200.000], ["M9", 142.000, 200.000], ["M9", 202.000, 200.000], ["M9", 242.000, 200.000],
    ["M9",  42.000, 250.000], ["M9", 102.000, 250.000], ["M9", 142.000, 250.000], ["M9", 202.000, 250.000], ["M9", 242.000, 250.000],
    ["M9",  42.000, 300.000], ["M9", 102.000, 300.000], ["M9", 142.000, 300.000], ["M9", 202.000, 300.000], ["M9", 242.000, 300.000],
    ["M9",  42.000, 350.000], ["M9", 102.000, 350.000], ["M9", 142.000, 350.000], ["M9", 202.000, 350.000], ["M9", 242.000, 350.000]
]
