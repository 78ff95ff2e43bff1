#!/usr/bin/env bash
# TM2.bR check on pairs of TopMetal2 lines drawn for it
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/check_tm2_br
mkdir -p "$work"

# Draw each pair of lines (width, space, run in um) in a GDS of its own
echo "writing the test layouts to $work"
cat > "$work/draw.py" <<'PYTHON'
import klayout.db as db

cases = {
    "wide_4um": (10.0, 4.0, 60.0),
    "wide_6um": (10.0, 6.0, 60.0),
    "narrow_4um": (5.0, 4.0, 60.0),
    "short_4um": (10.0, 4.0, 50.0),
}
for name, (width, space, run) in cases.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_pair")
    layer = layout.layer(134, 0)
    top.shapes(layer).insert(db.DBox(0, 0, run, width))
    top.shapes(layer).insert(db.DBox(0, width + space, run, 2 * width + space))
    layout.write(f"{work}/{name}.gds")
PYTHON
if ! klayout -b -r "$work/draw.py" -rd work="$work" > "$work/draw.log" 2>&1; then
    cat "$work/draw.log"
    echo "FAIL: the test layouts were not written"
    exit 1
fi

# Run the check on one layout and compare its last line
failed=0
run_case() {
    local name=$1 expected=$2 status=fail want=fail verdict
    if klayout -b -r scripts/check_tm2_br.py -rd gds="$work/$name.gds" -rd report="$work/$name.txt" > "$work/$name.log" 2>&1; then
        status=pass
    fi
    verdict=$(tail -n 1 "$work/$name.log")
    echo "$name: $verdict"
    case "$expected" in PASS*) want=pass ;; esac
    if [ "$verdict" != "$expected" ] || [ "$status" != "$want" ]; then
        echo "FAIL: $name should give '$expected' and exit as a $want"
        failed=1
    fi
}

run_case wide_4um "FAIL check_tm2_br: 1 finding"
run_case wide_6um "PASS check_tm2_br"
run_case narrow_4um "PASS check_tm2_br"
run_case short_4um "PASS check_tm2_br"

# Check the finding on the failing pair
line='finding: TM2.bR 4.000 um apart over 60.000 um, from (0.000, 10.000) to (60.000, 14.000)'
if ! grep -qxF "$line" "$work/wide_4um.log"; then
    echo "FAIL: wide_4um does not report '$line'"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "pass: only the wide lines 4 um apart over 60 um fail TM2.bR"
