#!/bin/sh
# How the sessions after the clock tree apply the flow's constraints
# (flow/flow_constraints.tcl), on the placed database with its clocks
# propagated, so that its port budgets have reference pins as after the tree:
#   1. the clock tree stage's way writes stage.sdc, an SDC with reference pins;
#   2. ::apply_flow_constraints refuses stage.sdc as the loaded SDC;
#   3. under valgrind, the earlier sessions' way (stage.sdc loaded, the flow's
#      constraints sourced over it) must show OpenSTA reading a freed input
#      delay in enqueueRefPinInputDelays, the bad input that shows the check
#      sees the fault;
#   4. under valgrind, ::load_constrained, the routed sessions' way, must run
#      to its slack report with no memory error.
# Each valgrind session takes about 15 minutes on one thread; they run side
# by side.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$root/build/flow/results/ihp-sg13g2/fringe_engine/base/3_place.odb}
work=$root/build/test_flow_constraints
here=$root/tests/flow_constraints
for file in "$placed" "${placed%.odb}.sdc"; do
    [ -f "$file" ] || { echo "FAIL flow_constraints: no $file (make place)"; exit 1; }
done
command -v valgrind >/dev/null || { echo "FAIL flow_constraints: valgrind is not installed"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
make -s -C "$root" memories FLOW_BUILD="$work/flow" >/dev/null
results=$work/flow/results/ihp-sg13g2/fringe_engine/base
logs=$work/flow/logs/ihp-sg13g2/fringe_engine/base
mkdir -p "$results"
ln -s "$placed" "$results/3_place.odb"
cp "${placed%.odb}.sdc" "$results/3_place.sdc"

# One session through ORFS's run target; its log is $logs/NAME.log
session() {
    name=$1
    script=$2
    shift 2
    env "$@" make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/flow" \
        FRINGE_ROOT="$root" NUM_CORES=1 run RUN_SCRIPT="$here/$script" RUN_LOG_NAME_STEM="$name" \
        >"$work/$name.make.log" 2>&1 || true
}

session stage stage_sdc.tcl
grep -q '^flow_constraints: stage.sdc written' "$logs/stage.log" ||
    { tail -3 "$logs/stage.log"; echo "FAIL flow_constraints: stage.sdc was not written"; exit 1; }
referenced=$(grep -c '^set_input_delay .*-clock \[get_clocks {ring_clk}\].*-reference_pin.*{scan_enable}' "$results/stage.sdc" || true)
if [ "$referenced" -ne 2 ]; then
    echo "FAIL flow_constraints: stage.sdc has $referenced ring_clk budgets of scan_enable with a reference pin, not 2"
    exit 1
fi

session guard session.tcl FLOW_CONSTRAINTS_WAY=guard
if grep -q '^flow_constraints: guard setup' "$logs/guard.log" ||
    ! grep -q 'holds an input delay with a reference pin' "$logs/guard.log"; then
    tail -3 "$logs/guard.log"
    echo "FAIL flow_constraints: ::apply_flow_constraints did not refuse stage.sdc"
    exit 1
fi
echo "flow_constraints: ::apply_flow_constraints refuses an SDC with reference pins"

for way in reread flow; do
    session "$way" session.tcl FLOW_CONSTRAINTS_WAY=$way VALGRIND_LOG="$work/$way.valgrind" \
        OPENROAD_EXE="$here/valgrind_openroad.sh" &
done
wait

summary() {
    grep -h 'ERROR SUMMARY' "$work/$1.valgrind" | tail -1
}
[ -n "$(summary reread)" ] && [ -n "$(summary flow)" ] ||
    { echo "FAIL flow_constraints: a valgrind session left no error summary"; exit 1; }
if ! grep -A2 'Invalid read' "$work/reread.valgrind" | grep -q 'enqueueRefPinInputDelays'; then
    summary reread
    echo "FAIL flow_constraints: the earlier sessions' way read no freed delay, so this test shows nothing"
    exit 1
fi
echo "flow_constraints: the earlier sessions' way reads a freed delay: $(grep -m1 -A1 'Invalid read' "$work/reread.valgrind" | tail -1 | sed 's/^==[0-9]*== *//')"
if ! grep -q '^flow_constraints: flow setup' "$logs/flow.log"; then
    tail -3 "$logs/flow.log"
    echo "FAIL flow_constraints: ::load_constrained did not reach its slack report"
    exit 1
fi
if ! summary flow | grep -q 'ERROR SUMMARY: 0 errors'; then
    grep -m1 -A3 'Invalid' "$work/flow.valgrind" || true
    echo "FAIL flow_constraints: ::load_constrained $(summary flow | sed 's/^==[0-9]*== *//')"
    exit 1
fi
echo "flow_constraints: ::load_constrained: $(summary flow | sed 's/^==[0-9]*== *//'); $(grep '^flow_constraints: flow setup' "$logs/flow.log")"
echo "PASS flow_constraints"
