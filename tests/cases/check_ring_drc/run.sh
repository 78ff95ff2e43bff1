#!/usr/bin/env bash
# Pad ring DRC on two small drawn rings, one with a supply pad abutting its neighbours
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/check_ring_drc
mkdir -p "$work"
python=${PYTHON_EXE:-python3}

# Draw a ring of corner cells and fillers, with an input, an IOVdd and an input pad on the south row
echo "writing the test rings to $work"
cat > "$work/draw.py" <<'PYTHON'
import os
import sys

import klayout.db as db

work = sys.argv[1]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/gds")
rows = {
    "abutting": ["sg13g2_IOPadIn", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIn", "sg13g2_Filler400"],
    "filled": ["sg13g2_IOPadIn", "sg13g2_Filler200", "sg13g2_IOPadIOVdd", "sg13g2_Filler200", "sg13g2_IOPadIn"],
}
widths = {"sg13g2_IOPadIn": 80, "sg13g2_IOPadIOVdd": 80, "sg13g2_Filler200": 1, "sg13g2_Filler400": 2,
          "sg13g2_Filler4000": 20}
row = 242
for case, cells in rows.items():
    layout = db.Layout()
    layout.read(os.path.join(platform, "sg13g2_io.gds"))
    layout.read(os.path.join(platform, "bondpad_70x70.gds"))
    top = layout.create_cell("test_ring")

    def put(name, trans):
        top.insert(db.DCellInstArray(layout.cell(name).cell_index(), trans))

    # Corners as the floorplan turns them
    side = 2 * 180 + row
    put("sg13g2_Corner", db.DTrans(db.DTrans.R0, 0, 0))
    put("sg13g2_Corner", db.DTrans(db.DTrans.M90, side, 0))
    put("sg13g2_Corner", db.DTrans(db.DTrans.R180, side, side))
    put("sg13g2_Corner", db.DTrans(db.DTrans.M0, 0, side))

    # South row, each pad with its bond pad outside it
    x = 180
    for name in cells:
        put(name, db.DTrans(db.DTrans.R0, x, 0))
        if name.startswith("sg13g2_IOPad"):
            put("bondpad_70x70", db.DTrans(db.DTrans.R0, x + 5, -70))
        x += widths[name]

    # The other rows hold fillers only
    for index in range(12):
        offset = 180 + 20 * index
        put("sg13g2_Filler4000", db.DTrans(db.DTrans.R90, side, offset))
        put("sg13g2_Filler4000", db.DTrans(db.DTrans.M0, offset, side))
        put("sg13g2_Filler4000", db.DTrans(db.DTrans.M45, 0, offset))
    put("sg13g2_Filler400", db.DTrans(db.DTrans.R90, side, 420))
    put("sg13g2_Filler400", db.DTrans(db.DTrans.M0, 420, side))
    put("sg13g2_Filler400", db.DTrans(db.DTrans.M45, 0, 420))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(work, f"{case}.gds"), options)
    print(f"wrote {case}.gds")
PYTHON
if ! "$python" "$work/draw.py" "$work" > "$work/draw.log" 2>&1; then
    cat "$work/draw.log"
    echo "FAIL: the test rings were not written"
    exit 1
fi

# Run the check on both rings side by side
run_check() {
    RING_DRC_GDS="$work/$1.gds" RING_DRC_WORK="$work/$1" RING_DRC_THREADS=2 "$python" scripts/check_ring_drc.py > "$work/$1.log" 2>&1
    echo $? > "$work/$1.status"
}
echo "checking both rings"
run_check abutting &
run_check filled &
wait

failed=0
for case in abutting filled; do
    echo "$case: $(tail -n 1 "$work/$case.log")"
done
if [ "$(cat "$work/abutting.status")" -eq 0 ] || ! grep -q '^finding: Cnt.b: ' "$work/abutting.log"; then
    echo "FAIL: the abutting IOVdd pad should fail on Cnt.b"
    grep '^finding\|^miss' "$work/abutting.log"
    failed=1
fi
if [ "$(cat "$work/filled.status")" -ne 0 ] || [ "$(tail -n 1 "$work/filled.log")" != "PASS check_ring_drc" ]; then
    echo "FAIL: the ring with fillers should pass"
    grep '^finding\|^miss' "$work/filled.log"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "pass: the abutting IOVdd pad fails Cnt.b, and 1 um fillers beside it pass"
