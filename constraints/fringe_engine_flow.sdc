# Implementation flow: functional periods with scan controls free

set constraints [file join [expr {[info exists ::env(FRINGE_ROOT)] ? $::env(FRINGE_ROOT) : [pwd]}] constraints]
set core_period 8.533
set ring_period 40.0

source [file join $constraints clocks.sdc]

# No case analysis here. scan_enable and test_mode stay free so that the shift
# paths are repaired at the functional period, which covers the shift mode too.
source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
