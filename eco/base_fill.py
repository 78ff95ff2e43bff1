# Shapinsay-FGX IR ECO front-end fill
#
# Run: klayout -b -r eco/base_fill.py -rd base=BASE.gds -rd eco=ECO.gds -rd output=OUT.gds
#
# The finishing stage keeps its Activ and GatPoly fill clear of every instance, via cells
# included, so the ECO's new TopVia2 cells would take fill out of the base layers. The ECO's GDS
# takes the base's fill tiles instead, so that Activ and GatPoly stay exactly as released.

import sys

import pya


# KLayout ends a script that raises SystemExit with a message with status 0, so a failure exits by hand
def fail(message):
    print(message)
    sys.exit(1)

TILE = "shapinsay_activ_fill"

print(f"base_fill: reading {base} and {eco}")
base_layout = pya.Layout()
base_layout.read(base)
eco_layout = pya.Layout()
eco_layout.read(eco)
base_top = base_layout.top_cell()
eco_top = eco_layout.top_cell()
base_tile = base_layout.cell(TILE)
eco_tile = eco_layout.cell(TILE)
if base_tile is None or eco_tile is None:
    fail(f"FAIL base_fill: no {TILE} cell in {'the base' if base_tile is None else 'the ECO'}")

# Check that both tiles hold the same shapes
for index in base_layout.layer_indexes():
    info = base_layout.get_info(index)
    other = eco_layout.find_layer(info)
    mine = pya.Region(base_tile.shapes(index))
    theirs = pya.Region(eco_tile.shapes(other)) if other is not None else pya.Region()
    if not (mine ^ theirs).is_empty():
        fail(f"FAIL base_fill: the {TILE} cells differ on {info}")

# Swap the ECO's tile instances for the base's
removed = [instance for instance in eco_top.each_inst() if instance.cell_index == eco_tile.cell_index()]
for instance in removed:
    instance.delete()
added = 0
for instance in base_top.each_inst():
    if instance.cell_index != base_tile.cell_index():
        continue
    array = instance.cell_inst.dup()
    array.cell_index = eco_tile.cell_index()
    eco_top.insert(array)
    added += 1
print(f"base_fill: {len(removed)} tile instances of the ECO replaced by the base's {added}")
if not added:
    fail("FAIL base_fill: the base has no fill tiles")

eco_layout.write(output)
print(f"base_fill: wrote {output}")
