#!/bin/sh
# reset_crossings.py must pass on the RTL and fail on a held set cleared by the ring reset
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RESET_CROSSINGS_BUILD:-$root/build/reset_crossings}
cases=$root/tests/cases/reset_crossings
check="python3 $root/scripts/reset_crossings.py"
status=0
mkdir -p "$build"

# RTL as it is
if ! $check --build "$build/after" --listing "$build/after.txt" >"$build/after.log" 2>&1; then
  cat "$build/after.log"
  echo "test_reset_crossings: FAIL the RTL does not pass"
  status=1
fi

# Held set and count cleared by the asynchronous ring reset
rm -rf "$build/before"
mkdir -p "$build/before"
cp -R "$root/rtl" "$build/before/rtl"
if ! patch -s -p1 -d "$build/before" <"$cases/held_set_async_clear.patch"; then
  echo "test_reset_crossings: FAIL $cases/held_set_async_clear.patch does not apply to rtl/config_sync.sv"
  status=1
fi
sed "s|^rtl/|$build/before/rtl/|" "$root/rtl/files.f" >"$build/before/files.f"
$check --files "$build/before/files.f" --build "$build/before" --listing "$build/before.txt" >"$build/before.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^data  *u_config_sync.pending_set  *104 .*u_config_sync.held_count (8), u_config_sync.held_set (96)  *NO" "$build/before.txt"; then
  cat "$build/before.log"
  echo "test_reset_crossings: FAIL the held set cleared by the ring reset passed"
  status=1
fi

# Allow entry for a crossing that the RTL no longer has
cp "$root/scripts/reset_crossings_allowed.toml" "$build/stale.toml"
cat >>"$build/stale.toml" <<EOF

[[crossing]]
destination = "u_config_sync.pending_set"
source = "u_config_sync.held_set"
reason = "Left over"
EOF
$check --allowed "$build/stale.toml" --build "$build/stale" >"$build/stale.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^Allow entry matches no data crossing: u_config_sync.pending_set from u_config_sync.held_set" "$build/stale.log"; then
  cat "$build/stale.log"
  echo "test_reset_crossings: FAIL a stale allow entry passed"
  status=1
fi

# Yosys not on PATH
python=$(python3 -c 'import sys; print(sys.executable)')
mkdir -p "$build/no_tools"
PATH=$build/no_tools "$python" "$root/scripts/reset_crossings.py" --build "$build/no_tools_run" >"$build/no_tools.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "yosys is not on PATH" "$build/no_tools.log"; then
  cat "$build/no_tools.log"
  echo "test_reset_crossings: FAIL a run without yosys passed"
  status=1
fi

[ $status -eq 0 ] && echo "test_reset_crossings: PASS"
exit $status
