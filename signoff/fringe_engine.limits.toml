# Fringe search engine, limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.533
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode
[[timing.port]]
name = "station_*"
modes = ["func"]
input_ns = [0.0, 5.55]
output_ns = [0.0, 5.55]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 3.84]
output_ns = [0.0, 3.84]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Eight 512x32 two-port macros and nothing else
[[goal]]
figure = "macro_area_um2"
min = 1205000
max = 1205400

# Read-modify-write loop and report deadline
[[goal]]
figure = "bench_loop_latency_cycles"
max = 5

[[goal]]
figure = "bench_report_latency_cycles"
max = 16383

# Outline fixed at RTL freeze: 1.5 to 1 at 52% of the synthesized area
[[goal]]
figure = "die_area_um2"
min = 4184000
max = 4186500
