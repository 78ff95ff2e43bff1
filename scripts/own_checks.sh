#!/usr/bin/env bash
# Shapinsay-FGX own sign-off checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=()
failed=()
for target in formal check-utilization check-pad-ring check-ring-drc check-tm2-br check-clock-tree check-signal-layers scan-shift four-state ir-map virus-report bist-gatesim; do
    echo "=== $target"
    if make -s "$target" ${BUILD:+BUILD=$BUILD} ${FINAL:+FINAL=$FINAL} ${CHECKS:+CHECKS=$CHECKS} ${CHECK_LOGS:+CHECK_LOGS=$CHECK_LOGS}; then
        passed+=("$target")
    else
        failed+=("$target")
    fi
done

echo "own checks passed: ${passed[*]:-none}"
echo "own checks failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
