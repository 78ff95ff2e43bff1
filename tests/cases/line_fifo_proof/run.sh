#!/usr/bin/env bash
# Line FIFO proof on the RTL and on copies with a broken pointer
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/line_fifo_proof
labels='held_max|read_written|tag_written|tag_intact|room_free'
status=0

# Copy the RTL and the harness, and read the copies from the proof script
prepare() {
    local dir=$work/$1
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/sync_2ff.sv rtl/reset_sync.sv rtl/line_fifo.sv tests/formal/line_fifo_props.sv "$dir/"
    sed 's#^\.\./\.\./rtl/##' tests/formal/line_fifo.sby > "$dir/line_fifo.sby"
}

# Plant one bug into a copy of line_fifo.sv
plant() {
    local dir=$work/$1 from=$2 to=$3
    python3 - "$dir/line_fifo.sv" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"'{old}' is not in {path} exactly once")
open(path, "w").write(text.replace(old, new))
PY
}

# Run one task and print its result line
run() {
    local dir=$work/$1 task=$2
    echo "running $task on $1" >&2
    (cd "$dir" && timeout 900 sby -f line_fifo.sby "$task" > "$task.log" 2>&1)
    grep -o 'DONE (.*' "$dir/$task.log" | tail -1
}

prepare rtl
result=$(run rtl prove)
echo "$result"
if [[ "$result" != "DONE (PASS, rc=0)" ]]; then
    echo "FAIL: the proof does not pass on the RTL itself (see $work/rtl/prove.log)"
    exit 1
fi

# Drop the Gray conversion of the read pointer, then shift the write pointer's by 2
for mutant in read_binary write_shift; do
    prepare $mutant
    case $mutant in
        read_binary) plant $mutant 'rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);' 'rd_gray <= rd_bin_next;' ;;
        write_shift) plant $mutant 'wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);' 'wr_gray <= wr_bin_next ^ (wr_bin_next >> 2);' ;;
    esac
    if [ $? -ne 0 ]; then
        echo "FAIL: the bug for $mutant could not be planted"
        exit 1
    fi

    result=$(run $mutant prove)
    echo "$result"
    grep -m 1 'Assert failed' "$work/$mutant/prove.log" | sed 's/.*Assert failed in line_fifo_props: /  failed: /'
    if [[ "$result" == "DONE (FAIL, rc=2)" ]] && grep -q 'basecase: .*BMC failed' "$work/$mutant/prove.log"; then
        echo "pass: the proof fails on $mutant with a trace from reset"
    else
        echo "FAIL: the proof does not fail on $mutant (see $work/$mutant/prove.log)"
        status=1
    fi

    # Check that the properties alone, without the invariants, catch the bug
    result=$(run $mutant bmc)
    echo "$result"
    failed=$(grep -oE "Assert failed in line_fifo_props: ($labels)\$" "$work/$mutant/bmc.log" | head -1 | sed 's/.*: //')
    echo "  failed: ${failed:-none of the properties}"
    if [[ "$result" == "DONE (FAIL, rc=2)" && -n "$failed" ]]; then
        echo "pass: a property fails on $mutant"
    else
        echo "FAIL: no property fails on $mutant (see $work/$mutant/bmc.log)"
        status=1
    fi
done

# Invert one Gray bit too few in the full compare, so the writer can pass 16 words
prepare full_short
plant full_short '{~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]}' '{~rd_gray_at_wr[4], rd_gray_at_wr[3:0]}' || exit 1

# Overflow needs more steps from reset than the base case takes, so only the induction fails here
result=$(run full_short prove)
echo "$result"
grep -m 1 'Assert failed' "$work/full_short/prove.log" | sed 's/.*Assert failed in line_fifo_props: /  failed: /'
if [[ "$result" == "DONE (FAIL, rc=2)" || "$result" == "DONE (UNKNOWN, rc=4)" ]]; then
    echo "pass: the proof does not pass on full_short"
else
    echo "FAIL: the proof passes on full_short (see $work/full_short/prove.log)"
    status=1
fi

exit $status
