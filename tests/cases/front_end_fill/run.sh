#!/usr/bin/env bash
# Front-end fill on small layouts drawn for it
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/front_end_fill
mkdir -p "$work"
failed=0

# Draw a sealed die with one filler cell, a copy without the seal ring and one with a solid ring
echo "writing the test layouts to $work"
cat > "$work/draw.py" <<'PYTHON'
import klayout.db as db


def draw(name, seal="ring"):
    layout = layout_with_cells()
    top = layout.cell("chip")
    seal_layer = layout.layer(39, 0)
    die = db.Region(db.Box(0, 0, 200000, 200000))
    if seal == "ring":
        top.shapes(seal_layer).insert(die - die.sized(-10000))
    elif seal == "solid":
        top.shapes(seal_layer).insert(die)
    layout.write(f"{work}/{name}.gds")


def layout_with_cells():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    filler = layout.create_cell("sg13g2_fill_8")
    filler.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 3840, 3780))
    filler.shapes(layout.layer(8, 0)).insert(db.Box(0, -220, 3840, 220))
    filler.shapes(layout.layer(8, 0)).insert(db.Box(0, 3560, 3840, 4000))
    top.insert(db.CellInstArray(filler.cell_index(), db.Trans(100000, 100000)))
    return layout


draw("sealed")
draw("no_seal", seal=None)
draw("solid_seal", seal="solid")
PYTHON
if ! klayout -b -r "$work/draw.py" -rd work="$work" > "$work/draw.log" 2>&1; then
    cat "$work/draw.log"
    echo "FAIL: the test layouts were not written"
    exit 1
fi

# Run the fill with the finishing stage's arguments
fill() {
    local run="$1" layout="$2" top="${3:-chip}"
    rm -f "$work/${run}_filled.gds"
    echo "filling $layout.gds with top cell $top"
    klayout -zz -r flow/front_end_fill.py -rd input="$work/$layout.gds" -rd output="$work/${run}_filled.gds" \
        -rd top="$top" > "$work/$run.log" 2>&1
}

# Fill the sealed die
if fill sealed sealed && [ -s "$work/sealed_filled.gds" ] && grep -Eq ': [1-9][0-9]* tiles' "$work/sealed.log" \
        && grep -Eq ': [1-9][0-9]* Metal1 strips' "$work/sealed.log"; then
    echo "pass: the sealed die is filled: $(grep -E 'tiles|strips' "$work/sealed.log" | tr '\n' ' ')"
else
    echo "FAIL: the sealed die was not filled, see $work/sealed.log"
    failed=1
fi

# Require status 1, the message and no output from each bad input
expect_failure() {
    local run="$1" layout="$2" top="$3" message="$4" status
    fill "$run" "$layout" "$top"
    status=$?
    if [ "$status" -eq 1 ] && grep -q "$message" "$work/$run.log" && [ ! -e "$work/${run}_filled.gds" ]; then
        echo "pass: $run stops the fill with status 1: $(tail -1 "$work/$run.log")"
    else
        echo "FAIL: $run should stop the fill with status 1 and '$message', but gave status $status, see $work/$run.log"
        failed=1
    fi
}
expect_failure no_seal no_seal chip "FAIL front_end_fill: no seal ring in the layout"
expect_failure solid_seal solid_seal chip "FAIL front_end_fill: the seal ring encloses no area"
expect_failure wrong_top sealed shapinsay_chip "FAIL front_end_fill: no cell shapinsay_chip"
exit $failed
