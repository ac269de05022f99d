# Crossings between core_clk and ring_clk

# Every crossing is a 2-flop synchroniser or a held word sampled after its
# synchronised toggle, so the clocks are not related. The path is bounded by
# the faster clock's period to keep the skew between held bits within one cycle.
set crossing_bound [expr {min($core_period, $ring_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $crossing_bound

# The two clocks have no phase relation, so no hold check applies across them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
