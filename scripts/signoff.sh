#!/bin/bash
# The level from a clean checkout to GDS, the sign-off command on it, and the
# project's own checks of what the command does not judge. Each step runs even
# when an earlier check fails, so the whole picture is printed.
set -u
cd "$(dirname "$0")/.."

threads=${FLOW_THREADS:-8}
results=build/flow/results/ihp-sg13g2/fringe_engine/base
failed=0
steps=0
start=$(date +%s)

run() {
    local name=$1
    shift
    echo "== $name: $*"
    steps=$((steps + 1))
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

# The bench copy that sign-off's function groups run
run bench-source make bench-source

# The sign-off command over every group, both modes and all corners. Its DRC
# takes most of two hours, so the own checks that need none of its results
# run beside it.
mkdir -p build/logs
signoff run signoff/fringe_engine.toml -j "$threads" --record --out build/signoff/fringe_engine \
    >build/logs/signoff.log 2>&1 &
command=$!

# The own checks are listed in the Makefile (own-checks-layout and
# own-checks-signoff), read when each list starts.
for check in $(make -s list-own-checks-layout); do
    run "$check" make "$check"
done

echo "== signoff: waiting for the sign-off command (log build/logs/signoff.log)"
steps=$((steps + 1))
if wait $command; then
    echo "PASS signoff"
else
    echo "FAIL signoff"
    failed=$((failed + 1))
fi
tail -3 build/logs/signoff.log

# Checks that read the command's results (extracted parasitics, supply currents)
for check in $(make -s list-own-checks-signoff); do
    run "$check" make "$check"
done

end=$(date +%s)
echo "signoff.sh: flow $(( (flow_done - start) / 60 )) min, checks $(( (end - flow_done) / 60 )) min"
echo "signoff.sh: $failed of $steps steps failed"
[ "$failed" -eq 0 ]
