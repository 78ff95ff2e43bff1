#!/usr/bin/env bash
# Rail end taps of the power grid, on a fresh grid and on a copy with one tap strap cut
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/rail_taps
scan=build/shapinsay/2_scan.odb
mkdir -p "$work"

if [ ! -f "$scan" ]; then
    echo "FAIL: $scan is missing; run make scan first"
    exit 1
fi
cp "$scan" "$work/2_scan.odb"

# Build the grid with the flow's own script
echo "building the grid in $work"
if ! make -s tcl SCRIPT=flow/pdn.tcl BUILD="$work" > "$work/pdn.log" 2>&1; then
    tail -n 20 "$work/pdn.log"
    echo "FAIL: the grid was not built (see $work/pdn.log)"
    exit 1
fi
grep '^rail taps: [0-9]' "$work/pdn.log"
if ! grep -q '^rail taps: [1-9][0-9]* straps added with [0-9]* TopMetal2 joins, 0 runs skipped$' "$work/pdn.log"; then
    echo "FAIL: the grid has no rail tap straps or skipped a run (see $work/pdn.log)"
    exit 1
fi

# Run the taps again on a copy, which must add no strap when every rail end is tapped
retap() {
    local name=$1
    cat > "$work/retap_$name.tcl" <<'TCL'
set pdn_procs_only 1
source $::env(PROJECT_ROOT)/flow/pdn.tcl
read_db $::env(RETAP_IN)
tap_rail_ends 4.0
TCL
    RETAP_IN="$PWD/$2" make -s tcl SCRIPT="$work/retap_$name.tcl" > "$work/retap_$name.log" 2>&1
}

echo "tapping the built grid again"
if ! retap built "$work/2_pdn.odb"; then
    tail -n 20 "$work/retap_built.log"
    echo "FAIL: the second pass stopped (see $work/retap_built.log)"
    exit 1
fi
grep '^rail taps: [0-9]' "$work/retap_built.log"
if ! grep -q '^rail taps: 0 straps added' "$work/retap_built.log"; then
    echo "FAIL: the built grid leaves rail ends untapped (see $work/retap_built.log)"
    exit 1
fi

# Cut the first tap strap with its via stacks and TopVia2s
line=$(grep -m 1 '^rail tap: ' "$work/pdn.log")
read -r net x y_low y_high <<< "$(sed -n 's/^rail tap: \([A-Z]*\) .* y \([0-9.]*\)-\([0-9.]*\), strap at x \([0-9.]*\),.*/\1 \4 \2 \3/p' <<< "$line")"
echo "cutting the $net strap at x $x, y $y_low-$y_high"
cat > "$work/cut.tcl" <<'TCL'
read_db $::env(WORK)/2_pdn.odb
set block [ord::get_db_block]
set x0 [expr {round($::env(CUT_X) * 1000)}]
set x1 [expr {$x0 + 4000}]
set y0 [expr {round($::env(CUT_Y_LOW) * 1000)}]
set y1 [expr {round($::env(CUT_Y_HIGH) * 1000)}]
set cut 0
foreach swire [[$block findNet $::env(CUT_NET)] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
      odb::dbSBox_destroy $sbox
      incr cut
    }
  }
}
puts "cut $cut shapes"
if {!$cut} { exit 1 }
write_db $::env(WORK)/cut.odb
TCL
if ! WORK="$PWD/$work" CUT_NET=$net CUT_X=$x CUT_Y_LOW=$y_low CUT_Y_HIGH=$y_high \
        make -s tcl SCRIPT="$work/cut.tcl" > "$work/cut.log" 2>&1; then
    cat "$work/cut.log"
    echo "FAIL: the cut copy was not written (see $work/cut.log)"
    exit 1
fi
grep '^cut ' "$work/cut.log"

# Tap the cut copy, which must put the same strap back
echo "tapping the cut copy"
if ! retap cut "$work/cut.odb"; then
    tail -n 20 "$work/retap_cut.log"
    echo "FAIL: the pass on the cut copy stopped (see $work/retap_cut.log)"
    exit 1
fi
grep '^rail tap' "$work/retap_cut.log"
if grep -q '^rail taps: 0 straps added' "$work/retap_cut.log"; then
    echo "FAIL: the cut copy passes as fully tapped"
    exit 1
fi
if ! grep -q "^rail tap: $net .*strap at x $x," "$work/retap_cut.log"; then
    echo "FAIL: the cut strap was not put back at x $x"
    exit 1
fi
echo "pass: the cut copy fails the tap check, and the strap is put back"
