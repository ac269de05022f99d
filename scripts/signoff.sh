#!/bin/bash
# The level from a clean checkout to GDS, the sign-off command on it, and the
# project's own checks of what the command does not judge. Each step runs even
# when an earlier check fails, so the whole picture is printed.
set -u
cd "$(dirname "$0")/.."

threads=${FLOW_THREADS:-8}
results=build/flow/results/ihp-sg13g2/fringe_engine/base
failed=0

run() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

# Layout to GDS; nothing else can run without it
if ! make finish; then
    echo "signoff: the flow did not reach GDS"
    exit 1
fi

# The sign-off command over every group, both modes and all corners
run signoff signoff run signoff/fringe_engine.toml -j "$threads" --record --out build/signoff/fringe_engine

# Own checks: scan shift, four-state reset, clock trees, floorplan and scan
# targets, bank registers
run scan_shift python3 scripts/scan_shift.py --netlist build/signoff/fringe_engine/layout/final.v \
    --chains "$results/3_scan_chains.txt"
run reset_xcheck python3 scripts/reset_xcheck.py
run clock_trees make clock-report
run floorplan make check-floorplan
run bank_registers make check-bank-registers

echo "signoff.sh: $failed of 6 steps failed"
[ "$failed" -eq 0 ]
