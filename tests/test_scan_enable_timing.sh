#!/bin/sh
# scan_enable_timing.tcl must fail when scan_enable and test_mode have no input delay on ring_clk
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/results/ihp-sg13g2/fringe_engine/base/6_final.odb}
work=${SCAN_ENABLE_TEST_BUILD:-$root/build/scan_enable/test}
status=0

# Sign-off's slow parasitics, or with ESTIMATE=1 the placement estimate
if [ "${ESTIMATE:-}" = 1 ]; then
  spef=
else
  spef=${SPEF:-$root/build/signoff/fringe_engine/parasitics/slow_1p08V_125C.spef}
  if [ ! -f "$spef" ]; then
    echo "test_scan_enable_timing: FAIL no parasitics at $spef"
    exit 1
  fi
fi
if [ ! -f "$database" ]; then
  echo "test_scan_enable_timing: FAIL no database at $database"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/bad"

# Constraints without the ring_clk delays of scan_enable and test_mode
cp "$root"/constraints/*.sdc "$work/bad/"
grep -v 'ring_outside.*-add_delay \$both_domain_inputs' "$root/constraints/ports.sdc" >"$work/bad/ports.sdc"
removed=$(($(wc -l <"$root/constraints/ports.sdc") - $(wc -l <"$work/bad/ports.sdc")))
if [ "$removed" -ne 2 ]; then
  echo "test_scan_enable_timing: FAIL $removed lines left out of ports.sdc, not the 2 ring_clk delays"
  exit 1
fi

run() {
  name=$1
  shift
  env "$@" ODB="$database" CORNER=slow SPEF="$spef" REPORT="$work/$name.txt" \
    openroad -no_splash -threads 2 -exit "$root/scripts/scan_enable_timing.tcl" >"$work/$name.log" 2>&1
}

run good CONSTRAINTS_DIR="$root/constraints"
if [ ! -s "$work/good.txt" ]; then
  echo "test_scan_enable_timing: FAIL the check did not run on the project's constraints; see $work/good.log"
  status=1
elif grep -q "without a timed path" "$work/good.txt"; then
  echo "test_scan_enable_timing: FAIL pins without a path on the project's constraints"
  status=1
fi

run bad CONSTRAINTS_DIR="$work/bad"
if [ $? -eq 0 ]; then
  echo "test_scan_enable_timing: FAIL the check passed without the ring_clk delays"
  status=1
fi
for item in "scan_enable setup" "scan_enable hold" "test_mode recovery and setup" "test_mode removal and hold"; do
  port=${item%% *}
  if ! grep -A1 "^\(ESTIMATE \)\?FAIL slow $item ring_clk" "$work/bad.txt" 2>/dev/null \
      | grep -q "without a timed path from $port on ring_clk"; then
    echo "test_scan_enable_timing: FAIL no finding for $item on ring_clk without its delay"
    status=1
  fi
done
grep "ring_clk" "$work/bad.txt" 2>/dev/null | cut -c1-160

[ $status -eq 0 ] && echo "test_scan_enable_timing: PASS"
exit $status
