#!/usr/bin/env bash
# Utilization check on the floorplan and on a copy with the core widened
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/check_utilization
floorplan=build/shapinsay/2_floorplan.odb
mkdir -p "$work"

if [ ! -f "$floorplan" ]; then
    echo "FAIL: $floorplan is missing; run make floorplan first"
    exit 1
fi
cp "$floorplan" "$work/floorplan.odb"

# Widen the core by 60.48 um to the east
# initialize_floorplan snaps the new core to whole rows, so its height drops by a few microns too.
echo "writing $work/wide_core.odb"
cat > "$work/widen.tcl" <<'TCL'
read_db $::env(WORK)/floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set um [$block getDbUnitsPerMicron]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]] \
  -core_area [list [expr {[$core xMin] / $um}] [expr {[$core yMin] / $um}] \
    [expr {[$core xMax] / $um + 60.48}] [expr {[$core yMax] / $um}]]
write_db $::env(WORK)/wide_core.odb
TCL
if ! WORK="$PWD/$work" make -s tcl SCRIPT="$work/widen.tcl" > "$work/widen.log" 2>&1; then
    cat "$work/widen.log"
    echo "FAIL: the widened copy was not written (see $work/widen.log)"
    exit 1
fi

# Check the floorplan copy, which must pass
echo "checking the floorplan"
if ! CHECK_DESIGN="$PWD/$work/floorplan.odb" make -s tcl SCRIPT=scripts/check_utilization.tcl > "$work/floorplan.log" 2>&1; then
    cat "$work/floorplan.log"
    echo "FAIL: the floorplan fails the utilization check"
    exit 1
fi
grep -E '^core|^starting|^PASS' "$work/floorplan.log"

# Check the widened copy, which must fail on both the shape and the utilization
echo "checking the widened core"
if CHECK_DESIGN="$PWD/$work/wide_core.odb" make -s tcl SCRIPT=scripts/check_utilization.tcl > "$work/wide_core.log" 2>&1; then
    cat "$work/wide_core.log"
    echo "FAIL: the widened core passes the utilization check"
    exit 1
fi
grep -E '^core|^finding|^FAIL' "$work/wide_core.log"
if grep -q '^finding: the core is not square (13[0-9.]* x 1[0-9.]* um)$' "$work/wide_core.log" &&
   grep -q '^finding: starting utilization 5[01]\.[0-9]*% lies outside 52% to 54%$' "$work/wide_core.log" &&
   grep -q '^FAIL check_utilization: 2 findings$' "$work/wide_core.log"; then
    echo "pass: the widened core fails the check on its shape and utilization"
else
    echo "FAIL: the widened core did not give the expected findings (see $work/wide_core.log)"
    exit 1
fi
