#!/bin/bash
# Checks that run on every landing. A step that cannot run fails. A check
# that is known to fail is run as a listed miss: its failure is printed and
# counted apart, and if it ever passes the listing must be removed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
misses=0

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

miss() {
    local name=$1
    shift
    if ! grep -q "^$name " tests/misses; then
        echo "FAIL $name is run as a miss but not listed in tests/misses"
        failed=$((failed + 1))
        return
    fi
    echo "== $name (listed miss): $*"
    if "$@"; then
        echo "FAIL $name passes now: remove it from tests/misses"
        failed=$((failed + 1))
    else
        echo "MISS $name: $(grep "^$name " tests/misses | cut -d' ' -f2-)"
        misses=$((misses + 1))
    fi
}

# The bench copy with its patches and regenerated cases, then sign-off of the
# sources and bench; open items stand in signoff/pending
step bench_source make bench-source
step signoff_function signoff run signoff/fringe_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

# Model and memory list
step pytest python3 -m pytest -q tests
step test_withdrawn sh tests/test_withdrawn.sh
step test_bank_registers sh tests/test_bank_registers.sh
step reset_xcheck sh tests/test_reset_xcheck.sh
step reset_crossings sh tests/test_reset_crossings.sh
step settings_reset bash tests/test_settings_reset.sh

# Six engines on one ring
step ring6 bash tests/test_ring6.sh

# Flow through placement, then what holds the placed design
step flow_place make place
step test_renumber sh tests/test_renumber.sh
step test_flow_constraints sh tests/test_flow_constraints.sh
step test_scan_enable_timing env ESTIMATE=1 sh tests/test_scan_enable_timing.sh build/flow/results/ihp-sg13g2/fringe_engine/base/3_place.odb
step signoff_early make early
step test_floorplan sh tests/test_floorplan.sh
step test_em sh tests/test_em.sh
step test_gate sh tests/test_gate.sh
step withdrawn_in_build make check-withdrawn
step bank_registers make check-bank-registers
step scan_shift make scan-shift-placed
step floorplan make check-floorplan
step flow_gate make gate

echo "ci: $misses listed misses"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
