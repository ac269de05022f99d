# Liberty timing model of the final layout at one corner
#
# Each corner gets a session of its own: with several corners loaded, every
# view would carry the slow corner's clock-to-output.

# The SRAM's fast view is characterised at -55 C, the cells' at -40 C
set cell_corner $::env(VIEWS_CORNER)
set sram_corners [dict create slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C \
  fast_1p32V_m40C fast_1p32V_m55C]
if {![dict exists $sram_corners $cell_corner]} {
  error "timing_model: no corner $cell_corner"
}
set sram_corner [dict get $sram_corners $cell_corner]

read_db $::env(VIEWS_ODB)

# Cells and every macro master at this corner only
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$sram_corner.lib
    }
  }
}

# write_timing_model counts a clock port's driving cell into every arc, so
# the clock ports are left out of set_driving_cell while the SDC is read.
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  mode_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

# Constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell

read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name fringe_engine_$cell_corner -cell_name fringe_engine $::env(VIEWS_RAW_LIB)
