#!/usr/bin/env bash
# Shapinsay-FGX power-virus report
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL: $*"
    exit 1
}

# Take the trace and bench log of the IR map unless others are named
map=${IR_MAP_OUT:-build/ir_map}
saif=$map/workload.saif
log=$map/workload.log
while [ $# -gt 0 ]; do
    case "$1" in
        --saif) saif=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        -*) echo "usage: scripts/virus_report.sh [--saif WORKLOAD.saif] [--log WORKLOAD.log] [DATABASE.odb]"; exit 2 ;;
        *) break ;;
    esac
done
database=${1:-build/shapinsay/final/6_final.odb}
[ -f "$database" ] || fail "no database $database"
[ -f "$saif" ] || fail "no trace $saif; run make ir-map first"
[ -f "$log" ] || fail "no bench log $log"
out=${VIRUS_REPORT_OUT:-build/virus_report}
case "$out" in
    /*) ;;
    *) out=$PWD/$out ;;
esac
mkdir -p "$out"
rm -f "$out"/{report.txt,macro_saif.tsv,instances.tsv,macro_pins.tsv,origins.tsv,other_origins.tsv,power.tsv}
echo "virus_report: $saif on $database into $out"

# Read the macro scopes of the trace
python3 scripts/virus_report.py macros --saif "$saif" --out "$out" || fail "macro scopes"

# Annotate the layout and write power and toggles by instance
echo "virus_report: annotating the layout"
start=$SECONDS
VIRUS_OUT=$out VIRUS_DB=$(realpath "$database") VIRUS_SAIF=$(realpath "$saif") \
    make -s tcl SCRIPT=scripts/virus_report.tcl > "$out/virus_report.log" 2>&1 || fail "OpenSTA, see $out/virus_report.log"
grep '^virus_report: ' "$out/virus_report.log" || true
echo "virus_report: the OpenSTA step took $((SECONDS - start)) s"

# Judge the activity and write the report
python3 scripts/virus_report.py report --saif "$saif" --log "$log" "$out" || fail "see $out/report.txt"
