# Fringe search engine: build, test and sign-off entry points
SIGNOFF ?= signoff
CONFIG := signoff/fringe_engine.toml
PYTHON ?= python3

.PHONY: bench-source reset-crossings scan-enable-timing-test power-estimate all test ci cases model-test bench ring6 mutants early signoff clean list-own-checks-layout list-own-checks-signoff scan-shift-final reset-xcheck chip-feeds check-em stage-hashes exceptions scan-enable-timing power-breakdown

all: test

# Reference model and its cases
cases: bench-source

model-test: bench-source
	$(PYTHON) -m pytest -q tests

# RTL testbench under sign-off
bench: bench-source
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Six engines on one ring, a broadcast restart at many phases against the strobe
ring6:
	bash tests/test_ring6.sh

mutants: bench-source
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Flow stages
-include flow/flow.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

test: model-test bench

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

# The project's own checks that scripts/signoff.sh runs: the first list beside
# the sign-off command, the second on its results.
OWN_CHECKS_LAYOUT := scan-shift-final reset-xcheck reset-crossings check-floorplan check-bank-registers
OWN_CHECKS_SIGNOFF := clock-report check-em scan-enable-timing

list-own-checks-layout:
	@echo $(OWN_CHECKS_LAYOUT)

list-own-checks-signoff:
	@echo $(OWN_CHECKS_SIGNOFF)

SCAN_SHIFT_BUILD ?= build/scan_shift

scan-shift-final:
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW_RESULTS)/6_final.v --chains $(FLOW_RESULTS)/3_scan_chains.txt \
	  --build $(SCAN_SHIFT_BUILD)

# Reset-domain crossings of the RTL: data that one reset clears while the
# other domain may sample it
RESET_CROSSINGS_BUILD ?= build/reset_crossings

reset-crossings:
	$(PYTHON) scripts/reset_crossings.py --build $(RESET_CROSSINGS_BUILD)

RESET_XCHECK_DESIGN ?= design.json
RESET_XCHECK_BUILD ?= build/reset_xcheck

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --design $(RESET_XCHECK_DESIGN) --build $(RESET_XCHECK_BUILD)

# The chip's TopMetal2 straps that feed the block, as sign-off's power sources
FEED_PITCH ?= 200
FEED_WIDTH ?= 10
FEED_FIRST_VDD ?= 50
FEED_FIRST_VSS ?= 150
FEEDS ?= signoff/chip_feeds.toml

chip-feeds: floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb FEEDS=$(FEEDS) FEED_PITCH=$(FEED_PITCH) FEED_WIDTH=$(FEED_WIDTH) \
	  FEED_FIRST_VDD=$(FEED_FIRST_VDD) FEED_FIRST_VSS=$(FEED_FIRST_VSS) \
	  openroad -no_splash -exit scripts/chip_feeds.tcl

# DC electromigration of the supply grid, on the currents of sign-off's IR check
EM_ODB ?= $(FLOW_RESULTS)/6_final.odb
EM_IR ?= build/signoff/fringe_engine/ir
EM_OUT ?= build/em/final

check-em:
	$(PYTHON) scripts/check_em.py --odb $(EM_ODB) --ir $(EM_IR) \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef --out $(EM_OUT)

# Endpoints under each timing exception, one openroad session a mode
EXCEPTIONS_ODB ?= $(FLOW_RESULTS)/6_final.odb
EXCEPTIONS_SDC ?= $(addprefix constraints/,fringe_engine_func.sdc fringe_engine_shift.sdc fringe_engine_flow.sdc)
EXCEPTIONS_REPORTS := $(FRINGE_ROOT)/build/exceptions

exceptions: memories
	mkdir -p $(EXCEPTIONS_REPORTS)
	cd $(FRINGE_ROOT) && libs="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" && \
	for sdc in $(EXCEPTIONS_SDC); do \
	  name=$$(basename $$sdc .sdc); \
	  ODB=$(EXCEPTIONS_ODB) LIBS="$$libs" SDC=$$sdc REPORT=$(EXCEPTIONS_REPORTS)/$$name.txt \
	    openroad -no_splash -threads 2 -exit scripts/count_exceptions.tcl >$(EXCEPTIONS_REPORTS)/$$name.log 2>&1 || \
	    { grep -v STA-1010 $(EXCEPTIONS_REPORTS)/$$name.log | tail -3; exit 1; }; \
	  cat $(EXCEPTIONS_REPORTS)/$$name.txt; \
	done

