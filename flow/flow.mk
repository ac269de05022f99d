# Flow targets through placement, included from the top Makefile

FRINGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FRINGE_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/fringe_engine/base
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FLOW_THREADS ?= 8
LAGS ?= 24

# Sources from the RTL's file list
RTL_LIST := $(FRINGE_ROOT)/rtl/files.f
RTL_FILES := $(addprefix $(FRINGE_ROOT)/,$(shell grep -v -e '^\s*//' -e '^\s*[-+]' -e '^\s*$$' $(RTL_LIST)))

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FRINGE_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  FRINGE_ROOT=$(FRINGE_ROOT) FRINGE_VERILOG_FILES="$(RTL_FILES)" LAGS=$(LAGS)
# STAGE_RESTAMP=1 records stages as up to date without running them, for a
# build folder whose databases were made from the same inputs elsewhere.
STAGE := TMPDIR=/tmp python3 $(FRINGE_ROOT)/flow/stage.py --results $(FLOW_RESULTS) --stamps $(FLOW_BUILD)/stamps \
  --root $(FRINGE_ROOT) --build $(FLOW_BUILD) $(if $(STAGE_RESTAMP),--restamp)

# Every stage hashes the common settings and its own, so that a change to a
# later stage's settings leaves the earlier databases alone.
FLOW_SETTINGS := $(FRINGE_ROOT)/flow/config.mk $(FLOW_BUILD)/memories.mk $(FRINGE_ROOT)/flow/make_tracks.tcl \
  $(FRINGE_ROOT)/flow/fastroute.tcl $(FRINGE_ROOT)/flow/set_rc.tcl
