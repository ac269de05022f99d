# The placed DEF read into a new database, for renumber.tcl
#
# A new database has no free slot, so every object takes the next one in the
# DEF's order. The DEF and block summary that the new database gives are
# written beside it, for renumber.tcl to compare with the ones it was made from.

# The Liberty first, as the flow's sessions read it, so that the masters
# carry what it gives them (which are sequential)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RENUMBER_DEF)
source $::env(RENUMBER_CONNECT)
set block [ord::get_db_block]

source [file join $::env(FRINGE_ROOT) flow block_summary.tcl]
write_def $::env(RENUMBER_OUT).def
set stream [open $::env(RENUMBER_OUT).summary w]
puts $stream [::block_summary $block]
close $stream
write_db $::env(RENUMBER_OUT).odb
