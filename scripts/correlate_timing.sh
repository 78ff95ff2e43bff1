#!/usr/bin/env bash
# Shapinsay-FGX setup timing under each wire estimate
set -uo pipefail
cd "$(dirname "$0")/.."
results=${RESULTS_DIR:-build/shapinsay}
work=$(realpath -m "${CORRELATE_WORK:-build/correlate}")
final=$(realpath -m "${CORRELATE_DESIGN:-$results/final/6_final.odb}")
typical_spef=$(realpath -m "${CORRELATE_TYPICAL_SPEF:-$results/final/6_final.spef}")
corner_spefs=$(realpath -m "${CORRELATE_CORNER_SPEFS:-build/signoff/pass3/parasitics}")
platform_rc=/opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl
fitted_rc=$(realpath -m "${CORRELATE_FITTED_RC:-flow/wire_rc.tcl}")
mkdir -p "$work"
rm -f "$work"/results.tsv "$work"/endpoints_*.tsv "$work"/compared_*.tsv

# Run one timing session and keep its figures
failures=0
run() {
    local stage=$1 label=$2 rc=$3 slow_spef=${4:-} fast_spef=${5:-}
    local log=$work/$label.log
    echo "timing $label"
    CORRELATE_STAGE=$stage CORRELATE_LABEL=$label CORRELATE_RC=$rc CORRELATE_WORK=$work \
        CORRELATE_DESIGN=$final CORRELATE_SPEF_SLOW=$slow_spef CORRELATE_SPEF_FAST=$fast_spef \
        CORRELATE_REFERENCE=$work/endpoints_extracted_corner.tsv \
        make -s tcl SCRIPT=scripts/correlate_timing.tcl > "$log" 2>&1
    if ! grep -qP "^result\t$stage\t$label\t" "$log"; then
        grep -E 'ERROR|Error' "$log" | head -5
        echo "FAIL: $label gave no figures (see $log)"
        failures=$((failures + 1))
        return
    fi
    grep -P "^(result|endpoints)\t" "$log" >> "$work/results.tsv"
}

# Check the inputs
for file in "$final" "$typical_spef" "$corner_spefs/slow_1p08V_125C.spef" "$corner_spefs/fast_1p32V_m40C.spef" \
            "$fitted_rc"; do
    if [ ! -r "$file" ]; then
        echo "FAIL correlate_timing: cannot read $file"
        exit 1
    fi
done

# Time the extraction first, since the estimates are compared with its worst endpoints
run extracted extracted_corner "" "$corner_spefs/slow_1p08V_125C.spef" "$corner_spefs/fast_1p32V_m40C.spef"
run extracted extracted_typical "" "$typical_spef" "$typical_spef"
run placement placement_platform "$platform_rc"
run placement placement_fitted "$fitted_rc"
run global_route global_route_platform "$platform_rc"
run global_route global_route_fitted "$fitted_rc"
for file in ${CORRELATE_EXTRA_RC:-}; do
    name=$(basename "$file" .tcl)
    run placement "placement_$name" "$(realpath "$file")"
    run global_route "global_route_$name" "$(realpath "$file")"
done

# Print the table
awk -F'\t' '
    $1 == "result" { order[++count] = $3; stage[$3] = $2; wns[$3] = $4; tns[$3] = $5 }
    $1 == "endpoints" { endpoints[$3] = sprintf("%d endpoints, mean %+.3f, worst %+.3f", $4, $5, $6) }
    END {
        reference = "extracted_corner"
        printf "%-34s %9s %10s %10s  %s\n", "run", "WNS (ns)", "TNS (ns)", "WNS vs ext", "slack vs extraction at the worst endpoints"
        for (i = 1; i <= count; i++) {
            label = order[i]
            delta = (reference in wns) ? sprintf("%+.3f", wns[label] - wns[reference]) : "-"
            printf "%-34s %9.3f %10.3f %10s  %s\n", label, wns[label], tns[label], delta, endpoints[label]
        }
    }' "$work/results.tsv"

# Print the extraction's five worst endpoints under each run
echo
echo "slack (ns) at the extraction's worst endpoints"
for label in $(awk -F'\t' '$1 == "result" { print $3 }' "$work/results.tsv"); do
    printf "%-34s" "$label"
    head -5 "$work/compared_$label.tsv" | awk -F'\t' '{ printf " %8.3f", $3 }'
    echo
done
head -5 "$work/compared_extracted_corner.tsv" | awk -F'\t' '{ printf "  %d %s\n", NR, $1 }'

if [ "$failures" -gt 0 ]; then
    echo "FAIL correlate_timing: $failures runs gave no figures"
    exit 1
fi
echo "PASS correlate_timing"
