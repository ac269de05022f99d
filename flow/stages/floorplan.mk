# Floorplan

# The outline is 1.5 wide to 1 tall at 52% of the synthesized area
# (925,197 um2 of cells without ABC's buffers and 1,205,201 um2 of macros).
CORE_WIDTH ?= 2479.20
CORE_HEIGHT ?= 1651.86
# The margins are whole sites across and whole rows up, or the core snaps.
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
export CORE_WIDTH CORE_HEIGHT
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
# Pins are placed in the floorplan by edge, so ORFS leaves them alone in
# placement. The platform would load its pad views with a footprint script.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
