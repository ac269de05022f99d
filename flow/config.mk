# ORFS configuration of fringe_engine on IHP SG13G2

export DESIGN_NAME = fringe_engine
export DESIGN_NICKNAME = fringe_engine
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

FLOW_DIR := $(FRINGE_ROOT)/flow
include $(WORK_HOME)/memories.mk

export NUM_CORES = 8

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Flops map to the Q-only sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1
# is the chain cell. With sg13g2_dfrbp_1, 7,610 of 7,663 flops left Q_N
# unconnected, yet the Liberty charges each Q change with the internal power
# of both outputs: swapped on the layout of version 1.0.1 with the workload's
# activity, the Q-only flop took 6.5 mW less (power-2). Its rising
# clock-to-Q at the slow corner is within 7 ps of the two-output flop's.
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbp_2

# Routing layers and tracks, read by placement estimates and the routers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Wire estimates at sign-off's scaling of the extracted capacitance, by corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Repair margins of every stage that repairs timing
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1

# Settings by stage, each hashed with the stage it drives
include $(FLOW_DIR)/stages/synth.mk
include $(FLOW_DIR)/stages/floorplan.mk
include $(FLOW_DIR)/stages/place.mk
include $(FLOW_DIR)/stages/cts.mk
include $(FLOW_DIR)/stages/route.mk
