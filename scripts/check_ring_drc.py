# Shapinsay-FGX pad ring DRC

import os
import re
import subprocess
import sys
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

BAND = 10.0
MARGIN = 5.0
RING_CELL = re.compile(r"^(sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad_\w+)$")
PAD_CELL = re.compile(r"^sg13g2_IOPad\w+$")

gds = os.environ.get("RING_DRC_GDS", "")
work = os.environ.get("RING_DRC_WORK", "build/ring_drc")
threads = os.environ.get("RING_DRC_THREADS", "4")
deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
findings = []


def finding(message):
    findings.append(message)
    print(f"finding: {message}", flush=True)


def finish():
    if findings:
        count = len(findings)
        print(f"FAIL check_ring_drc: {count} finding{'s' if count != 1 else ''}")
        sys.exit(1)
    print("PASS check_ring_drc")
    sys.exit(0)


# Read the layout
print(f"checking the pad ring of {gds}", flush=True)
os.makedirs(work, exist_ok=True)
layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    finding(f"cannot read {gds}: {error}")
    finish()
tops = [cell for cell in layout.top_cells() if not cell.is_empty()]
if len(tops) != 1:
    finding(f"{gds} has {len(tops)} top cells with shapes, one is needed")
    finish()
top = tops[0]
dbu = layout.dbu

# Find the ring's cells among the top cell's instances
ring = []
for instance in top.each_inst():
    name = instance.cell.name
    if RING_CELL.match(name):
        ring.append(instance)
pads = [instance for instance in ring if PAD_CELL.match(instance.cell.name)]
corners = [instance for instance in ring if instance.cell.name == "sg13g2_Corner"]
print(f"{len(pads)} pads, {len(corners)} corner cells, {len(ring) - len(pads) - len(corners)} fillers and bond pads")
if not pads:
    finding("the layout holds no pad")
if len(corners) != 4:
    finding(f"the layout holds {len(corners)} corner cells, 4 are needed")
if findings:
    finish()

# Take the ring's inner edge from the corner cells
die = top.bbox()
center = die.center()
inner_left = max(c.bbox().right for c in corners if c.bbox().center().x < center.x)
inner_right = min(c.bbox().left for c in corners if c.bbox().center().x > center.x)
inner_bottom = max(c.bbox().top for c in corners if c.bbox().center().y < center.y)
inner_top = min(c.bbox().bottom for c in corners if c.bbox().center().y > center.y)
inner = db.Box(inner_left, inner_bottom, inner_right, inner_top)
for instance in ring:
    if instance.bbox().inside(inner) or instance.bbox().overlaps(inner):
        finding(f"{instance.cell.name} at {instance.bbox().to_dtype(dbu)} reaches inside the ring's inner edge")
print(f"die {die.to_dtype(dbu)}, ring's inner edge {inner.to_dtype(dbu)}")

# Cut the four sides, each from the die's edge to BAND um inside the ring
# Sign-off reads no cut inside a pad, so the kit's decks run here on the pad cells in full. The
# band keeps the cut's own edges away from the ring, and a marker wholly more than MARGIN um inside
# the ring is left to sign-off, which reads that area.
band = int(round(BAND / dbu))
strips = {
    "south": db.Box(die.left, die.bottom, die.right, inner.bottom + band),
    "north": db.Box(die.left, inner.top - band, die.right, die.top),
    "west": db.Box(die.left, die.bottom, inner.left + band, die.top),
    "east": db.Box(inner.right - band, die.bottom, die.right, die.top),
}
ring_cell = layout.create_cell("RING")
for side, index in zip(strips, layout.multi_clip(top.cell_index(), list(strips.values()))):
    layout.rename_cell(index, f"RING_{side}")
    ring_cell.insert(db.CellInstArray(index, db.Trans()))
ring_gds = os.path.join(work, "ring.gds")
options = db.SaveLayoutOptions()
options.select_cell(ring_cell.cell_index())
layout.write(ring_gds, options)
print(f"wrote the four sides to {ring_gds}", flush=True)

# Place each kit cell of the ring alone, a pad with its bond pad as placed
alone_cell = layout.create_cell("ALONE")
seen = set()
x = 0
for instance in ring:
    name = instance.cell.name
    if name in seen or name.startswith("bondpad_"):
        continue
    seen.add(name)
    group = [instance]
    if PAD_CELL.match(name):
        group += [other for other in ring if other.cell.name.startswith("bondpad_")
                  and other.bbox().overlaps(instance.bbox().enlarged(1, 1))]
    back = instance.cplx_trans.inverted()
    for member in group:
        place = db.ICplxTrans(1.0, 0, False, x, 0) * back * member.cplx_trans
        alone_cell.insert(db.CellInstArray(member.cell_index, place))
    x += int(round(400.0 / dbu))
alone_gds = os.path.join(work, "alone.gds")
options.select_cell(alone_cell.cell_index())
layout.write(alone_gds, options)
print(f"wrote {len(seen)} kit cells alone to {alone_gds}", flush=True)


