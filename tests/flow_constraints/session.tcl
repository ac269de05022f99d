# One session on the placed database that starts from stage.sdc, the way
# FLOW_CONSTRAINTS_WAY names, and reports the worst slack:
#   flow    the routed sessions' way, ::load_constrained of flow_constraints.tcl
#   guard   ::apply_flow_constraints over stage.sdc, which must refuse it
#   reread  the way of the sessions before flow_constraints.tcl: stage.sdc
#           loaded and the flow's constraints sourced over it

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FRINGE_ROOT) flow flow_constraints.tcl]
set way $::env(FLOW_CONSTRAINTS_WAY)
switch $way {
  flow {
    ::load_constrained 3_place.odb
  }
  guard {
    load_design 3_place.odb stage.sdc
    ::apply_flow_constraints $::env(RESULTS_DIR)/stage.sdc
  }
  reread {
    load_design 3_place.odb stage.sdc
    set ::clock_tree_built 1
    source $::env(FRINGE_FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
  default {
    error "flow_constraints: no way $way"
  }
}
puts "flow_constraints: $way setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
