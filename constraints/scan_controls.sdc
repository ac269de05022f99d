# scan_enable and test_mode where a mode leaves them free
#
# Only the paths into registers of the clock that a budget names are timed.
# A path from one clock's budget to the other clock's registers is not a
# crossing between the two clocks, so it is cut here and left to neither the
# crossing bound nor its hold waiver. The sign-off modes hold both ports by
# case analysis and do not read this file, since there it would cut nothing.
set test_controls [get_ports {scan_enable test_mode}]
set_false_path -from [get_clocks core_clk] -through $test_controls -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $test_controls -to [get_clocks core_clk]
