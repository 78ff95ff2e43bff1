#!/usr/bin/env bash
# Pad ring check on the placed design and on a copy with two pads swapped between sides
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/check_pad_ring
placed=build/shapinsay/3_place.odb
mkdir -p "$work"

if [ ! -f "$placed" ]; then
    echo "FAIL: $placed is missing; run make place first"
    exit 1
fi
cp "$placed" "$work/placed.odb"

# Swap core_clk on the south side with tx_data_0 on the north side
echo "writing $work/swapped.odb"
cat > "$work/swap.tcl" <<'TCL'
read_db $::env(WORK)/placed.odb
set block [ord::get_db_block]
set a [$block findInst u_pads.u_pad_core_clk]
set b [$block findInst u_pads.u_pad_tx_data_0]
set places {}
foreach inst [list $a $b] {
  lappend places [list [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
}
foreach inst [list $b $a] place $places {
  lassign $place orient x y
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation 0 0
  $inst setLocation [expr {$x - [[$inst getBBox] xMin]}] [expr {$y - [[$inst getBBox] yMin]}]
  $inst setPlacementStatus FIRM
}
write_db $::env(WORK)/swapped.odb
TCL
if ! WORK="$PWD/$work" make -s tcl SCRIPT="$work/swap.tcl" > "$work/swap.log" 2>&1; then
    echo "FAIL: the swapped copy was not written (see $work/swap.log)"
    exit 1
fi

# Check the placed copy, which must pass
echo "checking the placed design"
if ! CHECK_DESIGN="$PWD/$work/placed.odb" make -s tcl SCRIPT=scripts/check_pad_ring.tcl > "$work/placed.log" 2>&1; then
    cat "$work/placed.log"
    echo "FAIL: the placed design fails the pad ring check"
    exit 1
fi
tail -n 1 "$work/placed.log"

# Check the swapped copy, which must fail with exactly these findings
echo "checking the swapped pads"
if CHECK_DESIGN="$PWD/$work/swapped.odb" make -s tcl SCRIPT=scripts/check_pad_ring.tcl > "$work/swapped.log" 2>&1; then
    cat "$work/swapped.log"
    echo "FAIL: the swapped pads pass the pad ring check"
    exit 1
fi
grep '^finding:' "$work/swapped.log" | sort > "$work/swapped.found"
sort > "$work/swapped.expected" <<'TEXT'
finding: u_pads.u_pad_core_clk is on the north side, planned on the south side
finding: u_pads.u_pad_tx_data_0 is on the south side, planned on the north side
finding: the south side's pad nearest the southwest corner is u_pads.u_pad_tx_data_0, not u_pads.u_pad_core_clk
TEXT
cat "$work/swapped.found"
grep '^FAIL check_pad_ring' "$work/swapped.log"
if diff -u "$work/swapped.expected" "$work/swapped.found" && grep -q '^FAIL check_pad_ring: 3 findings$' "$work/swapped.log"; then
    echo "pass: the swapped pads fail the check with the expected findings"
else
    echo "FAIL: the swapped pads did not give the expected findings (see $work/swapped.log)"
    exit 1
fi
