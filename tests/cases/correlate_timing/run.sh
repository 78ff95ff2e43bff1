#!/usr/bin/env bash
# Timing correlation on the final design and on a database without global routes
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${TEST_WORK:-build/tests/correlate_timing}
results=build/shapinsay
mkdir -p "$work"

for file in "$results/final/6_final.odb" "$results/4_cts.odb" flow/wire_rc.tcl; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done

# Correlate the final design, which must give figures for every run
echo "correlating the final design"
if ! CORRELATE_WORK="$work/final" scripts/correlate_timing.sh > "$work/final.log" 2>&1; then
    cat "$work/final.log"
    echo "FAIL: the final design gave no full table (see $work/final.log)"
    exit 1
fi
sed -n '/^run /,/^$/p' "$work/final.log"

# Correlate the clock tree database, which keeps no global routes and must fail
echo "correlating a database without global routes"
if CORRELATE_WORK="$work/no_routes" CORRELATE_DESIGN="$results/4_cts.odb" \
        scripts/correlate_timing.sh > "$work/no_routes.log" 2>&1; then
    echo "FAIL: the database without global routes passed (see $work/no_routes.log)"
    exit 1
fi
grep -E '^FAIL' "$work/no_routes.log"
if grep -q '^FAIL: global_route_platform gave no figures' "$work/no_routes.log" &&
   grep -q '^FAIL: global_route_fitted gave no figures' "$work/no_routes.log" &&
   grep -q '^FAIL correlate_timing: 2 runs gave no figures$' "$work/no_routes.log"; then
    echo "pass: the database without global routes fails at both global route runs"
else
    echo "FAIL: the database without global routes did not fail as expected (see $work/no_routes.log)"
    exit 1
fi
echo "PASS correlate_timing"
