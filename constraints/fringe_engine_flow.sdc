# Implementation flow: functional periods with scan enable free

set constraints [file join [expr {[info exists ::env(FRINGE_ROOT)] ? $::env(FRINGE_ROOT) : [pwd]}] constraints]
set core_period 8.533
set ring_period 40.0

source [file join $constraints clocks.sdc]

# scan_enable stays free, so that the shift paths are repaired at the
# functional period, which covers the shift mode too. The reset bypass is
# held off because in shift it has 25 ns, while here it would hold the
# reset tree of every flop to half the functional period.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints ports.sdc]
source [file join $constraints scan_controls.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
