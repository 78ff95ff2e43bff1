#!/usr/bin/env bash
# Memory BIST run with a stuck data bit planted in one macro
set -uo pipefail
cd "$(dirname "$0")/../../.."
netlist=${1:-build/shapinsay/final/6_final.v}
work=build/tests/bist_gatesim
corners=${BIST_CORNERS:-zero slow fast}
mkdir -p "$work"

# Plant one stuck bit and expect every corner to fail on that macro alone
expect_stuck() {
    local label=$1 macro=$2 bit=$3 value=$4 status_word=$5 run_corners=$6
    echo "$label: data bit $bit of $macro stuck at $value, corners $run_corners"
    BIST_CORNERS=$run_corners BIST_FAULT=$macro BIST_FAULT_BIT=$bit BIST_FAULT_VALUE=$value \
        scripts/bist_gatesim.sh "$netlist" "$work/$label" > "$work/$label.log" 2>&1
    local status=$? last expected
    last=$(tail -1 "$work/$label.log")
    expected="FAIL bist_gatesim: $(for corner in $run_corners; do
        printf '%s: FAIL BIST_STATUS %s, failing %s|' "$corner" "$status_word" "$macro"
    done | sed 's/|$//; s/|/, /g')"
    echo "$label: $last"
    if [ $status -eq 0 ] || [ "$last" != "$expected" ]; then
        echo "FAIL: $label should end with '$expected' (see $work/$label.log)"
        exit 1
    fi
}

# Two-port context macro at every corner, calendar macro without delays
expect_stuck rx_ctx1 u_core.u_rx_ctx1.u_sram 9 1 000108ff "$corners"
expect_stuck tx_cal u_core.u_tx_cal.u_sram 0 0 000102ff zero
echo "pass: a stuck data bit fails the BIST and names its macro"
