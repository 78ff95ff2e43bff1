#!/usr/bin/env bash
# Shapinsay-FGX hand-off views
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL views: $*"
    exit 1
}

case "${1:-}" in
    -*)
        echo "usage: scripts/views.sh [BUILD_DIR] [VIEWS_DIR]"
        exit 2
        ;;
esac
build=$(realpath "${1:-${RESULTS_DIR:-$root/build/shapinsay}}")
views=${2:-${VIEWS_DIR:-$build/views}}
mkdir -p "$views/logs"
views=$(realpath "$views")
design=shapinsay_chip
final=$build/final
for file in 6_final.odb 6_final.v 6_final.spef 6_final.gds; do
    [ -s "$final/$file" ] || fail "$final/$file is missing or empty"
done
echo "views: from $final into $views"
rm -f "$views"/*.{gds,lef,lib,v,spef,sdc,txt} "$views"/logs/*.log

# Copy the sealed and filled layout
cp "$final/6_final.gds" "$views/$design.gds"
echo "views: wrote $design.gds"

# Scale the extraction to each RC corner
# Sign-off extracts once and sets the corner in the SPEF header's C_UNIT, so every corner's
# capacitance is the typical extraction times the factor.
for entry in slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88; do
    corner=${entry%%:*}
    scale=${entry##*:}
    awk -v scale="$scale" '
        !scaled && /^\*C_UNIT / { printf "*C_UNIT %g %s\n", $2 * scale, $3; scaled = 1; next }
        { print }
        END { if (!scaled) exit 1 }' "$final/6_final.spef" > "$views/${design}_$corner.spef" \
        || fail "6_final.spef has no *C_UNIT line"
    echo "views: wrote ${design}_$corner.spef, $(grep -m1 '^\*C_UNIT' "$views/${design}_$corner.spef")"
done

# Run one OpenROAD session for each step
session() {
    local label=$1
    shift
    local start=$SECONDS
    local log=$views/logs/$label.log
    if ! env "$@" VIEWS_BUILD="$build" VIEWS_DIR="$views" \
        make -s -C "$root" tcl SCRIPT=flow/views.tcl > "$log" 2>&1; then
        tail -n 20 "$log"
        fail "$label, see $log"
    fi
    grep -E '^views:' "$log" || true
    echo "views: $label took $((SECONDS - start)) s"
}
session abstract VIEWS_STEP=abstract
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    session "timing_$corner" VIEWS_STEP=timing VIEWS_CORNER="$corner"
done
for mode in func shift bist; do
    session "sdc_$mode" VIEWS_STEP=sdc VIEWS_MODE="$mode"
done

echo "views: done in $SECONDS s"
ls -l "$views"
