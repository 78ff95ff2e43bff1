# Shapinsay-FGX Activ, GatPoly and Metal1 fill

import sys

import klayout.db as db


# KLayout ends a script that raises SystemExit with a message with status 0, so a failure exits by hand
def fail(message):
    print(message)
    sys.exit(1)


ACTIV_FILLER = (1, 22)
POLY_FILLER = (5, 22)
METAL1 = (8, 0)
METAL1_FILLER = (8, 22)
METAL2 = (10, 0)
METAL2_FILLER = (10, 22)
METAL2_SQUARE = 1.0
METAL2_PITCH = 1.5
EDGE_SEAL = (39, 0)
TILE = 5.0
SQUARE = 3.4
POLY_LENGTH = 4.2
POLY_WIDTH = 3.0
KEEP_OUT = 2.0
RAIL_HALF_WIDTH = 0.22
METAL_SPACE = 0.42
STRIP_LENGTH = 4.8
STRIP_GAP = 0.6

# Check the arguments
missing = [name for name in ("input", "output", "top") if not globals().get(name)]
if missing:
    fail(f"FAIL front_end_fill: give {', '.join(f'-rd {name}=' for name in missing)}")

# Read the layout
layout = db.Layout()
try:
    layout.read(input)  # noqa: F821 (set by -rd)
except RuntimeError as error:
    fail(f"FAIL front_end_fill: cannot read {input}: {error}")  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    fail(f"FAIL front_end_fill: no cell {top} in {input}")  # noqa: F821
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Find the area inside the seal ring
seal = db.Region(top_cell.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
if seal.is_empty():
    fail("FAIL front_end_fill: no seal ring in the layout")
inside = seal.holes().sized(-um(KEEP_OUT))
if inside.is_empty():
    fail("FAIL front_end_fill: the seal ring encloses no area")
print(f"front_end_fill: inside the seal ring {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# Keep away from every cell, pads and macros included, by the cells' full extent
# The keep-out covers the cells' wells and implants, which reach past their outlines.
cells = db.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or "_FILL_CELL" in name:
        continue
    cells.insert(instance.bbox())
cells.merge()
free = inside - cells.sized(um(KEEP_OUT))
print(f"front_end_fill: free of cells {free.area() * dbu * dbu / 1e6:.3f} mm2")

# Build the fill tile and fill the free area
# Each tile holds an Activ square with a GatPoly bar across it, as the kit's own fill crosses
# them. The bar overhangs the square by 0.4 um on both sides (GFil.j wants 0.18 um), and bars of
# neighbouring tiles stay 0.8 um apart (GFil.c). Bars of 3 um keep GatPoly above its 15% on the
# whole die, which bars of 2 um missed at 13.3%.
tile = layout.create_cell("shapinsay_activ_fill")
margin = (TILE - SQUARE) / 2
tile.shapes(layout.layer(*ACTIV_FILLER)).insert(db.Box(um(margin), um(margin), um(margin + SQUARE), um(margin + SQUARE)))
bar_x = (TILE - POLY_LENGTH) / 2
bar_y = (TILE - POLY_WIDTH) / 2
tile.shapes(layout.layer(*POLY_FILLER)).insert(db.Box(um(bar_x), um(bar_y), um(bar_x + POLY_LENGTH), um(bar_y + POLY_WIDTH)))
top_cell.fill_region(free, tile.cell_index(), db.Box(0, 0, um(TILE), um(TILE)), db.Point(0, 0))
count = sum(instance.size() for instance in top_cell.each_inst() if instance.cell_index == tile.cell_index())
print(f"front_end_fill: {count} tiles, {count * SQUARE * SQUARE / 1e6:.3f} mm2 of Activ fill, "
      f"{count * POLY_LENGTH * POLY_WIDTH / 1e6:.3f} mm2 of GatPoly fill")

# Fill Metal1 between the rails of the filler cells
# The kit's metal fill leaves the rows nearly bare of Metal1, which then misses its 25% in the
# windows over the logic. A strip keeps 0.42 um from the rails and from the cells either side.
boundary = layout.layer(189, 4)
rows = {}
for instance in top_cell.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        box = instance.cell.bbox_per_layer(boundary).transformed(instance.cplx_trans)
        rows.setdefault(box.bottom, db.Region()).insert(box)
# Fill shapes may be no longer than 5 um either way (M1Fil.a2), so each strip is cut into pieces
# of 4.8 um, cleared by 0.42 um from other Metal1, and only rectangles of at least 1 um are kept.
top_metal = db.Region(top_cell.shapes(layout.layer(*METAL1)))
top_metal.insert(db.Region(top_cell.begin_shapes_rec(layout.layer(*METAL1_FILLER))))
for instance in top_cell.each_inst():
    if instance.cell.name.startswith("VIA_") or "_FILL_CELL" in instance.cell.name:
        for layer in (METAL1, METAL1_FILLER):
            top_metal.insert(db.Region(instance.cell.begin_shapes_rec(layout.layer(*layer))).transformed(instance.cplx_trans))
candidates = db.Region()
for bottom, cells_in_row in rows.items():
    for piece in cells_in_row.merged().each():
        box = piece.bbox()
        left = box.left + um(METAL_SPACE)
        while left + um(1.0) <= box.right - um(METAL_SPACE):
            right = min(left + um(STRIP_LENGTH), box.right - um(METAL_SPACE))
            candidates.insert(db.Box(left, bottom + um(RAIL_HALF_WIDTH + METAL_SPACE),
                                     right, box.top - um(RAIL_HALF_WIDTH + METAL_SPACE)))
            left = right + um(STRIP_GAP)
strips = candidates - top_metal.sized(um(METAL_SPACE))
strips = db.Region([piece for piece in strips.each()
                    if piece.is_box() and min(piece.bbox().width(), piece.bbox().height()) >= um(1.0)])
top_cell.shapes(layout.layer(*METAL1_FILLER)).insert(strips)
print(f"front_end_fill: {strips.count()} Metal1 strips, {strips.area() * dbu * dbu / 1e6:.3f} mm2")

# Fill the gaps that the kit's Metal2 fill leaves over the logic
# Over the rows the kit's fill left Metal2 at 24.5% in some 800 um windows, against 25%, so small
# squares go wherever 0.42 um clear of every Metal2 shape, outside the macros and pads.
metal2 = db.Region(top_cell.begin_shapes_rec(layout.layer(*METAL2)))
metal2.insert(db.Region(top_cell.begin_shapes_rec(layout.layer(*METAL2_FILLER))))
blocks = db.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13") or name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner") \
            or name.startswith("sg13g2_Filler") or name.startswith("bondpad"):
        blocks.insert(instance.bbox())
metal2_free = inside - blocks.sized(um(KEEP_OUT)) - metal2.sized(um(METAL_SPACE))
square = layout.create_cell("shapinsay_metal2_fill")
square.shapes(layout.layer(*METAL2_FILLER)).insert(db.Box(0, 0, um(METAL2_SQUARE), um(METAL2_SQUARE)))
before = sum(1 for instance in top_cell.each_inst() if instance.cell_index == square.cell_index())
top_cell.fill_region(metal2_free, square.cell_index(), db.Box(0, 0, um(METAL2_PITCH), um(METAL2_PITCH)), db.Point(0, 0))
count = sum(instance.size() for instance in top_cell.each_inst() if instance.cell_index == square.cell_index()) - before
print(f"front_end_fill: {count} Metal2 squares, {count * METAL2_SQUARE * METAL2_SQUARE / 1e6:.3f} mm2")

layout.write(output)  # noqa: F821
print(f"front_end_fill: wrote {output}")  # noqa: F821
