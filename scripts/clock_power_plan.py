#!/usr/bin/env python3
# Shapinsay-FGX clock network power plan

import os
import re
import sys

VOLTS = 1.2
INPUT_SLEW_NS = 0.0966

# Planned levels
# Counts, loads per buffer and wire per buffer are release 1.2's, from the clock network report of
# its final database (typical corner, extracted wires). Only the cells change, and with them the
# input capacitance that each level presents to the level above. Frequencies are the workload's,
# with the BIST clock gate held off.
REGISTER_PIN_FF = 2.94
PLAN = [
    # group, count, cell, mean loads, load cell or "register", wire fF per buffer, MHz
    ("trunk and hub branches", 31, "sg13g2_buf_16", 1.2, "sg13g2_buf_16", 23.4, 140),
    ("tap roots", 8, "sg13g2_buf_8", 2.5, "sg13g2_buf_4", 12.3, 140),
    ("tree levels", 145, "sg13g2_buf_4", 3.9, "sg13g2_buf_4", 25.0, 140),
    ("tree leaves", 445, "sg13g2_buf_2", 7.0, "register", 13.9, 140),
    ("far sinks", 9, "sg13g2_buf_4", 1.3, "register", 7.0, 140),
    ("line clock levels", 40, "sg13g2_buf_4", 2.5, "sg13g2_buf_4", 25.0, 100),
    ("line clock leaves", 52, "sg13g2_buf_2", 6.8, "register", 15.0, 100),
    ("SPI clock", 25, "sg13g2_buf_4", 4.8, "register", 11.0, 19),
]


def liberty_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.find('cell (%s)' % name)
        if start < 0:
            start = text.find('cell ("%s")' % name)
        if start < 0:
            sys.exit("FAIL clock_power_plan: %s is not in %s" % (name, path))
        body = text[start:text.find("\n  cell (", start + 10)]
        capacitance = re.search(r'pin \("?A"?\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)', body)
        tables = {}
        for kind in ("rise_power", "fall_power"):
            match = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\(([^;]+)\);', body)
            if not match or not capacitance:
                sys.exit("FAIL clock_power_plan: cannot read %s of %s" % (kind, name))
            slews = [float(value) for value in match.group(1).split(",")]
            loads = [float(value) for value in match.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
            tables[kind] = (slews, loads, rows)
        cells[name] = (float(capacitance.group(1)), tables)
    return cells


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for k in range(len(axis) - 1):
            if value <= axis[k + 1]:
                return k
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * tl
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * tl
    return low + (high - low) * ts


def main():
    library = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"), "lib",
                           "sg13g2_stdcell_typ_1p20V_25C.lib")
    if len(sys.argv) > 1:
        library = sys.argv[1]
    if not os.path.isfile(library):
        sys.exit("FAIL clock_power_plan: no Liberty at %s" % library)
    names = sorted({row[2] for row in PLAN} | {row[4] for row in PLAN if row[4] != "register"})
    cells = liberty_cells(library, names)
    print("planned clock network power at the typical corner, %.2f V, input slew %.4f ns" % (VOLTS, INPUT_SLEW_NS))
    print("%-24s %5s %-14s %8s %9s %9s %9s" % ("group", "count", "cell", "load fF", "intern mW", "switch mW", "total mW"))
    total = 0.0
    for group, count, cell, loads, load_cell, wire, mhz in PLAN:
        pin = REGISTER_PIN_FF if load_cell == "register" else cells[load_cell][0] * 1000.0
        load = loads * pin + wire
        tables = cells[cell][1]
        energy_pj = lookup(tables["rise_power"], INPUT_SLEW_NS, load / 1000.0) + lookup(tables["fall_power"], INPUT_SLEW_NS, load / 1000.0)
        internal = count * energy_pj * 1e-12 * mhz * 1e6 * 1e3
        switching = count * load * 1e-15 * VOLTS ** 2 * mhz * 1e6 * 1e3
        total += internal + switching
        print("%-24s %5d %-14s %8.1f %9.3f %9.3f %9.3f" % (group, count, cell, load, internal, switching, internal + switching))
    print("planned clock network total: %.2f mW" % total)


if __name__ == "__main__":
    main()
