# ----------------------------------------------------------------------
# flow.sdc    Functional constraints as the flow reads them
# ----------------------------------------------------------------------

# ORFS copies this file into its results, so the constraints are sourced
# from the project by path and may find their own neighbours there.
source $::env(PROJECT_ROOT)/flow/constraints/$::env(DESIGN_NAME)_func.sdc
