# ORFS configuration of fringe_engine on IHP SG13G2

export DESIGN_NAME = fringe_engine
export DESIGN_NICKNAME = fringe_engine
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

FLOW_DIR := $(FRINGE_ROOT)/flow
include $(WORK_HOME)/memories.mk

export NUM_CORES = 8

# Synthesis
export VERILOG_FILES = $(FRINGE_VERILOG_FILES)
export VERILOG_TOP_PARAMS = LAGS $(LAGS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SDC_FILE = $(FRINGE_ROOT)/constraints/fringe_engine_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8533
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Flops map to sg13g2_dfrbp_1, whose scan twin sg13g2_sdfrbp_1 is the chain
# cell. The Q-only flops have a scan twin too, but one flop type keeps the
# chains and their timing uniform.
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
CORE_WIDTH ?= 2245.44
CORE_HEIGHT ?= 1489.32
# The margins are whole sites across and whole rows up, or the core snaps.
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
export CORE_WIDTH CORE_HEIGHT
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
# Pins are placed in the floorplan by edge, so ORFS leaves them alone in
# placement. The platform would load its pad views with a footprint script.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_connect.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
