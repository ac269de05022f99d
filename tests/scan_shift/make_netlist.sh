#!/bin/sh
# Synthesized and stitched test netlist of fringe_engine, with its chain file
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
output=${1:?usage: make_netlist.sh OUTPUT_FOLDER}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
mkdir -p "$output"

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
[ -f "$liberty" ] && [ -f "$macro" ] || { echo "make_netlist: no Liberty at $liberty or $macro"; exit 1; }

# Reuse the netlist while its sources are unchanged
stamp=$(cd "$root" && cat $files "$0" tests/scan_shift/stitch.py scripts/scan_shift/*.py | sha256sum | cut -d' ' -f1)
if [ -f "$output/stamp" ] && [ "$(cat "$output/stamp")" = "$stamp" ] && [ -f "$output/netlist.v" ]; then
  echo "make_netlist: sources unchanged, $output/netlist.v reused"
  exit 0
fi
rm -f "$output/stamp"

# The same mapping as the flow: Q-only dfrbpq flops
(cd "$root" && TMPDIR=/tmp yosys -q -l "$output/synth.log" -p "
  read_liberty -lib $liberty
  read_liberty -lib $macro
  read_slang $files --top fringe_engine
  synth -top fringe_engine -flatten
  dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_*
  abc -liberty $liberty -dont_use sg13g2_dfrbp_*
  opt_clean -purge
  setundef -zero
  stat -liberty $liberty
  write_verilog -noattr -noexpr $output/synth.v") || { echo "make_netlist: yosys failed, see $output/synth.log"; exit 1; }

python3 "$root/tests/scan_shift/stitch.py" --netlist "$output/synth.v" --liberty "$liberty" \
  --output "$output/netlist.v" --chains "$output/chains.txt" || exit 1
echo "$stamp" > "$output/stamp"
