# Clock trees

# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks and the trunk is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# The drain clock of each bank passes a clock gate, and without level
# balancing its branch arrived up to 0.5 ns ahead of the free-running trunk.
# CTS_ARGS replaces the settings above, so they are repeated as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)

# The port budgets follow the built tree, so the constraints are read again
# once it exists and timing is repaired against them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FRINGE_FLOW_SDC = $(FRINGE_ROOT)/constraints/fringe_engine_flow.sdc
