# Functional mode

set constraints [file join [expr {[info exists ::env(FRINGE_ROOT)] ? $::env(FRINGE_ROOT) : [pwd]}] constraints]
set core_period 8.533
set ring_period 40.0

source [file join $constraints clocks.sdc]

# Scan and test controls are held inactive in functional operation.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
