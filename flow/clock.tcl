# The macro clock stage: macro clock pins that the routed tree leaves late
# move one level up the register tree (macro_clock_eco.tcl), and since that
# moves the clock of every register and macro below the two nets, the result
# is extracted and timed again, with timing rounds while it misses
# (eco_procs.tcl). The last database becomes 5_route.odb for the final stage.
#
# Run by ORFS's 'run' target, so its variables are at hand.

source [file join $::env(FRINGE_ROOT) flow eco_procs.tcl]

set results $::env(RESULTS_DIR)
::eco_session macro_clock_eco.tcl {}
set stem [::eco_mend 5_5_clock 5_5_clock_mend]

file copy -force $results/$stem.odb $results/5_route.odb
file copy -force $results/$stem.sdc $results/5_route.sdc
puts "clock: 5_route.odb is $stem"
