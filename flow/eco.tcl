# Timing repair on the routed database, against extracted parasitics
#
# Run by ORFS's 'run' target, so its variables are at hand. Each step runs in
# a session of its own: extraction (eco_extract.tcl), because it drops the
# router's patches from the database in memory, and each round of repair and
# routing (eco_round.tcl), because a second round in one session stops in the
# incremental global route. A first round repairs slew and capacitance, then
# timing rounds repeat until setup is met and hold clears the window of
# eco_procs.tcl on the extracted parasitics, three at most, and a closing
# round repairs slew and capacitance on the wires that the timing rounds
# left, and a last timing round follows where that round left a miss or a
# hold slack within the window. Antenna repair (eco_antenna.tcl) then routes
# the nets that break the rule again, timing rounds follow while its slack
# misses or stays within the window (eco_procs.tcl), and the last database
# becomes 5_route.odb for the final stage.

source [file join $::env(FRINGE_ROOT) flow eco_procs.tcl]

set results $::env(RESULTS_DIR)
file copy -force $results/5_3_fillcell.odb $results/5_4_eco_0.odb
file copy -force $results/5_1_grt.sdc $results/5_4_eco_0.sdc
set stem 5_4_eco_0

# Slew and capacitance first, in a round of its own, since a stop there
# leaves the timing rounds to go on from the routed database
lassign [::eco_slack $stem] setup hold
if {[catch {::eco_session eco_round.tcl [list ECO_INPUT $stem.odb ECO_SPEF $results/$stem.spef \
              ECO_OUTPUT 5_4_eco_design ECO_MODE design]} message]} {
  puts "eco: the design round stopped, $stem stands: [lindex [split $message \n] end]"
} else {
  set stem 5_4_eco_design
}

set rounds 3
for {set round 1} {1} {incr round} {
  lassign [::eco_slack $stem] setup hold
  puts "eco: $stem setup $setup ns, hold $hold ns"
  if {![::eco_misses $setup $hold] || $round > $rounds} {
    break
  }
  # A round that stops leaves the database of the round before it
  if {[catch {::eco_session eco_round.tcl [list ECO_INPUT $stem.odb ECO_SPEF $results/$stem.spef \
                ECO_OUTPUT 5_4_eco_$round ECO_MODE timing]} message]} {
    puts "eco: round $round stopped, $stem stands: [lindex [split $message \n] end]"
    break
  }
  set stem 5_4_eco_$round
}

# Slew and capacitance once more, on the wires of the last timing round
if {[catch {::eco_session eco_round.tcl [list ECO_INPUT $stem.odb ECO_SPEF $results/$stem.spef \
              ECO_OUTPUT 5_4_eco_closing ECO_MODE design]} message]} {
  puts "eco: the closing design round stopped, $stem stands: [lindex [split $message \n] end]"
} else {
  set stem 5_4_eco_closing
  lassign [::eco_slack $stem] setup hold
  puts "eco: $stem setup $setup ns, hold $hold ns"
}

# The closing round's buffers load paths that the timing rounds had met, so
# one more timing round follows where it left a miss
if {[::eco_misses $setup $hold]} {
  if {[catch {::eco_session eco_round.tcl [list ECO_INPUT $stem.odb ECO_SPEF $results/$stem.spef \
                ECO_OUTPUT 5_4_eco_last ECO_MODE timing]} message]} {
    puts "eco: the last timing round stopped, $stem stands: [lindex [split $message \n] end]"
  } else {
    set stem 5_4_eco_last
    lassign [::eco_slack $stem] setup hold
    puts "eco: $stem setup $setup ns, hold $hold ns"
  }
}

# Diodes for the rerouted nets, and the slack once more, with timing rounds
# where the diodes' routes leave a miss
::eco_session eco_antenna.tcl [list ECO_INPUT $stem.odb ECO_OUTPUT 5_4_eco_antenna]
set stem [::eco_mend 5_4_eco_antenna 5_4_eco_mend]

# The ECO's last database under one name, with its extraction, for the macro
# clock stage
foreach suffix {odb sdc spef.max spef.min} {
  file copy -force $results/$stem.$suffix $results/5_4_eco_final.$suffix
}
file copy -force $results/$stem.odb $results/5_route.odb
file copy -force $results/$stem.sdc $results/5_route.sdc
puts "eco: 5_route.odb and 5_4_eco_final.odb are $stem"
