#!/usr/bin/env bash
# ECO layout comparison and front-end fill swap on small layouts drawn for them
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/eco_compare
mkdir -p "$work"
failed=0

# Draw a base, three changed copies (new TopMetal1 only, new Metal2, a moved fill tile) and one without fill
echo "writing the test layouts to $work"
cat > "$work/draw.py" <<'PYTHON'
import klayout.db as db

def draw(name, extra=(), tile_at=(0, 0), tiles=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    if tiles:
        tile = layout.create_cell("shapinsay_activ_fill")
        tile.shapes(layout.layer(1, 22)).insert(db.Box(0, 0, 2000, 2000))
        top.insert(db.CellInstArray(tile.cell_index(), db.Trans(*tile_at)))
    top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 50000, 440))
    top.shapes(layout.layer(126, 0)).insert(db.Box(10000, 0, 14000, 50000))
    for number, box in extra:
        top.shapes(layout.layer(number, 0)).insert(box)
    layout.write(f"{work}/{name}.gds")

draw("base")
draw("top_metal", [(126, db.Box(35000, 0, 39000, 50000))])
draw("metal2", [(126, db.Box(35000, 0, 39000, 50000)), (10, db.Box(20000, 0, 20200, 9000))])
draw("moved_fill", [(126, db.Box(35000, 0, 39000, 50000))], (5000, 5000))
draw("no_tiles", tiles=False)
PYTHON
if ! klayout -b -r "$work/draw.py" -rd work="$work" > "$work/draw.log" 2>&1; then
    cat "$work/draw.log"
    echo "FAIL: the test layouts were not written"
    exit 1
fi

compare() {
    klayout -b -r scripts/eco_compare.py -rd base="$work/base.gds" -rd eco="$work/$1.gds" -rd report="$work/$1.txt" \
        > "$work/$1.log" 2>&1
}

# New TopMetal1 alone passes
if compare top_metal; then
    echo "pass: a new TopMetal1 strap alone is accepted"
else
    echo "FAIL: a new TopMetal1 strap alone was refused, see $work/top_metal.log"
    failed=1
fi

# A change on Metal2 or on the Activ fill must fail
for name in metal2 moved_fill; do
    if compare "$name"; then
        echo "FAIL: $name passed the comparison"
        failed=1
    else
        echo "pass: $name fails: $(grep 'outside the ECO' "$work/$name.log" | head -1)"
    fi
done

# The fill swap puts the base's tiles back, after which the comparison passes
if klayout -b -r eco/base_fill.py -rd base="$work/base.gds" -rd eco="$work/moved_fill.gds" \
        -rd output="$work/refilled.gds" > "$work/refill.log" 2>&1 && compare refilled; then
    echo "pass: the base's fill tiles replace the moved ones"
else
    echo "FAIL: the refilled layout does not match the base, see $work/refill.log and $work/refilled.log"
    failed=1
fi
# A base without fill tiles must stop the swap
if klayout -b -r eco/base_fill.py -rd base="$work/no_tiles.gds" -rd eco="$work/moved_fill.gds" \
        -rd output="$work/no_tiles_out.gds" > "$work/no_tiles.log" 2>&1; then
    echo "FAIL: the fill swap passed a base without fill tiles"
    failed=1
else
    echo "pass: a base without fill tiles stops the swap: $(tail -1 "$work/no_tiles.log")"
fi
exit $failed
