# Fringe search engine: build, test and sign-off entry points
SIGNOFF ?= signoff
CONFIG := signoff/fringe_engine.toml
PYTHON ?= python3

.PHONY: all test ci cases model-test bench mutants early signoff clean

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

clean:
	rm -rf build/signoff build/flow
