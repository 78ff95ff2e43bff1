#!/usr/bin/env python3
"""Shapinsay-FGX IR ECO blocked-net search

usage: blocked_nets.py DEF BOXES [--margin DBU] [--via DBU] [--tags FILE]

BOXES has one new supply box a line (layer x0 y0 x1 y1 [tag], database units). Each signal net
whose wire, via or patch comes within the margin of a box on its layer is printed. A via counts as
a square on both of its layers, so the list errs on the side of more nets.
"""

import argparse
import collections
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# Routing widths of the kit's technology LEF, in nm
WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200, "TopMetal1": 1640, "TopMetal2": 2000}
TILE = 20000


def read_boxes(path):
    boxes = collections.defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) not in (5, 6) or fields[0] not in LAYERS:
                sys.exit(f"blocked_nets: {path}:{number}: not 'layer x0 y0 x1 y1 [tag]': {line.strip()}")
            layer, *coords = fields[:5]
            boxes[layer].append((*(int(value) for value in coords), fields[5] if len(fields) == 6 else str(number)))
    return boxes


def index(boxes, margin):
    """Boxes grown by the margin, filed under each tile that they touch."""
    tiles = collections.defaultdict(list)
    for layer, items in boxes.items():
        for x0, y0, x1, y1, tag in items:
            grown = (x0 - margin, y0 - margin, x1 + margin, y1 + margin, tag)
            for tx in range(grown[0] // TILE, grown[2] // TILE + 1):
                for ty in range(grown[1] // TILE, grown[3] // TILE + 1):
                    tiles[layer, tx, ty].append(grown)
    return tiles


def hits(tiles, layer, box):
    """The tags of the grown boxes that the box overlaps."""
    x0, y0, x1, y1 = box
    found = set()
    for tx in range(x0 // TILE, x1 // TILE + 1):
        for ty in range(y0 // TILE, y1 // TILE + 1):
            for gx0, gy0, gx1, gy1, tag in tiles.get((layer, tx, ty), ()):
                if x0 < gx1 and gx0 < x1 and y0 < gy1 and gy0 < y1:
                    found.add(tag)
    return found


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def shapes_of(statement, via_half):
    """The boxes of one routing statement: 'LAYER ( x y ) ( x y ) ...', with a via or RECT after it."""
    fields = statement.split(None, 1)
    if not fields or fields[0] not in LAYERS:
        return
    layer = fields[0]
    rest = fields[1] if len(fields) > 1 else ""
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
    if rect:
        rest = rest[:rect.start()]
    points = []
    for x, y in POINT.findall(rest):
        px = points[-1][0] if x == "*" else int(x)
        py = points[-1][1] if y == "*" else int(y)
        points.append((px, py))
    if not points:
        raise ValueError(f"no point in '{statement}'")
    half = WIDTH[layer] // 2
    if rect:
        dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
        x, y = points[0]
        yield layer, (x + dx0, y + dy0, x + dx1, y + dy1)
        return
    for (ax, ay), (bx, by) in zip(points, points[1:]):
        yield layer, (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
    tail = rest[rest.rfind(")") + 1:].split()
    if tail and tail[0] not in ("MASK",):
        # A via at the last point, on its own layer and the next one up
        x, y = points[-1]
        box = (x - via_half, y - via_half, x + via_half, y + via_half)
        yield layer, box
        above = LAYERS.index(layer) + 1
        if above < len(LAYERS):
            yield LAYERS[above], box
    elif len(points) == 1:
        x, y = points[0]
        yield layer, (x - half, y - half, x + half, y + half)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("boxes")
    parser.add_argument("--margin", type=int, default=500)
    parser.add_argument("--via", type=int, default=600, help="side of the square taken for a via")
    parser.add_argument("--tags", help="file for each blocked net with the tags of the boxes that it meets")
    args = parser.parse_args()
    tiles = index(read_boxes(args.boxes), args.margin)

    with open(args.def_path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"blocked_nets: {args.def_path} has no NETS section")
    section = text[start:end]
    count = int(re.match(r"\s*NETS\s+(\d+)", section).group(1))
    nets = section.split("\n    - ")[1:]
    if len(nets) != count:
        sys.exit(f"blocked_nets: {args.def_path} says {count} nets, {len(nets)} read")
    blocked = []
    tags_of = {}
    for net in nets:
        name = net.split(None, 1)[0]
        if "+ USE POWER" in net or "+ USE GROUND" in net or "ROUTED" not in net:
            continue
        routing = net[net.index("+ ROUTED") + len("+ ROUTED"):]
        routing = routing.rsplit(";", 1)[0]
        found = set()
        for statement in re.split(r"\bNEW\b", routing):
            statement = statement.strip()
            if not statement:
                continue
            try:
                for layer, box in shapes_of(statement, args.via // 2):
                    found |= hits(tiles, layer, box)
            except (ValueError, KeyError) as error:
                sys.exit(f"blocked_nets: net {name}: cannot read '{statement}': {error}")
        if found:
            blocked.append(name)
            tags_of[name] = sorted(found)
    for name in blocked:
        print(name)
    if args.tags:
        with open(args.tags, "w") as stream:
            for name in blocked:
                stream.write(f"{name} {' '.join(tags_of[name])}\n")
    print(f"blocked_nets: {len(blocked)} of {count} nets come within {args.margin} nm of a new box", file=sys.stderr)


if __name__ == "__main__":
    main()
