# Clock trees

# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks and the trunk is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# Buffers by level. Given no list, the tree builder took the kit's largest
# buffer for every level, and 1,724 sg13g2_buf_16 took 27.6 mW, two thirds
# of it their own internal power (power-1). A leaf drives at most eight
# clock pins within 60 um, about 40 fF, which sg13g2_buf_4 drives well inside
# the clock-pin slew limit (0.09 ns at the slow corner); trunk segments of
# 100 um take sg13g2_buf_8. The root, and with it the tree builder's
# balancing buffers, keep sg13g2_buf_16. After the tree this took the
# repeaters from 27.7 to 14.4 mW. A trunk of sg13g2_buf_4 saved another 2 mW
# but put the trunk's insertion 0.7 ns later, and repair then left -0.44 ns
# at 513 endpoints against -0.21 ns at 59 (power-2).
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_TREE_BUF = sg13g2_buf_8
export CTS_LEAF_BUF = sg13g2_buf_4
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8

# The drain clock of each bank passes a clock gate, and without level
# balancing its branch arrived up to 0.5 ns ahead of the free-running trunk.
# CTS_ARGS replaces the settings above, so they are repeated as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list "$(CTS_BUF_LIST)" -root_buf $(CTS_ROOT_BUF) -tree_buf $(CTS_TREE_BUF) -sink_clustering_buffer $(CTS_LEAF_BUF)

# The port budgets follow the built tree, so the constraints are read again
# once it exists and timing is repaired against them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FRINGE_FLOW_SDC = $(FRINGE_ROOT)/constraints/fringe_engine_flow.sdc
