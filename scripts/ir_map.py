#!/usr/bin/env python3
# Shapinsay-FGX IR map helpers

import argparse
import csv
import os
import re
import sys
import tempfile

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.|\\\n)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def tokenize(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse(tokens):
    # Read a Liberty group body into (name, args, value, children) items
    items = []
    while True:
        name = next(tokens, None)
        if name is None or name == "}":
            return items
        following = next(tokens)
        if following == ":":
            value = next(tokens)
            if next(tokens) != ";":
                raise ValueError(f"expected ; after {name} : {value}")
            items.append((name, [], value.strip('"').replace("\\\n", ""), None))
            continue
        if following != "(":
            raise ValueError(f"unexpected {following} after {name}")
        args = []
        for token in tokens:
            if token == ")":
                break
            if token != ",":
                args.append(token.strip('"'))
        end = next(tokens)
        if end == "{":
            items.append((name, args, None, parse(tokens)))
        elif end == ";":
            items.append((name, args, None, None))
        else:
            raise ValueError(f"unexpected {end} after {name}({args})")


def groups(items, kind):
    return [item for item in items if item[0] == kind and item[3] is not None]


def attribute(items, name):
    for item in items:
        if item[0] == name and item[2] is not None:
            return item[2]
    return None


def verilog(expression):
    # Translate a Liberty boolean expression, where juxtaposed terms are ANDed
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            raise ValueError(f"cannot read expression {expression!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({disjunction()})"
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {expression!r}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in {expression!r}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def conjunction():
        result = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {primary()}"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"{result} ^ {conjunction()}"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {exclusive()}"
        return result

    result = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing {peek()!r} in {expression!r}")
    return result


def edge(expression, cell):
    # Asynchronous controls must be a single pin, active high or low
    match = re.fullmatch(r"!\s*(\w+)|(\w+)\s*'|(\w+)", expression.strip())
    if not match:
        raise ValueError(f"{cell}: asynchronous control {expression!r} is not a single pin")
    if match.group(1) or match.group(2):
        return f"negedge {match.group(1) or match.group(2)}"
    return f"posedge {match.group(3)}"


def model(name, body):
    if groups(body, "bus") or groups(body, "bundle"):
        raise ValueError(f"{name}: bus pins are not supported")
    ports = []
    lines = []
    for pin in groups(body, "pin"):
        direction = attribute(pin[3], "direction")
        if direction == "internal":
            continue
        for pin_name in pin[1]:
            ports.append(pin_name)
            lines.append(f"  {direction} wire {pin_name};")
    lines.insert(0, f"module {name} ({', '.join(ports)});")

    for flop in groups(body, "ff"):
        state, inverse = flop[1]
        clock = attribute(flop[3], "clocked_on").strip()
        clear = attribute(flop[3], "clear")
        preset = attribute(flop[3], "preset")
        if not re.fullmatch(r"\w+", clock):
            raise ValueError(f"{name}: clock {clock!r} is not a single pin")
        events = [f"posedge {clock}"]
        branches = []
        both = ""
        if clear and preset:
            both = f"({verilog(clear)}) & ({verilog(preset)})"
            level = attribute(flop[3], "clear_preset_var1")
            if level not in ("L", "H"):
                raise ValueError(f"{name}: clear_preset_var1 {level} is not supported")
            branches.append(f"if ({both}) {state} <= 1'b{int(level == 'H')};")
        if clear:
            events.append(edge(clear, name))
            branches.append(f"if ({verilog(clear)}) {state} <= 1'b0;")
        if preset:
            events.append(edge(preset, name))
            branches.append(f"if ({verilog(preset)}) {state} <= 1'b1;")
        branches.append(f"{state} <= {verilog(attribute(flop[3], 'next_state'))};")
        lines.append(f"  reg {state};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))
        inverse_value = f"~{state}"
        if both:
            level = attribute(flop[3], "clear_preset_var2")
            if level not in ("L", "H"):
                raise ValueError(f"{name}: clear_preset_var2 {level} is not supported")
            inverse_value = f"({both}) ? 1'b{int(level == 'H')} : ~{state}"
        lines.append(f"  wire {inverse} = {inverse_value};")

    for latch in groups(body, "latch"):
        state, inverse = latch[1]
        if attribute(latch[3], "clear") or attribute(latch[3], "preset"):
            raise ValueError(f"{name}: latch clear and preset are not supported")
        enable = verilog(attribute(latch[3], "enable"))
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if ({enable}) {state} = {verilog(attribute(latch[3], 'data_in'))};")
        lines.append(f"  wire {inverse} = ~{state};")

    for table in groups(body, "statetable"):
        inputs = table[1][0].split()
        nodes = table[1][1].split()
        if len(nodes) != 1:
            raise ValueError(f"{name}: statetable with {len(nodes)} nodes")
        branches = []
        for row in attribute(table[3], "table").split(","):
            levels, current, new = [part.split() for part in row.split(":")]
            if current != ["-"] or len(levels) != len(inputs) or len(new) != 1:
                raise ValueError(f"{name}: statetable row {row.strip()!r} is not supported")
            terms = [pin if level == "H" else f"~{pin}" for pin, level in zip(inputs, levels) if level != "-"]
            action = {"L": f"{nodes[0]} = 1'b0;", "H": f"{nodes[0]} = 1'b1;", "N": ";"}[new[0]]
            condition = " & ".join(terms) or "1'b1"
            branches.append(f"if ({condition}) {action}")
        lines.append(f"  reg {nodes[0]};")
        lines.append("  always_latch\n    " + "\n    else ".join(branches))

    for pin in groups(body, "pin"):
        direction = attribute(pin[3], "direction")
        function = attribute(pin[3], "function") or attribute(pin[3], "state_function")
        if direction in ("output", "inout") and function:
            for pin_name in pin[1]:
                lines.append(f"  assign {pin_name} = {verilog(function)};")
        elif direction == "output":
            raise ValueError(f"{name}: output {pin[1][0]} has no function")
    lines.append("endmodule")
    return "\n".join(lines)


def models(options):
    wanted = set(open(options.cells).read().split())
    found = {}
    for lib in options.libs:
        with open(lib) as file:
            library = parse(tokenize(file.read()))
        for group in groups(library, "library"):
            for cell in groups(group[3], "cell"):
                if cell[1][0] in wanted and cell[1][0] not in found:
                    found[cell[1][0]] = model(cell[1][0], cell[3])
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit(f"ir_map: no Liberty cell for {' '.join(missing)}")
    with open(options.out, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        for name in sorted(found):
            file.write(found[name] + "\n\n")
    print(f"ir_map: wrote {len(found)} zero-delay cell models to {options.out}")


def saif(options):
    # Keep the chip's scope and count the window from the start of tracing
    # Verilator writes DURATION from time zero and T0 likewise, whereas OpenSTA divides the toggle
    # counts and T1 by DURATION. The trace begins at the traffic, so DURATION becomes the window.
    # A signal that is high when tracing starts gains one toggle, which is negligible here.
    with open(options.trace) as file:
        text = file.read()
    match = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    if not match:
        sys.exit(f"ir_map: {options.trace} has no TIMESCALE")
    unit_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
    window = round((options.to_ns - options.from_ns) / unit_ns)
    start = text.find("(INSTANCE dut\n")
    if start < 0 or window <= 0:
        sys.exit(f"ir_map: {options.trace} has no dut scope or the window is empty")
    depth = 0
    end = None
    for position in range(start, len(text)):
        character = text[position]
        if text[position - 1] == "\\":
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                end = position + 1
                break
    if end is None:
        sys.exit(f"ir_map: the dut scope in {options.trace} is not closed")
    header = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {window})", text[:text.index(" (INSTANCE")])
    with open(options.out, "w") as file:
        file.write(header + text[start:end] + "\n)\n")
    print(f"ir_map: wrote {options.out}, {options.to_ns - options.from_ns:.0f} ns from {options.from_ns:.0f} ns")


def read_csv(path):
    with open(path) as file:
        return list(csv.DictReader(file))


def image(options):
    import klayout.db as kdb
    import klayout.lay as klay

    folder = options.folder
    outline = read_csv(os.path.join(folder, "outline.csv"))
    die = next(row for row in outline if row["kind"] == "die")
    width = float(die["x1_um"]) - float(die["x0_um"])
    height = float(die["y1_um"]) - float(die["y0_um"])
    hotspots = read_csv(os.path.join(folder, "hotspots.csv"))
    summary = {key: float(value) for key, value in (line.split() for line in open(os.path.join(folder, "summary.txt")))}
    supply = summary["supply_v"]
    rails = ("VDD", "VSS")

    # Bin each rail's drops into squares, keeping the worst
    step = 20.0
    bins = {}
    for rail in rails:
        bins[rail] = {}
        for row in read_csv(os.path.join(folder, f"{rail}.csv")):
            volts = float(row["Voltage"])
            drop = (supply - volts if rail == "VDD" else volts) * 1e3
            key = (int(float(row["X location"]) // step), int(float(row["Y location"]) // step))
            bins[rail][key] = max(drop, bins[rail].get(key, 0.0))
    top = max(max(values.values()) for values in bins.values())
    levels = 12

    picture = kdb.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("ir_map")
    heat = [picture.layer(10 + level, 0) for level in range(levels)]
    frames = picture.layer(1, 0)
    macros = picture.layer(2, 0)
    marks = picture.layer(3, 0)
    labels = picture.layer(4, 0)

    def box(layer, x0, y0, x1, y1):
        canvas.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def label(text, x, y):
        canvas.shapes(labels).insert(kdb.DText(text, kdb.DTrans(kdb.DVector(x, y))))

    # Draw a panel for each rail, side by side
    gap = 0.15 * width
    for panel, rail in enumerate(rails):
        offset = panel * (width + gap)
        for (column, row), drop in bins[rail].items():
            level = min(levels - 1, int(drop / top * levels))
            box(heat[level], offset + column * step, row * step, offset + (column + 1) * step, (row + 1) * step)
        for row in outline:
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            layer = macros if row["kind"] == "macro" else frames
            canvas.shapes(layer).insert(kdb.DPath([kdb.DPoint(offset + x0, y0), kdb.DPoint(offset + x1, y0),
                                                   kdb.DPoint(offset + x1, y1), kdb.DPoint(offset + x0, y1),
                                                   kdb.DPoint(offset + x0, y0)], 4.0))
        for source in open(os.path.join(folder, f"{rail}.vsrc")):
            x, y = (float(value) for value in source.split(",")[:2])
            box(marks, offset + x - 25, y - 25, offset + x + 25, y + 25)
        listed = 0
        for spot in hotspots:
            if spot["rail"] != rail:
                continue
            x, y = float(spot["x_um"]), float(spot["y_um"])
            x0, y0 = x - 50, y - 50
            canvas.shapes(marks).insert(kdb.DPath([kdb.DPoint(offset + x0, y0), kdb.DPoint(offset + x0 + 100, y0),
                                                   kdb.DPoint(offset + x0 + 100, y0 + 100), kdb.DPoint(offset + x0, y0 + 100),
                                                   kdb.DPoint(offset + x0, y0)], 6.0))
            label(spot["rank"], offset + x0 + 8, y0 + 60)
            label(f"{spot['rank']}: {spot['drop_mv']} mV at ({x:.0f}, {y:.0f}) um, "
                  f"{spot['macro_distance_um']} um from {spot['nearest_macro']}", offset, -450 - 45 * listed)
            listed += 1
        drop = summary[f"{rail}_drop_mv"]
        label(f"{rail} at {summary['scale']:g} times the workload's power: worst {drop:.2f} mV "
              f"({100 * drop / 1e3 / supply:.2f}% of {supply:g} V, limit {summary['limit_pct']:g}%)",
              offset, height + 120)

    # Draw the colour scale
    for level in range(levels):
        x = level * width / levels
        box(heat[level], x, -250, x + width / levels, -150)
    label("0 mV", 0, -300)
    label(f"{top:.2f} mV", width - 150, -300)
    label(f"core power {summary['core_power_mw']:.1f} mW at the workload, supply pads as black squares, "
          "hot spots as 100 um frames", width + gap, -200)

    with tempfile.TemporaryDirectory() as temporary:
        sketch = os.path.join(temporary, "ir_map.gds")
        picture.write(sketch)
        view = klay.LayoutView()
        view.load_layout(sketch, True)
        view.max_hier()
        view.clear_layers()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("text-visible", "true"), ("text-font", "0")):
            view.set_config(name, value)
        # Heat first, so that the outlines and marks are drawn over it
        styles = []
        for level in range(levels):
            share = level / (levels - 1)
            red = int(255 * min(1.0, 2 * share))
            blue = int(255 * min(1.0, 2 * (1 - share)))
            green = int(255 * (1 - abs(2 * share - 1)))
            styles.append((10 + level, (red << 16) | (green << 8) | blue, 0))
        styles += [(1, 0x000000, 1), (2, 0x404040, 1), (3, 0x000000, 0), (4, 0x000000, 0)]
        for number, color, dither in styles:
            properties = klay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = color
            properties.frame_color = color
            properties.text_color = color
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)
        view.zoom_box(kdb.DBox(-100, -850, 2 * width + gap + 100, height + 250))
        view.save_image(options.out, 1800, 1200)
    print(f"ir_map: wrote {options.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("models", help="zero-delay Verilog models of kit cells from Liberty")
    command.add_argument("--cells", required=True, help="file with the cell names")
    command.add_argument("--out", required=True)
    command.add_argument("libs", nargs="+")
    command = commands.add_parser("saif", help="the chip's activity over the trace window")
    command.add_argument("--from-ns", type=float, required=True)
    command.add_argument("--to-ns", type=float, required=True)
    command.add_argument("--out", required=True)
    command.add_argument("trace")
    command = commands.add_parser("image", help="picture of the drop on both rails")
    command.add_argument("--out", required=True)
    command.add_argument("folder")
    options = parser.parse_args()
    {"models": models, "saif": saif, "image": image}[options.command](options)


if __name__ == "__main__":
    main()
