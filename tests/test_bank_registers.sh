#!/bin/sh
# check_bank_registers.py must pass on separate bank registers and fail on a merged one
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/bank_registers
check="python3 $root/scripts/check_bank_registers.py --banks 2"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

# Each bank with its own registers
if ! $check "$cases/good.v" >"$scratch/good.log"; then
  cat "$scratch/good.log"
  echo "test_bank_registers: FAIL the separate banks did not pass"
  status=1
fi

# Bank 0 plane register driving bank 1
$check "$cases/shared.v" >"$scratch/shared.log"
if [ $? -eq 0 ] || ! grep -q "plane_0\$_DFF_PN0_ in bank 0 reaches bank 1 (2: " "$scratch/shared.log"; then
  cat "$scratch/shared.log"
  echo "test_bank_registers: FAIL the merged register passed"
  status=1
fi

# Inputs the check cannot read
sed 's/sg13g2_buf_1 /sg13g2_buf_99 /' "$cases/good.v" >"$scratch/unknown_cell.v"
sed 's/^endmodule/  always @(posedge clk) ;\nendmodule/' "$cases/good.v" >"$scratch/behavioural.v"
sed 's/    \.A(_02_),/    .A(_03_),/' "$cases/good.v" >"$scratch/loop.v"
for item in "unknown_cell:cell sg13g2_buf_99" "behavioural:unexpected text '@" \
  "loop:combinational loop through _11_" "missing:No such file"; do
  name=${item%%:*}
  expected=${item#*:}
  $check "$scratch/$name.v" >"$scratch/$name.log" 2>&1
  if [ $? -eq 0 ] || ! grep -q "FAIL .*$expected" "$scratch/$name.log"; then
    cat "$scratch/$name.log"
    echo "test_bank_registers: FAIL the $name netlist did not fail as expected"
    status=1
  fi
done

# Banks not found
python3 "$root/scripts/check_bank_registers.py" --banks 4 "$cases/good.v" >"$scratch/banks.log"
if [ $? -eq 0 ] || ! grep -q "FAIL expected registers in banks 0 to 3" "$scratch/banks.log"; then
  echo "test_bank_registers: FAIL two banks passed as four"
  status=1
fi

[ $status -eq 0 ] && echo "test_bank_registers: PASS"
exit $status
