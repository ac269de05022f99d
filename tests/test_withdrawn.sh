#!/bin/sh
# check_withdrawn.py must pass on a clean memory list and fail on the old bank
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

python3 "$root/flow/memory_list.py" --output "$scratch/memories.mk" >/dev/null || status=1
if ! python3 "$root/scripts/check_withdrawn.py" "$scratch/memories.mk"; then
  echo "test_withdrawn: FAIL the memory list names the withdrawn macro"
  status=1
fi

cases=$(ls "$root"/tests/cases/withdrawn/* 2>/dev/null | wc -l)
if [ "$cases" -lt 2 ]; then
  echo "test_withdrawn: FAIL the bad inputs in tests/cases/withdrawn are missing"
  status=1
fi

for case in "$root"/tests/cases/withdrawn/*; do
  if python3 "$root/scripts/check_withdrawn.py" "$case"; then
    echo "test_withdrawn: FAIL $case passed"
    status=1
  fi
done

if python3 "$root/scripts/check_withdrawn.py" "$scratch/missing" 2>/dev/null; then
  echo "test_withdrawn: FAIL a missing path passed"
  status=1
fi

[ $status -eq 0 ] && echo "test_withdrawn: PASS"
exit $status
