# The flow's constraints in the sessions after the clock tree
#
# The port budgets of ports.sdc count from a register nearest the clock's
# mean arrival (its -reference_pin), which each session after the tree
# measures on its own database, so each such session applies the flow's
# constraints itself. They must not go over an SDC that already holds a
# budget with a reference pin, as every SDC written after the tree does:
# ports.sdc sets the core_clk budget of scan_enable and test_mode without
# -add_delay, which deletes the port's ring_clk budget, and OpenSTA leaves a
# deleted budget in its index by reference pin, where the arrival search reads
# it after it has been freed. The session then stops or times freed memory,
# by chance. So the routed sessions load their database with an SDC that
# holds no constraints (::load_constrained), and the clock tree stage, which
# ORFS loads with the placement's SDC, first checks that this SDC holds no
# reference pin (::apply_flow_constraints).

# The flow's constraints, over the SDC that load_design read
proc ::apply_flow_constraints {loaded_sdc} {
  set stream [open $loaded_sdc]
  set text [read $stream]
  close $stream
  if {[regexp -line {^\s*set_input_delay\M.*-reference_pin.*$} $text line]} {
    error "flow_constraints: $loaded_sdc holds an input delay with a reference pin, which the\
      flow's constraints would delete and OpenSTA would read after freeing it: $line"
  }
  set ::clock_tree_built 1
  source $::env(FRINGE_FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# A database of the results folder with the flow's constraints alone.
# load_design reads an SDC of the results folder, so one with no constraints
# is written there under the stage's name.
proc ::load_constrained {odb} {
  set sdc $::env(RUN_LOG_NAME_STEM)_unconstrained.sdc
  set stream [open $::env(RESULTS_DIR)/$sdc w]
  puts $stream "# No constraints: flow/flow_constraints.tcl applies the flow's after the database is loaded"
  close $stream
  load_design $odb $sdc
  ::apply_flow_constraints $::env(RESULTS_DIR)/$sdc
}
