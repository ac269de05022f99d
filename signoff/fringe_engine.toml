# The chip feeds the block at its TopMetal2 straps (make chip-feeds)
include = ["signoff/fringe_engine.limits.toml", "signoff/chip_feeds.toml"]
design = "design.json"

# A flat block of 80,000 cells: every tool gets twice its time-out
patience = 2

# The final database by default; -D stage=5_route judges an earlier one.
[vars]
results = "build/flow/results/ihp-sg13g2/fringe_engine/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# Saturation at 255 needs 258 reports, about 4.2 million cycles, so it runs
# as its own bench and stays out of the runs that gatesim repeats on netlists
[[extra_bench]]
top = "fringe_engine_tb"
files = ["build/bench/tb/rm_ihpsg13g2_2p_512x32_model.sv", "build/bench/tb/fringe_engine_tb.sv"]
plusargs = ["+test=drop_saturation"]

# A ring reset against the core's capture of a settings transfer, seen at the
# ports (tests/test_settings_reset.sh also runs it with internal probes)
[[extra_bench]]
top = "settings_reset_tb"
files = ["build/bench/tb/rm_ihpsg13g2_2p_512x32_model.sv", "tests/bench/settings_reset_tb.sv"]
plusargs = ["+test=settings_reset"]

[[mode]]
name = "func"
sdc = ["constraints/fringe_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fringe_engine_shift.sdc"]

# The bench observes the macro pins through the project's own macro model
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/rm_ihpsg13g2_2p_512x32_model.sv"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Scan ports: 40% of their clock's period in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 40.0]

# Functional ports keep their functional budgets while shifting at 50 ns
[[timing.port]]
name = "station_*"
modes = ["shift"]
input_ns = [0.0, 5.55]
output_ns = [0.0, 5.55]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 3.84]
output_ns = [0.0, 3.84]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Crossings between core_clk and ring_clk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge", "u_config_sync.want", "u_config_sync.transfer_request",
        "u_config_sync.restart_acknowledge", "u_config_sync.restart_request_ring", "u_ring.strobe_watch",
        "u_status_sync.snapshot_acknowledge", "u_status_sync.snapshot_request", "u_status_sync.strobe_seen"]
reason = "four-phase handshake levels and the strobe watch toggle, each into a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_set", "u_config_sync.held_count"]
to = ["u_config_sync.pending_set"]
reason = "the settings word is held in the ring domain from request to acknowledge, which a ring reset does not clear asynchronously, and taken by a clock gate enabled from the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.snapshot"]
to = ["u_status_sync.status_ring"]
reason = "the status snapshot is held in the core domain from its acknowledge until the ring's request falls, and taken on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its reset_sync"

# Core outline fixed at RTL freeze: 1.5 to 1 at 52% of the synthesized area
# (the die outline is a goal of the specification's limits)
[[goal]]
figure = "core_area_um2"
min = 4094000
max = 4096500

# Version 1.1: at most 80% of version 1.0's 89.2 mW, measured as 1.0 was
# (typical corner, the bench's whole workload run, no window)
[[goal]]
figure = "power_mw"
max = 71.4

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_status_sync.u_core_running_sync.stage1", "u_status_sync.u_core_running_sync.q"]
modes = ["func"]
reason = "the core's synchronised reset clears the ring's status copy asynchronously and is released through a sync_cell in the ring domain"
