# One round of timing repair on a routed database, in a session of its own
#
# A second round in the session that routed the first stops in the
# incremental global route, whose usage no longer matches the wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FRINGE_FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF).max
read_spef -corner fast $::env(ECO_SPEF).min

# The setup margin covers the difference between this extraction and sign-off's.
set ::env(SETUP_SLACK_MARGIN) 0.05

# Cells as routed: master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair with the router's tracks reserved for the existing wires
remove_fillers
global_route -start_incremental
if {$::env(ECO_MODE) eq "design"} {
  # Slew and capacitance against the extracted wires, with the flow's margins
  repair_design_helper
} else {
  # Moves that make new nets build their trees from the global routes, which
  # stopped with RSZ-0074 on the routed database, so setup is repaired by
  # sizing and pin swaps only. Hold buffers are still inserted.
  set ::env(SETUP_MOVE_SEQUENCE) "sizeup,swap"
  repair_timing_helper
}
detailed_placement

# Nets of added, resized or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $::env(ECO_OUTPUT), [dict size $touched] nets touched, $destroyed wires removed"
# Hold buffers crowd the macro pin channels, so small overflow is left to the
# detailed router, which clears it.
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
