# Timing repair against the built clock tree

# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(FRINGE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join $::env(FRINGE_ROOT) flow gate_clocks.tcl]
source [file join $::env(FRINGE_ROOT) flow macro_clocks.tcl]
source [file join $::env(FRINGE_ROOT) flow clock_leaves.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
