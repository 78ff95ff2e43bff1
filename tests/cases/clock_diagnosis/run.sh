#!/usr/bin/env bash
# Clock tree diagnosis on bad inputs and on the CTS database against itself
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/clock_diagnosis
cts=${DIAG_TEST_CTS_DB:-build/shapinsay/4_cts.odb}
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$cts" ]; then
    echo "FAIL: $cts is missing; run make cts first"
    exit 1
fi

# Run the wrapper with the given settings and keep its log
diagnose() {
    local log=$1
    shift
    env "$@" DIAG_CTS_DB="$cts" DIAG_OUT="$work/out" DIAG_BUILD="$work/build" scripts/clock_diagnosis.sh > "$log" 2>&1
}

# Expect a failure with a message
refused() {
    local log=$1 message=$2 status=$3
    if [ "$status" -eq 0 ]; then
        cat "$log"
        echo "FAIL: the diagnosis passes with $4"
        exit 1
    fi
    if ! grep -qF "clock_diagnosis: error: $message" "$log"; then
        cat "$log"
        echo "FAIL: no message says '$message'"
        exit 1
    fi
    echo "refused: $(grep -F 'clock_diagnosis: error:' "$log" | head -1)"
}

# Refuse a missing database
echo "running on a missing database"
diagnose "$work/missing_db.log" DIAG_DB="$work/none.odb"
refused "$work/missing_db.log" "cannot read the database $work/none.odb" $? "a missing database"

# Refuse a SPEF that is named but missing
echo "running with a missing SPEF"
diagnose "$work/missing_spef.log" DIAG_DB="$cts" DIAG_SPEF_FAST="$work/none.spef"
refused "$work/missing_spef.log" "cannot read the fast SPEF $work/none.spef" $? "a missing SPEF"

# Diagnose the CTS database against itself
echo "running the CTS database against itself"
if ! diagnose "$work/self.log" DIAG_DB="$cts"; then
    cat "$work/self.log"
    echo "FAIL: the diagnosis of the CTS database failed (see $work/self.log)"
    exit 1
fi
grep -E '^(core_clk at slow|Table|Summary)' "$work/self.log"
failed=0
for title in "Table 1a" "Table 1b" "Table 1c" "Table 2" "Summary by tree level"; do
    if ! grep -q "^$title" "$work/self.log"; then
        echo "FAIL: no '$title' in the output"
        failed=1
    fi
done
for table in table1_sinks table1_paths table1_nets table2_slews levels; do
    if [ ! -s "$work/out/$table.tsv" ]; then
        echo "FAIL: $work/out/$table.tsv is missing or empty"
        failed=1
    fi
done

# Check that the estimate matches itself, 20 sinks with no arrival change and every net without detour
sinks=$(awk -F'\t' 'NR > 1 && $6 == "0.000"' "$work/out/table1_sinks.tsv" | wc -l)
if [ "$sinks" -ne 20 ]; then
    echo "FAIL: $sinks of the 20 sinks keep their arrival against the same database"
    failed=1
fi
detours=$(awk -F'\t' 'NR > 1 && $11 != "1.00"' "$work/out/table1_nets.tsv" | wc -l)
if [ "$detours" -ne 0 ]; then
    echo "FAIL: $detours nets show a detour against the same database"
    failed=1
fi
if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "PASS clock_diagnosis"
