# The placed database with the flow's constraints applied as the clock tree
# stage applies them, with clocks propagated, written as an SDC: its port
# budgets have reference pins, as those of every SDC after the tree have.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FRINGE_ROOT) flow flow_constraints.tcl]
load_design 3_place.odb 3_place.sdc
::apply_flow_constraints $::env(RESULTS_DIR)/3_place.sdc
orfs_write_sdc $::env(RESULTS_DIR)/stage.sdc
puts "flow_constraints: stage.sdc written"
