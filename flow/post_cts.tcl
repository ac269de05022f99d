# Timing repair against the built clock tree

# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are applied again here,
# over the placement's SDC that ORFS loaded.
source [file join $::env(FRINGE_ROOT) flow flow_constraints.tcl]
::apply_flow_constraints $::env(RESULTS_DIR)/3_place.sdc
estimate_parasitics -placement

source [file join $::env(FRINGE_ROOT) flow gate_clocks.tcl]
source [file join $::env(FRINGE_ROOT) flow macro_clocks.tcl]
source [file join $::env(FRINGE_ROOT) flow clock_leaves.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
