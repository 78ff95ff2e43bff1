#!/usr/bin/env bash
# Shapinsay-FGX core clock check at both corners
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -gt 0 ]; then
    export CHECK_DESIGN=$(realpath "$1")
fi
log_dir=${CHECK_LOG_DIR:-${RESULTS_DIR:-build/shapinsay}/logs}
mkdir -p "$log_dir"

# Run one OpenROAD session for each corner
findings=0
for corner in slow fast; do
    log=$log_dir/check_clock_tree_$corner.log
    CLOCK_CORNER=$corner make -s tcl SCRIPT=scripts/check_clock_tree.tcl > "$log" 2>&1
    grep -E '^(checking|finding|goal|latest|earliest|  |[a-z]+: core_clk|[a-z ]+ parasitics$|PASS|FAIL)' "$log"
    verdict=$(grep -E "^(PASS|FAIL) check_clock_tree $corner" "$log")
    if [ -z "$verdict" ]; then
        echo "finding: the $corner run ended without a verdict (see $log)"
        findings=$((findings + 1))
    elif [[ $verdict == FAIL* ]]; then
        count=${verdict##*: }
        findings=$((findings + ${count%% *}))
    fi
done

if [ "$findings" -gt 0 ]; then
    echo "FAIL check_clock_tree: $findings $([ "$findings" -eq 1 ] && echo finding || echo findings)"
    exit 1
fi
echo "PASS check_clock_tree"
