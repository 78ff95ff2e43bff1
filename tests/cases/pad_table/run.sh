#!/usr/bin/env bash
# Pad tables on the final database and on a copy with one pad deleted
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${PAD_TABLE_WORK:-build/tests/pad_table}
final=build/shapinsay/final/6_final.odb
mkdir -p "$work"

if [ ! -f "$final" ]; then
    echo "FAIL: $final is missing; run make finish first"
    exit 1
fi

# Print the tables of the final database, which must hold all 61 pads
echo "printing the tables of $final"
if ! PAD_TABLE_DESIGN="$PWD/$final" make -s tcl NUM_CORES=1 SCRIPT=scripts/pad_table.tcl > "$work/final.rst" 2>&1; then
    cat "$work/final.rst"
    echo "FAIL: the script fails on the final database"
    exit 1
fi
rows=$(grep -cE '^   \* - [0-9]+$' "$work/final.rst")
tables=$(grep -c '^\.\. list-table::' "$work/final.rst")
echo "$tables tables, $rows pad rows"
if [ "$rows" -ne 61 ] || [ "$tables" -ne 5 ]; then
    echo "FAIL: expected 5 tables and 61 pad rows from the final database"
    exit 1
fi

# Delete u_pads.u_pad_rx_data_5 in a copy
echo "writing $work/missing_pad.odb"
cat > "$work/delete.tcl" <<'TCL'
read_db $::env(FINAL)
set inst [[ord::get_db_block] findInst u_pads.u_pad_rx_data_5]
if {$inst eq "NULL"} {
  puts "u_pads.u_pad_rx_data_5 not found"
  exit 1
}
odb::dbInst_destroy $inst
write_db $::env(WORK)/missing_pad.odb
TCL
if ! FINAL="$PWD/$final" WORK="$PWD/$work" make -s tcl NUM_CORES=1 SCRIPT="$work/delete.tcl" > "$work/delete.log" 2>&1; then
    cat "$work/delete.log"
    echo "FAIL: the copy was not written (see $work/delete.log)"
    exit 1
fi

# Run the script on the copy, which must fail and print no table
echo "printing the tables of the copy"
if PAD_TABLE_DESIGN="$PWD/$work/missing_pad.odb" make -s tcl NUM_CORES=1 SCRIPT=scripts/pad_table.tcl > "$work/missing_pad.rst" 2>&1; then
    echo "FAIL: the script passes on a database with 60 pads"
    exit 1
fi
grep -E '^(finding|FAIL)' "$work/missing_pad.rst"
if ! grep -q '^finding: the database holds 60 pads, 61 are planned$' "$work/missing_pad.rst"; then
    echo "FAIL: the script did not report the missing pad (see $work/missing_pad.rst)"
    exit 1
fi
if grep -q 'list-table' "$work/missing_pad.rst"; then
    echo "FAIL: the script printed tables for a database with 60 pads"
    exit 1
fi
echo "pass: the copy with one pad deleted fails the pad tables"
