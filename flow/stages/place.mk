# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_connect.tcl

# Design repair from placement on keeps a margin below the Liberty slew and
# capacitance limits, because routed wires are longer than the estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
