#!/usr/bin/env bash
# Signal layer check on the final DEF and on a copy with one segment moved to TopMetal2
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/check_signal_layers
routed=${1:-build/shapinsay/final/6_final.def}
mkdir -p "$work"

if [ ! -f "$routed" ]; then
    echo "FAIL: $routed is missing; run make finish first"
    exit 1
fi

# Move the first Metal5 segment of a regular net to TopMetal2
echo "writing $work/top_metal.def"
awk '/^NETS /{nets=1} /^END NETS/{nets=0} nets && !done && /NEW Metal5 /{sub(/NEW Metal5 /, "NEW TopMetal2 "); done=1} {print}' "$routed" > "$work/top_metal.def"
if cmp -s "$routed" "$work/top_metal.def"; then
    echo "FAIL: no Metal5 segment was found in $routed"
    exit 1
fi

echo "checking the routed design"
if ! python3 scripts/check_signal_layers.py "$routed" > "$work/routed.log"; then
    cat "$work/routed.log"
    echo "FAIL: the routed design fails the check"
    exit 1
fi

echo "checking the copy with a TopMetal2 segment"
if python3 scripts/check_signal_layers.py "$work/top_metal.def" > "$work/top_metal.log"; then
    echo "FAIL: the TopMetal2 segment passes the check"
    exit 1
fi
if grep -q "is routed on TopMetal2" "$work/top_metal.log"; then
    grep "finding" "$work/top_metal.log"
    echo "pass: the TopMetal2 segment fails the check"
else
    cat "$work/top_metal.log"
    echo "FAIL: the check failed for another reason"
    exit 1
fi
