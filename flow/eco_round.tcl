# One round of timing repair on a routed database, in a session of its own
#
# A second round in the session that routed the first stops in the
# incremental global route, whose usage no longer matches the wires.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FRINGE_ROOT) flow flow_constraints.tcl]
::load_constrained $::env(ECO_INPUT)
set block [ord::get_db_block]

read_spef -corner slow $::env(ECO_SPEF).max
read_spef -corner fast $::env(ECO_SPEF).min
# The constraints are written before the round's own limits below are set
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
source [file join $::env(FRINGE_ROOT) flow eco_fixes.tcl]

# The setup margin covers the difference between this extraction and sign-off's.
set ::env(SETUP_SLACK_MARGIN) 0.05

# Cells as routed: master and place, and each net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc ::eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [::eco_net_pins $net]
  }
}

# Repair with the router's tracks reserved for the existing wires
remove_fillers
global_route -start_incremental
if {$::env(ECO_MODE) eq "design"} {
  # Slew and capacitance against the extracted wires, with the flow's margins
  repair_design_helper
  # and what it leaves, since it judges the wires it changes by wire-load models
  ::eco_electrical
} else {
  # Moves that make new nets build their trees from the global routes, which
  # stopped with RSZ-0074 on the routed database, so setup is repaired by
  # sizing and pin swaps only. Hold buffers are still inserted.
  set ::env(SETUP_MOVE_SEQUENCE) "sizeup,swap"
  # Hold misses that the repair leaves (RSZ-0064), mostly macro data inputs,
  # get a buffer where setup has room for it. The repair judges the nets
  # that it changes by estimates: it believed one such input met while its
  # extraction read -0.039 ns, and on release-6's first round it left bank
  # 3's write_data[25] into its plane 0 macro at +0.014 ns on the extracted
  # wires, where it read +0.011 ns once routed. So every endpoint within the
  # window of eco_procs.tcl is taken, as the extracted wires give it before
  # the repair and as the session gives it after.
  set mended [::eco_mend_window]
  # Setup misses on the extracted wires get a later capture clock first, where
  # the register has room on its own paths: pin swaps read +0.05 ns in the
  # session and lost it again once routed (eco-6)
  ::eco_skew
  repair_timing_helper
  incr mended [::eco_mend_window]
  puts "eco: $mended hold endpoints mended by a buffer"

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
# and so do nets that lost or gained a pin, such as a hold buffer's driver net
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [::eco_net_pins $net]} {
    dict set touched $name $net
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

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
