# Scan shift mode, both domains at 20 MHz

set constraints [file join [expr {[info exists ::env(FRINGE_ROOT)] ? $::env(FRINGE_ROOT) : [pwd]}] constraints]
set core_period 50.0
set ring_period 50.0

source [file join $constraints clocks.sdc]

# Shift holds scan enable and the reset bypass active for the whole test.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
