#!/bin/sh
# flow/gate.py must fail on a constraint that matches nothing
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$root/build/flow/results/ihp-sg13g2/fringe_engine/base/3_place.odb}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
export FRINGE_ROOT=$root

orfs="make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$root/build/flow FRINGE_ROOT=$root"
slow=$($orfs print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
fast=$($orfs print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

python3 "$root/flow/gate.py" --odb "$placed" --sdc "$root/tests/cases/gate/unmatched_port.sdc" \
  --slow-libs "$slow" --fast-libs "$fast" --logs "$scratch" --threads 4 >"$scratch/gate.out"
if [ $? -eq 0 ] || ! grep -q "sdc: .*station_parity" "$scratch/gate.out"; then
  cat "$scratch/gate.out"
  echo "test_gate: FAIL the unmatched port passed"
  exit 1
fi
echo "test_gate: PASS"
