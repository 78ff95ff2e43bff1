#!/usr/bin/env bash
# Floorplan check on the placed design and on a copy with one macro turned
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/check_floorplan
work=build/tests/check_floorplan
placed=build/shapinsay/3_place.def
mkdir -p "$work"

if [ ! -f "$placed" ]; then
    echo "FAIL: $placed is missing; run make place first"
    exit 1
fi

# Turn u_abuf0 half a turn, so its pins face the north edge
echo "writing $work/rotated_macro.def"
sed -E 's/^( *- u_core\.u_abuf0\.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist .*\) )N ;/\1S ;/' "$placed" > "$work/rotated_macro.def"
if cmp -s "$placed" "$work/rotated_macro.def"; then
    echo "FAIL: u_abuf0 was not found in $placed"
    exit 1
fi

# The rotated copy must fail exactly where the placed design does, plus the findings in
# rotated_macro.expected
echo "checking the placed design"
CHECK_DESIGN="$PWD/$placed" make -s tcl SCRIPT=scripts/check_floorplan.tcl > "$work/placed.log" 2>&1
grep '^FAIL' "$work/placed.log" | sort > "$work/placed.found"
echo "the placed design has $(wc -l < "$work/placed.found") findings"
cat "$work/placed.found"

echo "checking the rotated macro"
if CHECK_DESIGN="$PWD/$work/rotated_macro.def" make -s tcl SCRIPT=scripts/check_floorplan.tcl > "$work/rotated_macro.log" 2>&1; then
    echo "FAIL: the rotated macro passes the check"
    exit 1
fi
if ! grep -q 'checks failed on' "$work/rotated_macro.log"; then
    echo "FAIL: the check did not run to its end on the rotated macro (see $work/rotated_macro.log)"
    exit 1
fi
grep '^FAIL' "$work/rotated_macro.log" | sort > "$work/rotated_macro.found"
comm -13 "$work/placed.found" "$work/rotated_macro.found" > "$work/rotated_macro.new"
if diff -u "$case_dir/rotated_macro.expected" "$work/rotated_macro.new"; then
    echo "pass: the rotated macro fails with the expected findings"
else
    echo "FAIL: the rotated macro's new findings differ from $case_dir/rotated_macro.expected"
    exit 1
fi

# Cut one flop out of its chain, by dropping its scan input from the net that feeds it
echo "writing $work/broken_chain.def"
sed -E '0,/\( u_core\.u_mapper\.restart_slot\\\[0\\\]\$_DFFE_PN0P_ SCD \) /s///' "$placed" > "$work/broken_chain.def"
if cmp -s "$placed" "$work/broken_chain.def"; then
    echo "FAIL: the scan input of u_core.u_mapper.restart_slot[0] was not found in $placed"
    exit 1
fi

echo "checking the broken chain"
if CHECK_DESIGN="$PWD/$work/broken_chain.def" make -s tcl SCRIPT=scripts/check_floorplan.tcl > "$work/broken_chain.log" 2>&1; then
    echo "FAIL: the broken chain passes the check"
    exit 1
fi
grep '^FAIL' "$work/broken_chain.log" | sort > "$work/broken_chain.found"
comm -13 "$work/placed.found" "$work/broken_chain.found" > "$work/broken_chain.new"
cat "$work/broken_chain.new"
if grep -q '^FAIL: scan chains run from rx_data' "$work/broken_chain.new" && grep -q '^FAIL: every scan flop is in exactly one chain' "$work/broken_chain.new"; then
    echo "pass: the broken chain fails the chain checks"
else
    echo "FAIL: the broken chain did not fail the chain checks"
    exit 1
fi
