#!/bin/bash
# Checks that run on every landing. Each step prints PASS or FAIL and the
# last line counts them, so a step that cannot run is a failure.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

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

# Sign-off of the sources and bench; open items stand in signoff/pending
step signoff_function signoff run signoff/fringe_engine.toml --only lock,design,bench --out build/signoff/ci_function

# Project tests: model, memory list and floorplan checks
if compgen -G "tests/test_*.py" > /dev/null; then
    step pytest python3 -m pytest -q tests
fi

# Flow through placement, early sign-off and the floorplan check
if [ -f flow/flow.mk ]; then
    step flow_place make place
    step signoff_early make early
    step floorplan make check-floorplan
    step withdrawn make check-withdrawn
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
