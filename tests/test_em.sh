#!/bin/sh
# check_em.py must pass a few rows within their limits and fail on each bad input below
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$root/build/flow/results/ihp-sg13g2/fringe_engine/base/3_place.odb}
lef=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
work=$root/build/em/test
status=0

if [ ! -f "$placed" ]; then
  echo "test_em: FAIL no placed database at $placed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/good" "$work/over" "$work/bad"

EM_ODB=$placed EM_NETS="VDD VSS" EM_OUT=$work/shapes.tsv \
  openroad -no_splash -exit "$root/scripts/em_shapes.tcl" >"$work/shapes.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$work/shapes.tsv" ]; then
  echo "test_em: FAIL the shape dump did not run; see $work/shapes.log"
  exit 1
fi

# A rail segment and the Via1 array under it at half their limits, in the IR
# check's format, and the shapes within 50 um of them
python3 - "$work/shapes.tsv" "$work" <<'EOF' || { echo "test_em: FAIL no rows could be made"; exit 1; }
import sys
table, work = sys.argv[1:]
wires, vias, masters = {}, {}, {}
for line in open(table):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "wire" and fields[2] == "Metal1" and fields[7] == "FOLLOWPIN":
        wires.setdefault(fields[1], []).append([int(value) for value in fields[3:7]])
    elif fields[0] == "viadef":
        masters[fields[1]] = fields[2:]
    elif fields[0] == "via" and masters[fields[2]][0] == "Via1":
        vias.setdefault(fields[1], []).append((fields[2], int(fields[3]), int(fields[4])))
places = []
header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
for net in ("VDD", "VSS"):
    for name, x, y in vias[net]:
        rails = [rail for rail in wires[net] if rail[0] <= x and x + 5000 <= rail[2] and rail[1] <= y <= rail[3]]
        if rails:
            break
    rail = rails[0]
    middle = (rail[1] + rail[3]) // 2
    width = (rail[3] - rail[1]) / 1000
    cuts = int(masters[name][3])
    with open(f"{work}/good/{net}.current.csv", "w") as stream:
        stream.write(header)
        stream.write(f"Metal1,{x / 1000:.4f},{middle / 1000:.4f},Metal1,{(x + 5000) / 1000:.4f},{middle / 1000:.4f},{0.5e-3 * width:.3e}\n")
        stream.write(f"Metal1,{x / 1000:.4f},{y / 1000:.4f},Metal2,{x / 1000:.4f},{y / 1000:.4f},{0.5e-3 * 0.4 * cuts:.3e}\n")
    places.append((x, y))

def near(x0, y0, x1, y1):
    return any(x0 <= x + 50000 and x1 >= x - 50000 and y0 <= y + 50000 and y1 >= y - 50000 for x, y in places)

with open(table) as stream, open(f"{work}/small.tsv", "w") as small:
    for line in stream:
        fields = line.split("\t")
        if fields[0] == "wire" and not near(*map(int, fields[3:7])):
            continue
        if fields[0] == "via" and not near(*map(int, fields[3:5] * 2)):
            continue
        if fields[0] == "inst" and not near(*map(int, fields[7:11])):
            continue
        small.write(line)
EOF

check() {
  python3 "$root/scripts/check_em.py" --shapes "$work/small.tsv" --out "$work/run" "$@"
}

if ! check --ir "$work/good" --lef "$lef" >"$work/good.log"; then
  echo "test_em: FAIL the good rows did not pass"
  cat "$work/good.log"
  status=1
fi

# Metal1's limit divided by 1000
awk '/^LAYER Metal1/ { inside = 1 } inside && /DCCURRENTDENSITY AVERAGE/ { $3 = $3 / 1000 } /^END Metal1/ { inside = 0 } { print }' \
  "$lef" >"$work/scaled.lef"
check --ir "$work/good" --lef "$work/scaled.lef" >"$work/scaled.log"
if [ $? -eq 0 ] || ! grep -q "check_em: over .* Metal1 wire" "$work/scaled.log"; then
  echo "test_em: FAIL a limit scaled down passed"
  status=1
fi

# The rail segment at twice its limit
for net in VDD VSS; do
  awk -F, -v OFS=, 'NR == 2 { $7 = sprintf("%.3e", $7 * 4) } { print }' "$work/good/$net.current.csv" >"$work/over/$net.current.csv"
done
check --ir "$work/over" --lef "$lef" >"$work/over.log"
if [ $? -eq 0 ] || ! grep -q "check_em: FAIL 2 segments or vias over" "$work/over.log"; then
  echo "test_em: FAIL a segment over its limit passed"
  status=1
fi

# A line that does not parse
cp "$work/good/VSS.current.csv" "$work/bad/VSS.current.csv"
sed 's/^Metal1,\([0-9.]*\),/Metal1,\1x,/' "$work/good/VDD.current.csv" >"$work/bad/VDD.current.csv"
check --ir "$work/bad" --lef "$lef" >"$work/bad.log"
if [ $? -eq 0 ] || ! grep -q "check_em: FAIL .*VDD.current.csv:2: unparsed line" "$work/bad.log"; then
  echo "test_em: FAIL an unparsed line passed"
  status=1
fi

# A missing file, and a layer with no limit
check --ir "$work/none" --lef "$lef" >"$work/missing.log"
if [ $? -eq 0 ] || ! grep -q "check_em: FAIL no current file" "$work/missing.log"; then
  echo "test_em: FAIL a missing current file passed"
  status=1
fi
awk '/^LAYER Via1/ { inside = 1 } inside && /DCCURRENTDENSITY/ { next } /^END Via1/ { inside = 0 } { print }' \
  "$lef" >"$work/unlimited.lef"
check --ir "$work/good" --lef "$work/unlimited.lef" >"$work/unlimited.log"
if [ $? -eq 0 ] || ! grep -q "check_em: FAIL .*Via1 has no DCCURRENTDENSITY" "$work/unlimited.log"; then
  echo "test_em: FAIL a layer without a limit passed"
  status=1
fi

# A segment off every shape
for net in VDD VSS; do
  awk -F, -v OFS=, 'NR == 2 { $3 = sprintf("%.4f", $3 + 1.0); $6 = $3 } { print }' "$work/good/$net.current.csv" >"$work/bad/$net.current.csv"
done
check --ir "$work/bad" --lef "$lef" >"$work/off.log"
if [ $? -eq 0 ] || ! grep -q "check_em: FAIL .* holds the segment" "$work/off.log"; then
  echo "test_em: FAIL a segment off the grid passed"
  status=1
fi

[ $status -eq 0 ] && echo "test_em: PASS"
exit $status
