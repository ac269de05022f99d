# Antenna repair after the timing ECO, in a session of its own
#
# The ECO's rerouted nets are not checked by the router's own antenna pass,
# so diodes are added here and their nets routed again until the check is
# clean, three rounds at most.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
