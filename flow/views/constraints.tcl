# Stand-alone SDC of one mode, written from the final layout
#
# The port delays count from the register nearest the mean clock arrival at
# every corner, so all three corners are loaded with their parasitics before
# the mode's SDC picks that register.

read_db $::env(VIEWS_ODB)

set corners [dict create slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C \
  fast_1p32V_m40C fast_1p32V_m55C]
define_corners {*}[dict keys $corners]
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
dict for {corner sram_corner} $corners {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  foreach macro $macros {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  read_spef -corner $corner $::env(VIEWS_OUT)/fringe_engine_$corner.spef
}

set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(VIEWS_RAW_SDC)

# Where it came from, ahead of write_sdc's own header
set stream [open $::env(VIEWS_RAW_SDC)]
set text [read $stream]
close $stream
set stream [open $::env(VIEWS_RAW_SDC) w]
puts $stream "# fringe_engine, written by flow/views/constraints.tcl from $::env(VIEWS_SDC)"
puts $stream "# on $::env(VIEWS_SOURCE)."
puts $stream "# The mode's own SDC gives the reason for each exception."
puts -nonewline $stream $text
close $stream