# Scan enable paths at the shift clock, which both sign-off modes hold constant
SCAN_ENABLE_REPORTS ?= build/scan_enable

scan-enable-timing:
	mkdir -p $(SCAN_ENABLE_REPORTS)
	ok=0; for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	  ODB=$(FLOW_RESULTS)/6_final.odb CORNER=$$corner SPEF=$(SIGNOFF_PARASITICS)/$$spef.spef \
	    REPORT=$(SCAN_ENABLE_REPORTS)/$$corner.txt openroad -no_splash -threads 2 -exit scripts/scan_enable_timing.tcl \
	    >$(SCAN_ENABLE_REPORTS)/$$corner.log 2>&1 || ok=1; \
	  cat $(SCAN_ENABLE_REPORTS)/$$corner.txt 2>/dev/null || { tail -3 $(SCAN_ENABLE_REPORTS)/$$corner.log; ok=1; }; \
	done; exit $$ok

# The same check on a constraints copy without scan_enable's ring_clk budget,
# which must fail
scan-enable-timing-test:
	sh tests/test_scan_enable_timing.sh

# Power by cell class, unit and clock gating, on sign-off's power check
POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
POWER_DIR ?= build/signoff/fringe_engine/power
POWER_REPORT ?= $(POWER_DIR)/../report.json

power-breakdown:
	mkdir -p build/power
	ODB=$(POWER_ODB) OUT=build/power/clock_sinks.tsv openroad -no_splash -exit scripts/clock_sinks.tcl
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_DIR)/instances.tsv --sinks build/power/clock_sinks.tsv \
	  $(if $(POWER_REPORT),--report $(POWER_REPORT)) > build/power/breakdown.rst
	cat build/power/breakdown.rst

# Power of a flow database before routing, with a sign-off run's workload
# activity (scripts/power_estimate.tcl): judges changes after the clock tree
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_ACTIVITY ?= build/signoff/fringe_engine/activity/activity.tcl

power-estimate:
	mkdir -p build/power
	ODB=$(FLOW_RESULTS)/$(ESTIMATE_STAGE).odb ACTIVITY=$(ESTIMATE_ACTIVITY) $(if $(ESTIMATE_SPEF),SPEF=$(ESTIMATE_SPEF)) \
	  REPORT=build/power/estimate_$(ESTIMATE_STAGE).txt openroad -no_splash -threads 1 -exit scripts/power_estimate.tcl

# Content hashes of the flow's results, to compare two builds
stage-hashes:
	$(PYTHON) scripts/stage_hashes.py $(FLOW_RESULTS) --out build/stage_hashes.txt

# The bench of the current RTL: the frozen testbench and cases copied to
# build/bench with the patches of tests/bench applied, and every case
# regenerated there by the model. The frozen cases must come out unchanged,
# apart from their drops.memh and the cases README.
BENCH_SOURCE := build/bench
BENCH_PATCHES := tests/bench/tb.patch tests/bench/cases.patch

bench-source:
	rm -rf $(BENCH_SOURCE)
	mkdir -p $(BENCH_SOURCE)/tests
	cp -r tb $(BENCH_SOURCE)/
	cp -r tests/cases $(BENCH_SOURCE)/tests/
	for patch in $(BENCH_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(BENCH_SOURCE) < $$patch || exit 1; done
	sh tests/test_drop_model.sh
	cd model && $(PYTHON) -c 'import generate_cases; print(*generate_cases.CASES)' | \
	  xargs -n 1 -P 6 $(PYTHON) generate_cases.py --output $(CURDIR)/$(BENCH_SOURCE)/tests/cases > $(CURDIR)/$(BENCH_SOURCE)/cases.log
	diff -r -x README.rst -x drops.memh -x drops -x drop_saturation -x broadcast_twice tests/cases $(BENCH_SOURCE)/tests/cases

clean:
	rm -rf build/signoff build/flow build/bench
