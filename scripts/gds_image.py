# Shapinsay-FGX picture of the sealed layout
#
# Run: klayout -b -r scripts/gds_image.py -rd gds=FINAL.gds -rd image=OUT.png

import sys

import pya


# KLayout ends a script that raises SystemExit with a message with status 0, so a failure exits by hand
def fail(message):
    print(message)
    sys.exit(1)

# Layers by GDS number, the first drawn on top; fill (datatype 22) is left out so the routing shows
drawn = [
    ("seal ring", 39, "#000000"),
    ("Metal5", 67, "#a040a0"),
    ("Metal4", 50, "#c09030"),
    ("Metal3", 30, "#30a060"),
    ("Metal2", 10, "#3060c0"),
    ("TopMetal2", 134, "#b0b0b0"),
    ("TopMetal1", 126, "#d08080"),
]

print(f"reading {gds}")
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
print(f"top cell {top.name}, {box.width():.1f} x {box.height():.1f} um")
present = {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}
missing = [name for name, number, _ in drawn if (number, 0) not in present]
if missing:
    fail(f"FAIL gds_image: no drawing shapes on {', '.join(missing)}")

# Draw each layer's drawing shapes only
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, number, colour in drawn:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(box.enlarged(20, 20))
view.save_image(image, 900, 900)
print(f"wrote {image}")
