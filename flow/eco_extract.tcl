# Extraction and slack of one routed database, in a session of its own
#
# Extraction drops the router's patches from the database in memory, so it
# never runs in the session that routes again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FRINGE_ROOT) flow flow_constraints.tcl]
::load_constrained $::env(ECO_ODB)

# The kit's rules are nominal. Sign-off takes 1.12 and 0.88 times their
# capacitance for the slow and fast corners, and so does the repair.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_SPEF).max
# adjust_rc scales the extracted values, not the last adjusted ones
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(ECO_SPEF).min
read_spef -corner slow $::env(ECO_SPEF).max
read_spef -corner fast $::env(ECO_SPEF).min

set setup [format %.3f [worst_slack -max]]
set hold [format %.3f [worst_slack -min]]
puts "eco: $::env(ECO_ODB) setup $setup ns, hold $hold ns, tns [format %.3f [total_negative_slack -max]] ns"
set stream [open $::env(ECO_SLACK) w]
puts $stream "$setup $hold"
close $stream
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
