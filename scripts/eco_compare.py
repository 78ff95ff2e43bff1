# Shapinsay-FGX IR ECO layout comparison
#
# Run: klayout -b -r scripts/eco_compare.py -rd base=BASE.gds -rd eco=ECO.gds -rd report=OUT.txt
#      [-rd image=OUT.png -rd window=x0,y0,x1,y1]

import sys

import pya


# KLayout ends a script that raises SystemExit with a message with status 0, so a failure exits by hand
def fail(message):
    print(message)
    sys.exit(1)

# Layers by GDS number, with the datatypes compared: drawing (0) and fill (22)
layers = [
    ("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10),
    ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67),
    ("TopVia1", 125), ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134),
]
changing = {"TopMetal1", "TopVia2", "TopMetal2"}


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def region(layout, number, datatype, store):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index), store)


print(f"reading {base} and {eco}")
base_layout = load(base)
eco_layout = load(eco)
store = pya.DeepShapeStore()
store.threads = 4
lines = []
unexpected = 0
added = {}

# Compare each layer's drawing and fill
for name, number in layers:
    for datatype, kind in ((0, "drawing"), (22, "fill")):
        before = region(base_layout, number, datatype, store)
        after = region(eco_layout, number, datatype, store)
        more = (after - before).merged()
        less = (before - after).merged()
        area_more = more.area() * eco_layout.dbu ** 2
        area_less = less.area() * base_layout.dbu ** 2
        line = f"{name} {kind}: {area_more:.1f} um2 added, {area_less:.1f} um2 removed"
        if datatype == 0 and name in changing:
            added[name] = more
        elif area_more or area_less:
            line += " (outside the ECO's layers)" if name not in changing else ""
            if name not in changing:
                unexpected += 1
        lines.append(line)
        print(line)

with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
    stream.write(f"layers changed outside TopMetal1, TopVia2 and TopMetal2: {unexpected}\n")
print(f"layers changed outside TopMetal1, TopVia2 and TopMetal2: {unexpected}")

# Draw the changed region: the ECO's new top metals over the base's
# The region's shapes go into a small layout of their own, which the view then reads.
if "image" in globals() and image:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    frame = pya.Region(pya.Box(int(x0 / eco_layout.dbu), int(y0 / eco_layout.dbu), int(x1 / eco_layout.dbu), int(y1 / eco_layout.dbu)))
    picture = pya.Layout()
    picture.dbu = eco_layout.dbu
    picture_top = picture.create_cell("eco_region")
    sources = [(134, region(base_layout, 134, 0, store)), (126, region(base_layout, 126, 0, store)),
               (67, region(base_layout, 67, 0, store)), (900, added.get("TopVia2", pya.Region())),
               (901, added.get("TopMetal1", pya.Region())), (902, added.get("TopMetal2", pya.Region()))]
    for number, shapes in sources:
        clipped = (shapes & frame).dup()
        clipped.flatten()
        target = picture_top.shapes(picture.layer(number, 0))
        for polygon in clipped.each():
            target.insert(polygon)
    picture_path = image.rsplit(".", 1)[0] + ".gds"
    picture.write(picture_path)
    view = pya.LayoutView()
    view.load_layout(picture_path, True)
    view.max_hier()
    view.clear_layers()
    # Later layers are drawn over earlier ones
    drawn = [
        ("Metal5", "67/0", "#d8c0e0"),
        ("TopMetal1", "126/0", "#e8b8b8"),
        ("TopMetal2", "134/0", "#c8c8c8"),
        ("new TopMetal1", "901/0", "#d02020"),
        ("new TopMetal2", "902/0", "#1060d0"),
        ("new TopVia2", "900/0", "#000000"),
    ]
    for label, source, colour in drawn:
        props = pya.LayerPropertiesNode()
        props.source = source + "@1"
        props.name = label
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    view.save_image(image, 900, 900)
    print(f"wrote {image}")

if unexpected:
    fail(f"FAIL eco_compare: {unexpected} layers changed outside the ECO's")
