#!/bin/bash
# The settings reset bench must pass on the RTL and fail with the held set cleared by the ring reset
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${SETTINGS_RESET_BUILD:-build/settings_reset}
bench=tests/bench/settings_reset_tb.sv
model=tb/rm_ihpsg13g2_2p_512x32_model.sv
bad_patch=tests/cases/reset_crossings/held_set_async_clear.patch
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
status=0

fail() {
  echo "test_settings_reset: FAIL $*"
  exit 1
}

for tool in verilator python3 patch timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -f "$cells/sg13g2_stdcell.v" ] || fail "no standard cell models in $cells"
for file in "$bench" "$model" "$bad_patch"; do
  [ -f "$file" ] || fail "missing $file"
done
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in design.json"

# Build the bench on the RTL in folder $2 with Verilator options $3 and run it
run_bench() {
  local name=$1
  local rtl=$2
  local options=$3
  local files=()
  for file in "${sources[@]}"; do
    files+=("$rtl/${file#rtl/}")
  done
  mkdir -p "$build/$name"
  if ! verilator --binary --timing $options \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module settings_reset_tb --threads 1 -j 4 \
    --Mdir "$build/$name/obj" -o settings_reset_tb \
    "$model" "${files[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$bench" \
    > "$build/$name/build.log" 2>&1; then
    grep -m 10 '%Error' "$build/$name/build.log"
    fail "$name: build failed, see $build/$name/build.log"
  fi
  timeout 300 "$build/$name/obj/settings_reset_tb" +period_ns=8.533 > "$build/$name/run.log" 2>&1
  echo $? > "$build/$name/exit_code"
}

last_line() {
  grep -v '^- ' "$1" | grep -v '^\s*$' | tail -n 1
}

# The pass on $1 (with $2) and the failure on the copy with the held set cleared by the ring reset
check_mode() {
  local mode=$1
  local options=$2
  local log

  run_bench "$mode" rtl "$options"
  log=$build/$mode/run.log
  if [ "$(cat "$build/$mode/exit_code")" -ne 0 ] || [ "$(last_line "$log")" != "BENCH PASS" ] ||
     ! grep -q '^SUMMARY PASS' "$log" || grep -q -e '^ERROR' -e '%Error' "$log"; then
    grep -m 10 -e '^ERROR' -e '%Error' "$log"
    echo "test_settings_reset: FAIL $mode: the bench does not pass on rtl/, see $log"
    status=1
  fi
  echo "$mode, rtl/: $(grep -m 1 '^SUMMARY' "$log")"

  run_bench "${mode}_async_clear" "$bad_rtl" "$options"
  log=$build/${mode}_async_clear/run.log
  if [ "$(cat "$build/${mode}_async_clear/exit_code")" -ne 0 ] || [ "$(last_line "$log")" != "BENCH FAIL" ] ||
     ! grep -q '^SUMMARY FAIL' "$log" || ! grep -q '^ERROR.*took the zero set' "$log"; then
    tail -n 20 "$log"
    echo "test_settings_reset: FAIL $mode: the bench does not catch the held set cleared by the ring reset, see $log"
    status=1
  fi
  echo "$mode, held set cleared by the ring reset: $(grep -m 1 '^SUMMARY' "$log")"
}

# RTL copy whose ring reset clears the held set asynchronously
bad_rtl=$build/async_clear/rtl
rm -rf "$build/async_clear"
mkdir -p "$build/async_clear"
cp -r rtl "$build/async_clear/"
patch -p1 --quiet --no-backup-if-mismatch -d "$build/async_clear" < "$bad_patch" ||
  fail "$bad_patch does not apply to rtl/"

# Ports alone, as sign-off runs the bench, and with the probes of u_config_sync
check_mode ports ""
check_mode probes "+define+PROBE_CONFIG_SYNC"

[ $status -eq 0 ] && echo "test_settings_reset: PASS"
exit $status
