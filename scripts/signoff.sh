#!/bin/bash
# The level from a clean checkout to GDS, the sign-off command on it, and the
# project's own checks of what the command does not judge. Each step runs even
# when an earlier check fails, so the whole picture is printed.
set -u
cd "$(dirname "$0")/.."

threads=${FLOW_THREADS:-8}
results=build/flow/results/ihp-sg13g2/fringe_engine/base
failed=0
start=$(date +%s)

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
flow_done=$(date +%s)

# The sign-off command over every group, both modes and all corners. Its DRC
# takes most of two hours, so the own checks that need none of its results
# run beside it.
mkdir -p build/logs
signoff run signoff/fringe_engine.toml -j "$threads" --record --out build/signoff/fringe_engine \
    >build/logs/signoff.log 2>&1 &
command=$!

run scan_shift python3 scripts/scan_shift.py --netlist "$results/6_final.v" --chains "$results/3_scan_chains.txt"
run reset_xcheck python3 scripts/reset_xcheck.py
run floorplan make check-floorplan
run bank_registers make check-bank-registers

echo "== signoff: waiting for the sign-off command (log build/logs/signoff.log)"
if wait $command; then
    echo "PASS signoff"
else
    echo "FAIL signoff"
    failed=$((failed + 1))
fi
tail -3 build/logs/signoff.log

# The clock report reads the command's extracted parasitics
run clock_trees make clock-report

end=$(date +%s)
echo "signoff.sh: flow $(( (flow_done - start) / 60 )) min, checks $(( (end - flow_done) / 60 )) min"
echo "signoff.sh: $failed of 7 steps failed"
[ "$failed" -eq 0 ]