SDC_FILES := $(wildcard $(FRINGE_ROOT)/constraints/*.sdc)
FLOORPLAN_SCRIPTS := $(addprefix $(FRINGE_ROOT)/flow/,stages/floorplan.mk geometry.tcl pins.tcl macros.tcl \
  rows.tcl pdn.tcl scan_replace.tcl)
PLACE_SCRIPTS := $(addprefix $(FRINGE_ROOT)/flow/,stages/place.mk scan_stitch.tcl place_connect.tcl)
RENUMBER_SCRIPTS := $(addprefix $(FRINGE_ROOT)/flow/,renumber.tcl renumber_read.tcl block_summary.tcl)
CTS_SCRIPTS := $(addprefix $(FRINGE_ROOT)/flow/,stages/cts.mk post_cts.tcl flow_constraints.tcl clock_arrival.tcl gate_clocks.tcl macro_clocks.tcl \
  clock_leaves.tcl) $(SDC_FILES)
ECO_SCRIPTS := $(addprefix $(FRINGE_ROOT)/flow/,eco_procs.tcl flow_constraints.tcl eco_extract.tcl eco_round.tcl eco_fixes.tcl eco_antenna.tcl)
GRT_SCRIPTS := $(addprefix $(FRINGE_ROOT)/flow/,stages/route.mk global_route.tcl antennas.tcl)
ROUTE_SCRIPTS := $(addprefix $(FRINGE_ROOT)/flow/,stages/route.mk)
FLOW_VALUES := LAGS=$(LAGS) $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH)) $(if $(CORE_HEIGHT),CORE_HEIGHT=$(CORE_HEIGHT))

export FRINGE_ROOT

.PHONY: memories synth floorplan place cts grt route eco clock finish clock-report picture picture-units scan-shift-placed gate check-floorplan check-withdrawn check-bank-registers flow-gate

memories:
	python3 $(FRINGE_ROOT)/flow/memory_list.py --output $(FLOW_BUILD)/memories.mk

synth: memories
	$(STAGE) synth --inputs $(RTL_FILES) $(SDC_FILES) $(FLOW_SETTINGS) $(FRINGE_ROOT)/flow/stages/synth.mk --values $(FLOW_VALUES) -- $(ORFS)

floorplan: synth
	$(STAGE) floorplan --inputs $(FLOORPLAN_SCRIPTS) $(FLOW_SETTINGS) --values $(FLOW_VALUES) -- $(ORFS)

# Placement, then its database read again from DEF so that every object is
# numbered in file order (flow/renumber.tcl)
place: floorplan
	$(STAGE) place --inputs $(PLACE_SCRIPTS) $(FLOW_SETTINGS) --values $(FLOW_VALUES) -- $(ORFS)
	$(STAGE) renumber --inputs $(RENUMBER_SCRIPTS) $(FLOW_SETTINGS) --values $(FLOW_VALUES) -- $(ORFS) \
	  RUN_SCRIPT=$(FRINGE_ROOT)/flow/renumber.tcl RUN_LOG_NAME_STEM=3_6_renumber

cts: place
	$(STAGE) cts --inputs $(CTS_SCRIPTS) $(FLOW_SETTINGS) --values $(FLOW_VALUES) -- $(ORFS)

grt: cts
	$(STAGE) grt --inputs $(GRT_SCRIPTS) $(FLOW_SETTINGS) --values $(FLOW_VALUES) -- $(ORFS)

route: grt
	$(STAGE) route --inputs $(ROUTE_SCRIPTS) $(FLOW_SETTINGS) --values $(FLOW_VALUES) -- $(ORFS)

# Timing repair on the routed database, by ORFS's run target
eco: route
	$(STAGE) eco --inputs $(FRINGE_ROOT)/flow/eco.tcl $(ECO_SCRIPTS) $(FLOW_SETTINGS) $(SDC_FILES) --values $(FLOW_VALUES) -- $(ORFS) \
	  RUN_SCRIPT=$(FRINGE_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Macro clock pins that the routed tree leaves late move one level up the
# register tree, and the result is timed and repaired again, by ORFS's run
# target
clock: eco
	$(STAGE) clock --inputs $(FRINGE_ROOT)/flow/clock.tcl $(FRINGE_ROOT)/flow/macro_clock_eco.tcl $(FRINGE_ROOT)/flow/clock_arrival.tcl $(ECO_SCRIPTS) $(FLOW_SETTINGS) $(SDC_FILES) --values $(FLOW_VALUES) -- $(ORFS) \
	  RUN_SCRIPT=$(FRINGE_ROOT)/flow/clock.tcl RUN_LOG_NAME_STEM=5_5_clock

# The stream writer stamps the GDS with the time of writing, so its dates are
# cleared to make a rebuild of the same layout give the same file.
# The final report's drop analysis is switched off: it feeds the grid from a
# default source pattern with default switching activity, and its figure
# contradicts sign-off's, which uses the chip's feeds and the workload's power.
FINISH_VALUES := PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

finish: clock
	$(STAGE) finish --inputs $(FLOW_SETTINGS) --values $(FLOW_VALUES) $(FINISH_VALUES) -- $(ORFS) $(FINISH_VALUES)
	python3 $(FRINGE_ROOT)/flow/gds_dates.py $(FLOW_RESULTS)/6_final.gds

# Checks after placement
GATE_SDC := $(addprefix $(FRINGE_ROOT)/constraints/,fringe_engine_func.sdc fringe_engine_shift.sdc fringe_engine_flow.sdc)
SCAN_STATE ?=

gate: place
	cd $(FRINGE_ROOT) && python3 flow/gate.py --odb $(PLACED_ODB) --sdc $(GATE_SDC) \
	  --slow-libs "$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  --fast-libs "$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	  --logs $(FLOW_BUILD)/gate --threads $(FLOW_THREADS)

# SKIP_FLOW_DEPS=1 checks a database made elsewhere (the ECO's) without the
# flow's stages behind it
check-floorplan: $(if $(SKIP_FLOW_DEPS),,place)
	python3 $(FRINGE_ROOT)/scripts/check_floorplan.py --odb $(PLACED_ODB) --config $(FRINGE_ROOT)/flow/config.mk $(SCAN_STATE)

BANK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

check-bank-registers: $(if $(SKIP_FLOW_DEPS),,synth)
	python3 $(FRINGE_ROOT)/scripts/check_bank_registers.py $(BANK_NETLIST)

check-withdrawn: place
	python3 $(FRINGE_ROOT)/scripts/check_withdrawn.py $(FLOW_BUILD) $(FRINGE_ROOT)/flow/config.mk

flow-gate: gate check-floorplan check-withdrawn

# Clock trees of the final layout, one corner a session, on sign-off's parasitics
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
SIGNOFF_PARASITICS ?= $(FRINGE_ROOT)/build/signoff/fringe_engine/parasitics
CLOCK_REPORTS ?= $(FRINGE_ROOT)/build/clock_report
LIST_REGISTERS ?=

clock-report:
	mkdir -p $(CLOCK_REPORTS)
	cd $(FRINGE_ROOT) && LIST_REGISTERS='$(LIST_REGISTERS)' ODB=$(FINAL_ODB) CORNER=slow SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	  REPORT=$(CLOCK_REPORTS)/slow.txt openroad -no_splash -exit scripts/clock_report.tcl >$(CLOCK_REPORTS)/slow.log 2>&1; \
	  slow=$$?; cat $(CLOCK_REPORTS)/slow.txt 2>/dev/null || tail -5 $(CLOCK_REPORTS)/slow.log; \
	  LIST_REGISTERS='$(LIST_REGISTERS)' ODB=$(FINAL_ODB) CORNER=fast SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef \
	  REPORT=$(CLOCK_REPORTS)/fast.txt openroad -no_splash -exit scripts/clock_report.tcl >$(CLOCK_REPORTS)/fast.log 2>&1; \
	  fast=$$?; cat $(CLOCK_REPORTS)/fast.txt 2>/dev/null || tail -5 $(CLOCK_REPORTS)/fast.log; \
	  [ $$slow -eq 0 ] && [ $$fast -eq 0 ]

# Layout picture of a stage's database, for runs/
PICTURE_STAGE ?= 6_final
PICTURE_PNG ?= $(FRINGE_ROOT)/build/$(PICTURE_STAGE).png

picture:
	PICTURE_ODB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=$(FLOW_BUILD)/picture.def \
	  openroad -no_splash -exit $(FRINGE_ROOT)/flow/write_def.tcl
	PICTURE_DEF=$(FLOW_BUILD)/picture.def PICTURE_PNG=$(PICTURE_PNG) \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef" \
	  klayout -zz -r $(FRINGE_ROOT)/flow/picture.py

# The same layout without fill, cells coloured by unit
UNITS_PNG ?= $(FRINGE_ROOT)/build/$(PICTURE_STAGE)_units.png

picture-units:
	PICTURE_ODB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=$(FLOW_BUILD)/picture.def \
	  openroad -no_splash -exit $(FRINGE_ROOT)/flow/write_def.tcl
	PICTURE_DEF=$(FLOW_BUILD)/picture.def PICTURE_PNG=$(UNITS_PNG) \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef" \
	  klayout -zz -r $(FRINGE_ROOT)/flow/unit_picture.py

# Scan shift through the chains of the placed netlist, and its bad copies
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v

scan-shift-placed: place
	ODB=$(PLACED_ODB) NETLIST=$(PLACED_NETLIST) openroad -no_splash -exit $(FRINGE_ROOT)/flow/write_netlist.tcl
	CHAIN=core2 OTHER=core5 SCAN_SHIFT_BUILD=$(FRINGE_ROOT)/build/test_scan_shift \
	  sh $(FRINGE_ROOT)/tests/test_scan_shift.sh $(PLACED_NETLIST) $(FLOW_RESULTS)/3_scan_chains.txt

# Hand-off views
include $(FRINGE_ROOT)/flow/views.mk