# Start the kit's main and extra decks on a layout
def start_decks(path, top_name, folder):
    log = os.path.join(work, f"{folder}.log")
    command = [sys.executable, deck, f"--path={path}", f"--topcell={top_name}", f"--run_dir={os.path.join(work, folder)}",
               "--no_density", f"--mp={threads}", f"--density_thr={threads}"]
    print(" ".join(command), flush=True)
    return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT), path, top_name, folder, log


# Wait for the decks and find their report
def report_of(run):
    process, path, top_name, folder, log = run
    process.wait()
    text = open(log).read()
    if "KLayout DRC run for maximum ruleSet completed" not in text:
        finding(f"the kit's extra deck did not finish on {path} (see {log})")
    if "generated an exception" in text or "Total DRC Run time" not in text:
        finding(f"the kit's decks did not finish on {path} (see {log})")
    name = os.path.splitext(os.path.basename(path))[0]
    report = os.path.join(work, folder, f"{name}_{top_name}_full.lyrdb")
    if not os.path.isfile(report):
        finding(f"the decks wrote no report {report}")
        return None
    return report


# Collect each marker with its rule, its cell and a box in the cut's coordinates
def markers(report, top_name):
    database = rdb.ReportDatabase("")
    database.load(report)
    result = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        trans = db.DCplxTrans()
        parent = cell
        while parent.name() != top_name:
            references = list(parent.each_reference())
            if not references:
                break
            trans = references[0].trans * trans
            parent = database.cell_by_id(references[0].parent_cell_id)
        values = list(item.each_value())
        if not values:
            result.append((rule, cell.name(), None))
        for value in values:
            shape = None
            if value.is_box():
                shape = value.box()
            elif value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_edge():
                shape = value.edge().bbox()
            result.append((rule, cell.name(), None if shape is None else trans * shape))
    return result


# Run the decks on the ring and on the kit cells alone, side by side
runs = [start_decks(ring_gds, "RING", "ring"), start_decks(alone_gds, "ALONE", "alone")]
ring_report, alone_report = [report_of(run) for run in runs]
print("the decks have finished", flush=True)
if findings:
    finish()

# Key a marker by its rule, a kit cell that holds it and its box in that cell's frame
def frames(layout_cell):
    result = []
    for instance in layout_cell.each_inst():
        if RING_CELL.match(instance.cell.name):
            result.append((instance.cell.name, instance.dbbox().enlarged(1.0, 1.0), instance.dcplx_trans.inverted()))
    return result


def keys(rule, box, holders):
    result = []
    for name, outline, frame in holders:
        if box.inside(outline):
            local = frame * box
            result.append((rule, name, round(local.left, 3), round(local.bottom, 3), round(local.right, 3), round(local.top, 3)))
    return result


alone_frames = frames(alone_cell)
kit_keys = set()
for rule, cell, box in markers(alone_report, "ALONE"):
    if cell != "ALONE":
        kit_keys.add((rule, cell))
    if box is not None:
        kit_keys.update(keys(rule, box, alone_frames))

# Sort the ring's markers
# Markers of the kit's recommended rules, and markers that the decks also give on a kit cell alone
# at the same place in that cell, are listed as misses with their counts. Every other marker fails.
# The kit marks its recommended rules with an R after the rule's letter (Pad.d1R, Pad.fR_M2).
RECOMMENDED = re.compile(r"\.[a-z0-9]+R(_\w+)?$")
ring_frames = frames(top)
reach = db.DBox(inner.to_dtype(dbu)).enlarged(-MARGIN, -MARGIN)
inside = Counter()
recommended = Counter()
kit = Counter()
counted = []
for rule, cell, box in markers(ring_report, "RING"):
    if box is None:
        finding(f"{rule}: a marker in {cell} without a place that this check reads")
        continue
    if box.inside(reach):
        inside[rule] += 1
        continue
    if RECOMMENDED.search(rule):
        recommended[rule] += 1
        continue
    matches = [key for key in keys(rule, box, ring_frames) if key in kit_keys]
    if cell != "RING" and not cell.startswith("RING_") and (rule, cell) in kit_keys:
        matches.append((rule, cell))
    if matches:
        kit[(rule, matches[0][1])] += 1
        continue
    counted.append((rule, cell, box))

for rule, count in sorted(inside.items()):
    print(f"left to sign-off: {rule}, {count} marker{'s' if count != 1 else ''} over {MARGIN:g} um inside the ring")
for rule, count in sorted(recommended.items()):
    print(f"miss: {rule}, a recommended rule, {count} marker{'s' if count != 1 else ''}")
for (rule, cell), count in sorted(kit.items()):
    print(f"miss: {rule}, {count} marker{'s' if count != 1 else ''} in {cell}, which the kit's cell breaks alone")
by_rule = Counter(rule for rule, cell, box in counted)
for rule, count in sorted(by_rule.items()):
    places = [box for marker_rule, cell, box in counted if marker_rule == rule]
    shown = "; ".join(f"({box.center().x:.3f}, {box.center().y:.3f})" for box in places[:3])
    finding(f"{rule}: {count} marker{'s' if count != 1 else ''} at {shown}{' and more' if count > 3 else ''}")
print(f"ring markers: {len(counted)} counted, {sum(recommended.values())} of recommended rules, {sum(kit.values())} of kit cells alone, {sum(inside.values())} left to sign-off")
finish()
