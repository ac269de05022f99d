#!/bin/bash
# Six engines on one ring: a broadcast restart must restart all of them at the
# strobe that the interface gives, whatever its phase against the strobe.
# Arguments name phases of tests/ring6/phases.txt, by default all. DEFINES
# adds Verilator options to the build (for example +define+LATE_ENGINE=3).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${RING6_BUILD:-build/ring6}
phases=${RING6_PHASES:-tests/ring6}
jobs=${RING6_JOBS:-2}
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "test_ring6: FAIL $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -f "$cells/sg13g2_stdcell.v" ] || fail "no standard cell models in $cells"
[ -f "$phases/phases.txt" ] && [ -f "$phases/stim.memh" ] || fail "no phase list or stimulus in $phases"

mapfile -t sources < <(sed -e 's/#.*//' -e 's|//.*||' -e '/^\s*$/d' rtl/files.f)
[ ${#sources[@]} -gt 0 ] || fail "rtl/files.f lists no sources"

# Build
mkdir -p "$build/logs"
start=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module ring6_tb --threads 1 -j 2 \
  ${DEFINES:-} \
  --Mdir "$build/obj" -o ring6_tb \
  tb/rm_ihpsg13g2_2p_512x32_model.sv "${sources[@]}" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  tests/ring6/ring6_tb.sv >"$build/logs/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/logs/build.log"
  fail "build, see $build/logs/build.log"
}
echo "test_ring6: built in $(($(date +%s) - start)) s"

# The macro models count their instances against a limit meant for one
# engine, so exactly 32 of their $error lines (48 macros less 16) are allowed.
run_phase() {
  timeout 600 "$build/obj/ring6_tb" "+phase=$1" "+stim=$phases/stim.memh" \
    +verilator+error+limit+1000 >"$2" 2>&1
}

passed() {
  local other macros last
  other=$(grep '%Error' "$1" | grep -cv 'more than 16 macro instances')
  macros=$(grep -c 'more than 16 macro instances' "$1")
  last=$(grep -v -e '^- ' -e '^\s*$' "$1" | tail -n 1)
  [ "$last" = "BENCH PASS" ] && [ "$other" -eq 0 ] && [ "$macros" -eq 32 ] && grep -q '^RESTART ' "$1"
}

first_error() {
  { grep '^ERROR.*restarted' "$1"; grep -e '^ERROR' -e '%Error' "$1" | grep -v 'macro instances'; } | head -n 1
}

# Phases, a few at a time
if [ $# -gt 0 ]; then
  selected=("$@")
else
  mapfile -t selected < <(cut -d' ' -f1 "$phases/phases.txt")
fi
start=$(date +%s)
running=0
for name in "${selected[@]}"; do
  grep -q "^$name " "$phases/phases.txt" || fail "phase $name is not in $phases/phases.txt"
  run_phase "$phases/$name" "$build/logs/$name.log" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# One line per phase
failed=0
good=""
printf '%-18s %-7s %9s  %-8s  %-12s %s\n' phase aligned "check ns" expected "engines 0-5" verdict
for name in "${selected[@]}"; do
  log=$build/logs/$name.log
  read -r _ aligned offset strobe < <(grep "^$name " "$phases/phases.txt")
  engines=$(sed -n 's/^RESTART expected [0-9]* engines //p' "$log")
  if passed "$log"; then
    verdict=pass
    good=${good:-$name}
  else
    verdict="FAIL $(first_error "$log")"
    failed=$((failed + 1))
  fi
  printf '%-18s %-7s %9s  %-8s  %-12s %s\n' "$name" "$aligned" "$offset" "$strobe" "${engines:-none}" "$verdict"
done

# The bench itself must fail on a report that differs in one field
bad=$build/bad_beat
if [ -z "$good" ]; then
  echo "test_ring6: no phase passed, so the bad beat was not tried"
  failed=$((failed + 1))
else
  rm -rf "$bad" && cp -r "$phases/$good" "$bad"
  # Peak magnitude of the first report one higher, in beat 1 bits [49:34]
  python3 - "$bad/beats.memh" <<'EOF_PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
word = int(lines[2], 16) + (1 << 34)
lines[2] = f"{word:024x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF_PY
  run_phase "$bad" "$build/logs/bad_beat.log"
  if cmp -s "$bad/beats.memh" "$phases/$good/beats.memh" || passed "$build/logs/bad_beat.log" ||
    ! grep -q '^ERROR.*beat 1 expected' "$build/logs/bad_beat.log"; then
    echo "test_ring6: FAIL a report of $good with one changed field was not found"
    failed=$((failed + 1))
  else
    echo "test_ring6: a report of $good with one changed field fails, as it must"
  fi
fi

echo "test_ring6: ${#selected[@]} phases in $(($(date +%s) - start)) s, $failed failed"
[ $failed -eq 0 ] && echo "test_ring6: PASS"
[ $failed -eq 0 ]
