# Fringe search engine: build, test and sign-off entry points
SIGNOFF ?= signoff
CONFIG := signoff/fringe_engine.toml
PYTHON ?= python3

.PHONY: all test ci cases model-test bench mutants early signoff clean list-own-checks-layout list-own-checks-signoff scan-shift-final reset-xcheck

all: test

# Reference model and its cases
cases:
	$(PYTHON) model/generate_cases.py

model-test:
	$(PYTHON) -m pytest -q tests

# RTL testbench under sign-off
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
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
OWN_CHECKS_LAYOUT := scan-shift-final reset-xcheck check-floorplan check-bank-registers
OWN_CHECKS_SIGNOFF := clock-report

list-own-checks-layout:
	@echo $(OWN_CHECKS_LAYOUT)

list-own-checks-signoff:
	@echo $(OWN_CHECKS_SIGNOFF)

scan-shift-final:
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW_RESULTS)/6_final.v --chains $(FLOW_RESULTS)/3_scan_chains.txt

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py

clean:
	rm -rf build/signoff build/flow
