#!/usr/bin/env bash
# IR map on the placed design and on a copy fed at one pad pair
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/ir_map
work=build/tests/ir_map
placed=${IR_MAP_PLACED:-build/shapinsay/3_place.odb}
mkdir -p "$work"

if [ ! -f "$placed" ]; then
    echo "FAIL: $placed is missing; run make place first"
    exit 1
fi

# Hold both maps to the release goals of make signoff
# With the grid's second straps, a copy fed at one pad pair stays under the 2% limit, so the limit
# alone no longer trips on it.
export IR_MAP_GOALS="VDD=4.28 VSS=5.83"

# Map the placed design, which must pass and gives the activity for the copy
echo "mapping the placed design (about five minutes)"
if ! IR_MAP_OUT=$work/placed scripts/ir_map.sh "$placed" > "$work/placed.log" 2>&1; then
    echo "FAIL: the placed design does not pass (see $work/placed.log)"
    tail -5 "$work/placed.log"
    exit 1
fi
grep -E '^(pass|FAIL): ' "$work/placed.log"

# Cut the straps from the core ring to the pads, except beside the west supply pads
echo "writing $work/one_pad_pair.odb"
if ! IR_MAP_GOOD=$PWD/$work/placed/design.odb IR_MAP_BAD=$PWD/$work/one_pad_pair.odb \
    make -s tcl SCRIPT=$case_dir/cut_pad_straps.tcl > "$work/cut.log" 2>&1; then
    echo "FAIL: the copy could not be written (see $work/cut.log)"
    exit 1
fi
grep -E '^(keeping|cut) ' "$work/cut.log"

# Map the copy with the same activity, which must fail on a rail over the limit
echo "mapping the copy fed at one pad pair"
if IR_MAP_OUT=$work/one_pad_pair scripts/ir_map.sh --saif "$work/placed/workload.saif" \
    "$work/one_pad_pair.odb" > "$work/one_pad_pair.log" 2>&1; then
    echo "FAIL: the copy fed at one pad pair passes the check"
    exit 1
fi
grep -E '^(pass|FAIL): ' "$work/one_pad_pair.log"
grep -E 'worst drop' "$work/one_pad_pair/ir_map.log" || true
if ! grep -q '^FAIL: a rail is over the limit' "$work/one_pad_pair.log"; then
    echo "FAIL: the check stopped for another reason (see $work/one_pad_pair.log)"
    exit 1
fi
echo "pass: the copy fed at one pad pair fails with a rail over its goal"
