# Flow targets through placement, included from the top Makefile

FRINGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FRINGE_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/fringe_engine/base
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FLOW_THREADS ?= 8
LAGS ?= 28

# Sources: the RTL's file list once it exists, else the placeholder top
RTL_LIST := $(FRINGE_ROOT)/rtl/files.f
ifeq ($(FRINGE_STUB),)
RTL_LIST_FOUND := $(wildcard $(RTL_LIST))
endif
ifneq ($(RTL_LIST_FOUND),)
RTL_FILES := $(addprefix $(FRINGE_ROOT)/,$(shell grep -v -e '^\s*//' -e '^\s*[-+]' -e '^\s*$$' $(RTL_LIST)))
else
RTL_FILES := $(FRINGE_ROOT)/build/flow/stub/fringe_engine.sv
endif

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FRINGE_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  FRINGE_ROOT=$(FRINGE_ROOT) FRINGE_VERILOG_FILES="$(RTL_FILES)" LAGS=$(LAGS)
STAGE := TMPDIR=/tmp python3 $(FRINGE_ROOT)/flow/stage.py --results $(FLOW_RESULTS) --stamps $(FLOW_BUILD)/stamps

FLOW_SETTINGS := $(FRINGE_ROOT)/flow/config.mk $(FLOW_BUILD)/memories.mk
SDC_FILES := $(wildcard $(FRINGE_ROOT)/constraints/*.sdc)
FLOORPLAN_SCRIPTS := $(addprefix $(FRINGE_ROOT)/flow/,geometry.tcl pins.tcl macros.tcl rows.tcl pdn.tcl \
  scan_replace.tcl make_tracks.tcl fastroute.tcl)
FLOW_VALUES := LAGS=$(LAGS) $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH)) $(if $(CORE_HEIGHT),CORE_HEIGHT=$(CORE_HEIGHT))

export FRINGE_ROOT

.PHONY: memories synth floorplan place gate check-floorplan check-withdrawn flow-gate

memories:
	python3 $(FRINGE_ROOT)/flow/memory_list.py --output $(FLOW_BUILD)/memories.mk

synth: memories
	$(STAGE) synth --inputs $(RTL_FILES) $(SDC_FILES) $(FLOW_SETTINGS) --values $(FLOW_VALUES) -- $(ORFS)

floorplan: synth
	$(STAGE) floorplan --inputs $(FLOORPLAN_SCRIPTS) $(FLOW_SETTINGS) --values $(FLOW_VALUES) -- $(ORFS)

place: floorplan
	$(STAGE) place --inputs $(FRINGE_ROOT)/flow/place_connect.tcl $(FLOW_SETTINGS) --values $(FLOW_VALUES) -- $(ORFS)

# Checks after placement
GATE_SDC := $(addprefix $(FRINGE_ROOT)/constraints/,fringe_engine_func.sdc fringe_engine_shift.sdc fringe_engine_flow.sdc)
SCAN_STATE ?= --scan-not-inserted

gate: place
	cd $(FRINGE_ROOT) && python3 flow/gate.py --odb $(PLACED_ODB) --sdc $(GATE_SDC) \
	  --slow-libs "$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  --fast-libs "$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	  --logs $(FLOW_BUILD)/gate --threads $(FLOW_THREADS)

check-floorplan: place
	python3 $(FRINGE_ROOT)/scripts/check_floorplan.py --odb $(PLACED_ODB) --config $(FRINGE_ROOT)/flow/config.mk $(SCAN_STATE)

check-withdrawn: place
	python3 $(FRINGE_ROOT)/scripts/check_withdrawn.py $(FLOW_BUILD) $(FRINGE_ROOT)/flow/config.mk

flow-gate: gate check-floorplan check-withdrawn
