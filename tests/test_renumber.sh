#!/bin/sh
# The renumber stage (flow/renumber.tcl) on two copies of the floorplan's
# database that differ only in the order of their free slots: the copies'
# files differ, the renumbered databases must be equal byte for byte, and a
# new database read without the carried supply rules, layer range and
# properties must fail the stage's comparison.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
source_odb=${1:-$root/build/flow/results/ihp-sg13g2/fringe_engine/base/2_floorplan.odb}
work=$root/build/test_renumber
[ -f "$source_odb" ] || { echo "FAIL renumber: no database $source_odb (make floorplan)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
make -s -C "$root" memories FLOW_BUILD="$work/flow" >/dev/null

for order in forward reverse; do
    results=$work/flow/results/ihp-sg13g2/fringe_engine/base
    rm -rf "$work/flow/results" "$work/flow/logs"
    mkdir -p "$results"
    RENUMBER_SOURCE=$source_odb RENUMBER_ORDER=$order RENUMBER_COPY=$results/3_5_place_dp.odb \
        openroad -no_init -no_splash -exit "$root/tests/renumber/free_slots.tcl" >"$work/$order.copy.log" 2>&1 ||
        { tail -3 "$work/$order.copy.log"; echo "FAIL renumber: copy $order"; exit 1; }
    make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/flow" \
        FRINGE_ROOT="$root" run RUN_SCRIPT="$root/flow/renumber.tcl" RUN_LOG_NAME_STEM=3_6_renumber \
        >"$work/$order.log" 2>&1 || { tail -3 "$work/$order.log"; echo "FAIL renumber: stage on the $order copy"; exit 1; }
    cp "$results/3_5_place_dp.odb" "$work/$order.copy.odb"
    cp "$results/3_place.odb" "$work/$order.odb"
    cp "$results/3_6_renumber.def" "$results/3_6_renumber_connect.tcl" "$work/"
done

if cmp -s "$work/forward.copy.odb" "$work/reverse.copy.odb"; then
    echo "FAIL renumber: the two copies are equal, so the test shows nothing"
    exit 1
fi
if ! cmp -s "$work/forward.odb" "$work/reverse.odb"; then
    echo "FAIL renumber: the renumbered databases differ"
    exit 1
fi
echo "renumber: copies differ, renumbered databases equal ($(sha256sum <"$work/forward.odb" | cut -c1-12))"

# The bad input: the DEF read again without the carried commands
: >"$work/empty_connect.tcl"
results=$work/flow/results/ihp-sg13g2/fringe_engine/base
RENUMBER_DEF="$results/3_6_renumber_in.def" RENUMBER_CONNECT="$work/empty_connect.tcl" RENUMBER_OUT="$work/bare" \
    make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/flow" \
    FRINGE_ROOT="$root" run RUN_SCRIPT="$root/flow/renumber_read.tcl" RUN_LOG_NAME_STEM=bare >"$work/bare.log" 2>&1 ||
    { tail -3 "$work/bare.log"; echo "FAIL renumber: the bare read stopped"; exit 1; }
if cmp -s "$results/3_6_renumber_in.summary" "$work/bare.summary"; then
    echo "FAIL renumber: a database without the carried commands passed the comparison"
    exit 1
fi
echo "renumber: a database without the carried commands fails the comparison:"
diff "$results/3_6_renumber_in.summary" "$work/bare.summary" | grep '^[<>]' | head -3
echo "PASS renumber"
