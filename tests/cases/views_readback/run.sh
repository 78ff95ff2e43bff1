#!/usr/bin/env bash
# View read-back on intact views and on copies with one view damaged
set -uo pipefail
cd "$(dirname "$0")/../../.."
source_views=$(realpath -m "${1:-build/shapinsay/views}")
work=$(realpath -m "${VIEWS_TEST_DIR:-build/tests/views_readback}")
design=shapinsay_chip

if [ ! -s "$source_views/$design.lef" ]; then
    echo "FAIL: no views in $source_views; run make views first"
    exit 1
fi

# Link every view of the source into a case folder
prepare() {
    rm -rf "${work:?}/$1"
    mkdir -p "$work/$1"
    for file in "$source_views"/*; do
        [ -f "$file" ] && ln -s "$file" "$work/$1/$(basename "$file")"
    done
}

# Replace one linked view by a damaged copy
damage() {
    local folder=$1 view=$2
    shift 2
    rm "$work/$folder/$view"
    "$@" < "$source_views/$view" > "$work/$folder/$view"
}

# Run the read-back on a case folder and check its verdict and one finding
check() {
    local folder=$1 outcome=$2 pattern=$3
    echo "reading $folder"
    scripts/views_readback.sh "$work/$folder" > "$work/$folder.log" 2>&1
    local status=$?
    grep -E '^(finding|PASS|FAIL)' "$work/$folder.log" | sed 's/^/  /'
    if [ "$outcome" = pass ] && [ "$status" -ne 0 ]; then
        echo "FAIL: the read-back rejects the $folder views (see $work/$folder.log)"
        exit 1
    fi
    if [ "$outcome" = fail ] && [ "$status" -eq 0 ]; then
        echo "FAIL: the read-back passes the $folder views"
        exit 1
    fi
    if ! grep -qE "$pattern" "$work/$folder.log"; then
        echo "FAIL: the $folder log has no line matching '$pattern'"
        exit 1
    fi
}

# Read the intact views
prepare intact
check intact pass '^PASS views_readback$'

# Cut the LEF abstract in half
prepare truncated_lef
lines=$(wc -l < "$source_views/$design.lef")
damage truncated_lef "$design.lef" head -n $((lines / 2))
check truncated_lef fail '^finding: .*(LEF|lef)'

# Delete the spi_miso pin from the fast Liberty
prepare deleted_pin
damage deleted_pin "${design}_fast_1p32V_m40C.lib" awk '
    /pin\("spi_miso"\) *\{/ { skipping = 1; depth = 0 }
    skipping { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skipping = 0; next }
    { print }'
if grep -q 'pin("spi_miso")' "$work/deleted_pin/${design}_fast_1p32V_m40C.lib"; then
    echo "FAIL: the damaged Liberty still holds spi_miso"
    exit 1
fi
check deleted_pin fail '^finding: the fast_1p32V_m40C Liberty and the LEF differ in pins: > spi_miso|^finding: the fast_1p32V_m40C Liberty and the LEF differ in pins: < spi_miso'

# Leave the fast SPEF at the typical capacitance
prepare unscaled_spef
damage unscaled_spef "${design}_fast_1p32V_m40C.spef" sed 's/^\*C_UNIT .*/*C_UNIT 1 PF/'
check unscaled_spef fail '^finding: .*fast_1p32V_m40C.*(C_UNIT|wire capacitance)'

# Drop the first net from the slow SPEF
prepare dropped_net
damage dropped_net "${design}_slow_1p08V_125C.spef" awk '
    /^\*D_NET/ && !dropped { skipping = 1; dropped = 1 }
    skipping { if (/^\*END/) skipping = 0; next }
    { print }'
check dropped_net fail '^finding: .*slow_1p08V_125C.* (unannotated|nets)'

# Leave out the shift mode's SDC
prepare missing_sdc
rm "$work/missing_sdc/${design}_shift.sdc"
check missing_sdc fail "^finding: ${design}_shift.sdc is missing"

echo "pass: the read-back passes the intact views and fails each damaged copy"
