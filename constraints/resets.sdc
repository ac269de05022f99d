# Asynchronous resets

set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]

# The resets are asserted asynchronously and released through reset_sync, so
# only a bound on the wire to the reset pins is kept, at half their domain's period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {0.5 * $core_period}]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] [expr {0.5 * $ring_period}]

# Release is synchronised inside, so the outside edge has no hold relation.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
