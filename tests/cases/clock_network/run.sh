#!/usr/bin/env bash
# Clock network report on bad inputs and on the CTS database
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/clock_network
cts=build/shapinsay/4_cts.odb
mkdir -p "$work"

# Run the report with the given settings and keep its log
report() {
    local log=$1
    shift
    env "$@" CLOCK_NETWORK_OUT="$PWD/$work/out" make -s tcl SCRIPT=scripts/clock_network.tcl > "$log" 2>&1
}

# Refuse a missing database
echo "running on a missing database"
if report "$work/missing_db.log" CLOCK_NETWORK_DB="$PWD/$work/none.odb"; then
    echo "FAIL: the report passes without a database"
    exit 1
fi
if ! grep -q "^clock_network: error: cannot read the database $PWD/$work/none.odb" "$work/missing_db.log"; then
    cat "$work/missing_db.log"
    echo "FAIL: no message names the missing database"
    exit 1
fi
if ! grep -q "Error 1" "$work/missing_db.log"; then
    echo "FAIL: the report did not exit with status 1 (see $work/missing_db.log)"
    exit 1
fi

if [ ! -f "$cts" ]; then
    echo "FAIL: $cts is missing; run make cts first"
    exit 1
fi

# Refuse a SPEF that is named but missing
echo "running with a missing SPEF"
if report "$work/missing_spef.log" CLOCK_NETWORK_DB="$PWD/$cts" CLOCK_NETWORK_SPEF="$PWD/$work/none.spef"; then
    echo "FAIL: the report passes with a missing SPEF"
    exit 1
fi
if ! grep -q "^clock_network: error: cannot read the SPEF" "$work/missing_spef.log"; then
    cat "$work/missing_spef.log"
    echo "FAIL: no message names the missing SPEF"
    exit 1
fi

# Report the CTS database, whose table must account for report_power's Clock group
echo "running on $cts with estimated parasitics"
rm -rf "$work/out"
if ! report "$work/cts.log" CLOCK_NETWORK_DB="$PWD/$cts" CLOCK_NETWORK_ESTIMATE=1; then
    tail -n 20 "$work/cts.log"
    echo "FAIL: the report stopped on $cts (see $work/cts.log)"
    exit 1
fi
for file in clock_network.tsv summary.txt summary.rst power.rpt; do
    if [ ! -s "$work/out/$file" ]; then
        echo "FAIL: $work/out/$file was not written"
        exit 1
    fi
done
grep -E "^(clock cells of this table|report_power Clock group|unexplained)" "$work/out/summary.txt"
for group in trunk_to_hub hub_branch clock_gate tree_leaf line_tree spi_tree; do
    if ! grep -qP "\t$group\t" "$work/out/clock_network.tsv"; then
        echo "FAIL: no clock cell falls in the group $group"
        exit 1
    fi
done
echo "pass: bad inputs are refused, and the CTS database is reported in full"
