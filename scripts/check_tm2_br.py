# Shapinsay-FGX TopMetal2 wide-line spacing check

import os
import sys
import time

import klayout.db as db

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
results = os.environ.get("RESULTS_DIR", os.path.join(root, "build/shapinsay"))
gds_path = globals().get("gds") or os.path.join(results, "final/6_final.gds")
report_path = globals().get("report")
lines = []


def say(line):
    print(line, flush=True)
    lines.append(line)


def finish(findings):
    if findings:
        say(f"FAIL check_tm2_br: {findings} {'finding' if findings == 1 else 'findings'}")
    else:
        say("PASS check_tm2_br")
    if report_path:
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if findings else 0)


# Take TM2.bR from the kit's layout rules, TopMetal2 (5.25)
# A line wider than 5.0 um that runs beside other TopMetal2 for more than 50.0 um needs 5.0 um of
# space, except within IND. As in the kit's deck, the wide parts are what survives sizing down and
# up by half the width.
space = 5.0
width = 5.0
run = 50.0
topmetal2 = (134, 0)
inductor = (27, 0)

# Read the GDS
say(f"checking TM2.bR in {gds_path}")
start = time.time()
layout = db.Layout()
try:
    layout.read(gds_path)
except Exception as error:
    say(f"finding: cannot read {gds_path}: {error}")
    finish(1)
if len(layout.top_cells()) != 1:
    say(f"finding: {gds_path} has {len(layout.top_cells())} top cells, one is needed")
    finish(1)
top = layout.top_cell()
dbu = layout.dbu


def flat_layer(spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# Flatten TopMetal2 alone
metal = flat_layer(topmetal2)
say(f"{top.name}: {metal.count()} TopMetal2 shapes, read in {time.time() - start:.1f} s")
if metal.is_empty():
    say("finding: the GDS holds no TopMetal2 (134/0)")
    finish(1)

# Find the wide parts and check the space beside them
# Measure without shielding. With it, each line's own wide part hides the other line, so two wide
# lines pass at any space, as they do in the kit's deck.
# The projection limit counts runs of at least its value, so one database unit is added to it.
half = round(width / 2 / dbu)
wide = (metal - flat_layer(inductor)).sized(-half).sized(half)
pairs = metal.separation_check(wide, round(space / dbu), min_projection=round(run / dbu) + 1, shielded=False)

# List each place once, since two wide lines are found from both sides
places = {}
for pair in pairs.each():
    box = pair.bbox()
    length = max(pair.first.length(), pair.second.length())
    places[(box.left, box.bottom, box.right, box.top)] = (pair.distance(), length)
for (left, bottom, right, top_edge), (distance, length) in sorted(places.items()):
    say(f"finding: TM2.bR {distance * dbu:.3f} um apart over {length * dbu:.3f} um, from ({left * dbu:.3f},"
        f" {bottom * dbu:.3f}) to ({right * dbu:.3f}, {top_edge * dbu:.3f})")
say(f"{wide.count()} wide TopMetal2 parts checked in {time.time() - start:.1f} s")
finish(len(places))
