#!/usr/bin/env python3
# Shapinsay-FGX power-virus report

import argparse
import collections
import csv
import json
import os
import re
import sys

SCOPE = re.compile(r"^    \(INSTANCE (\S+)$")
NET = re.compile(r"^      \((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
UNITS = re.compile(r"^u_core\.(u_[a-z0-9_]+)\.")
CLOCK = re.compile(r"^(clk_trunk_|clk_split_|clkbuf_|clkload)")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
UNITS_PER_MW = 1e3
MAX_CYCLES = 50000
MIN_ANNOTATED_PCT = 95.0
MACRO_COUNT = 8
MIN_HIT_SHARE = 0.95
ODU_WORDS = 7648
ODU_PAYLOAD = 7616
FG_WORDS = 257
POSITIONS = 256


def read_tsv(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def saif_header(text):
    unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not unit or not duration:
        sys.exit("virus_report: the trace has no TIMESCALE or DURATION")
    unit_ns = int(unit.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[unit.group(2)]
    return unit_ns, int(duration.group(1)) * unit_ns


def macros(options):
    # Take the toggles of every macro pin from the macro's own scope in the trace
    with open(options.saif) as file:
        text = file.read()
    unit_ns, duration_ns = saif_header(text)
    rows = []
    scope = None
    for line in text.splitlines():
        match = SCOPE.match(line)
        if match:
            scope = match.group(1).replace("\\", "")
            continue
        match = NET.match(line)
        if match and scope and scope.endswith(".u_sram"):
            pin = match.group(1).replace("\\", "")
            rows.append((scope, pin, int(match.group(4)), int(match.group(3)) * unit_ns))
    if not rows:
        sys.exit(f"virus_report: {options.saif} has no macro scope")
    with open(os.path.join(options.out, "macro_saif.tsv"), "w") as file:
        file.write("macro\tpin\ttoggles\thigh_ns\n")
        for scope, pin, toggles, high_ns in rows:
            file.write(f"{scope}\t{pin}\t{toggles}\t{high_ns:.3f}\n")
    count = len({row[0] for row in rows})
    print(f"virus_report: {len(rows)} pins of {count} macros over {duration_ns:.0f} ns of trace")


def port_group(pin):
    # Name the port and group of a macro pin
    match = re.match(r"([AB])_(\w+?)(\[\d+\])?$", pin)
    if not match:
        return None, "other"
    port, name = match.group(1), match.group(2)
    if name.startswith("BIST") or name == "DLY":
        return port, "test"
    return port, {"ADDR": "address", "DIN": "data in", "DOUT": "data out", "MEN": "enables", "WEN": "enables",
                  "REN": "enables", "CLK": "clock", "BM": "write mask"}.get(name, "other")


def unit_of(name, kind, named_unit):
    if name.startswith("u_pads.") or kind.startswith("pad"):
        return "pads"
    if CLOCK.match(name):
        return "clock network"
    match = UNITS.match(name)
    if match:
        return match.group(1)
    return named_unit.get(name, "unassigned")


def assign_units(instances):
    # Give each unnamed cell the unit of the first named instance that it feeds
    loads = {row["instance"]: row["loads"].split() for row in instances}
    named = {}
    for row in instances:
        match = UNITS.match(row["instance"])
        if match:
            named[row["instance"]] = match.group(1)
    found = {}
    for row in instances:
        name = row["instance"]
        if name in named or CLOCK.match(name):
            continue
        seen = {name}
        frontier = [name]
        unit = None
        for _ in range(40):
            following = []
            for item in frontier:
                for load in loads.get(item, ()):
                    if load in named:
                        unit = named[load]
                        break
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
                if unit:
                    break
            if unit or not following:
                break
            frontier = following
        if unit:
            found[name] = unit
    return found


def report(options):
    folder = options.dir
    design = json.load(open(options.design))
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    core_ns = periods["core_clk"]
    line_ns = periods["rx_clk"]
    with open(options.saif) as file:
        _, duration_ns = saif_header(file.read(4096))
    cycles = duration_ns / core_ns
    failures = []
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    # Read the bench's own figures for the traffic
    log = open(options.log).read()
    figure = re.search(r"^FIGURE cycles (\d+)$", log, re.M)
    hits = re.search(r"^summary: (\d+) receive hits, (\d+) transmit hits", log, re.M)
    window = re.search(r"^ir_map: window ([0-9.]+) ns to ([0-9.]+) ns$", log, re.M)
    if "BENCH PASS" not in log or not figure or not hits or not window:
        failures.append(f"{options.log} lacks BENCH PASS, FIGURE cycles, the hit summary or the trace window")
        figure_cycles = 0
    else:
        figure_cycles = int(figure.group(1))
    say("Power-virus activity")
    say(f"trace {duration_ns:.0f} ns, {cycles:.0f} core cycles at {core_ns} ns; the bench counts {figure_cycles} "
        f"cycles from the start of traffic (limit {MAX_CYCLES})")
    if cycles > MAX_CYCLES + 0.5 or figure_cycles > MAX_CYCLES:
        failures.append(f"the run is {max(cycles, figure_cycles):.0f} core cycles, over {MAX_CYCLES}")
    if hits and window:
        window_ns = float(window.group(2)) - float(window.group(1))
        positions = window_ns / line_ns * (ODU_PAYLOAD / ODU_WORDS) * (POSITIONS / FG_WORDS)
        multiframes = window_ns / line_ns * (ODU_PAYLOAD / ODU_WORDS) / (8 * FG_WORDS)
        say(f"receive hits {hits.group(1)} and transmit hits {hits.group(2)} against {positions:.0f} calendar "
            f"positions that the line carries at {1e3 / line_ns:.0f} MHz in the window of {multiframes:.1f} "
            f"multiframes ({100 * int(hits.group(1)) / positions:.1f}% and {100 * int(hits.group(2)) / positions:.1f}%)")
        for direction, count in (("receive", int(hits.group(1))), ("transmit", int(hits.group(2)))):
            if count < MIN_HIT_SHARE * positions:
                failures.append(f"{direction} hits are {100 * count / positions:.1f}% of the positions, "
                                f"under {100 * MIN_HIT_SHARE:.0f}%")

    # Judge the macro port groups
    drivers = {(row["macro"], row["pin"]): row for row in read_tsv(os.path.join(folder, "macro_pins.tsv"))}
    traced = read_tsv(os.path.join(folder, "macro_saif.tsv"))
    groups = collections.OrderedDict()
    for row in traced:
        port, group = port_group(row["pin"])
        if port is None:
            continue
        key = (row["macro"], port, group)
        entry = groups.setdefault(key, {"pins": 0, "judged": 0, "toggling": 0, "toggles": 0, "silent": []})
        entry["pins"] += 1
        pin = drivers.get((row["macro"], row["pin"]))
        toggles = int(row["toggles"])
        if pin is None or pin["net"] == "-":
            continue
        if pin["direction"] == "input" and pin["driver"] in TIES + ("port",):
            continue
        if group == "data out":
            enable = drivers.get((row["macro"], f"{port}_REN"))
            if enable is None or enable["driver"] in TIES:
                continue
        entry["judged"] += 1
        entry["toggles"] += toggles
        # A pin that is high when tracing starts gains one toggle, so one toggle is no activity.
        if toggles > 1:
            entry["toggling"] += 1
        else:
            entry["silent"].append(row["pin"])
    macro_names = sorted({key[0] for key in groups})
    if len(macro_names) != MACRO_COUNT:
        failures.append(f"the trace holds {len(macro_names)} macros, not {MACRO_COUNT}")
    say()
    say("Macro ports: toggles per pin and core cycle over the pins that logic drives")
    say(f"{'macro':<24} {'port':<4} {'group':<10} {'pins':>5} {'driven':>6} {'toggling':>8} {'per cycle':>9}")
    for (macro, port, group), entry in groups.items():
        if group in ("test", "other"):
            continue
        short = macro.replace("u_core.", "").replace(".u_sram", "")
        if entry["judged"] == 0:
            rate = "tied"
        else:
            rate = f"{entry['toggles'] / entry['judged'] / cycles:.4f}"
        say(f"{short:<24} {port:<4} {group:<10} {entry['pins']:>5} {entry['judged']:>6} {entry['toggling']:>8} {rate:>9}")
        if entry["judged"] and entry["toggling"] == 0:
            failures.append(f"{short} port {port} {group} never toggles")
        elif entry["silent"]:
            say(f"{'':<24} silent: {' '.join(entry['silent'])}")
    test_toggles = sum(entry["toggles"] for key, entry in groups.items() if key[2] == "test")
    say(f"BIST ports and delay pins are not judged: the workload runs in functional mode with the BIST clock "
        f"gated off ({test_toggles} toggles on the driven ones). Tied inputs and the read data of ports "
        "whose read enable is tied are not judged either.")

    # Count the annotated pins
    # Pins of a running clock take the clock's waveform in OpenSTA in place of the trace's toggles,
    # which agree with it, so they count as annotated. The BIST clock is gated off and keeps the trace.
    origins = {row["origin"]: int(row["pins"]) for row in read_tsv(os.path.join(folder, "origins.tsv"))}
    total = sum(origins.values())
    traced_pins = origins.get("saif", 0) + origins.get("user", 0)
    annotated = traced_pins + origins.get("clock", 0)
    share = 100.0 * annotated / total if total else 0.0
    say()
    say(f"annotated pins: {annotated} of {total} connected pins ({share:.2f}%, limit {MIN_ANNOTATED_PCT:g}%), "
        f"{traced_pins} from the trace and {origins.get('clock', 0)} from the clock definitions; "
        + ", ".join(f"{origin} {count}" for origin, count in sorted(origins.items()) if origin not in ("saif", "user", "clock")))
    if share < MIN_ANNOTATED_PCT:
        failures.append(f"only {share:.2f}% of the pins take their activity from the trace or a clock")
    kinds = collections.Counter()
    for row in read_tsv(os.path.join(folder, "other_origins.tsv")):
        if row["origin"] == "unknown":
            port = re.sub(r"\[.*", "", row["pin"].rsplit("/", 1)[-1])
            kinds[f"{row['cell']}/{port}"] += 1
    if kinds:
        say("without activity: " + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common(8)))

    # Add up power and activity by unit
    instances = read_tsv(os.path.join(folder, "instances.tsv"))
    found = assign_units(instances)
    units = collections.OrderedDict()
    for row in instances:
        name = row["instance"]
        unit = unit_of(name, row["kind"], found)
        entry = units.setdefault(unit, {"cells": 0, "named": 0, "named_toggles": 0.0, "toggles": 0.0,
                                        "pins": 0, "silent": 0, "power": [0.0] * 4})
        if float(row["total_w"]) == 0.0 and int(row["pins"]) == 0:
            continue
        entry["cells"] += 1
        entry["toggles"] += float(row["pin_toggles_per_s"])
        entry["pins"] += int(row["pins"])
        entry["silent"] += int(row["silent_pins"])
        if UNITS.match(name):
            entry["named"] += 1
            entry["named_toggles"] += float(row["pin_toggles_per_s"])
        for index, field in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
            entry["power"][index] += float(row[field])
    power = {row["group"]: row for row in read_tsv(os.path.join(folder, "power.tsv"))}
    design_w = float(power["total"]["total_w"])
    summed_w = sum(entry["power"][3] for entry in units.values())
    say()
    say("Power at the typical corner (1.20 V, 25 C) with the trace's activity, by unit; unnamed cells go to the "
        "unit of the first named instance that they feed")
    say(f"{'unit':<16} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6} "
        f"{'toggles/cycle':>13} {'silent pins':>11}")
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["power"][3]):
        if entry["cells"] == 0:
            continue
        internal, switching, leakage, total_w = (value * UNITS_PER_MW for value in entry["power"])
        silent = 100.0 * entry["silent"] / entry["pins"] if entry["pins"] else 0.0
        say(f"{unit:<16} {entry['cells']:>6} {internal:>9.3f} {switching:>9.3f} {leakage:>8.4f} {total_w:>9.3f} "
            f"{100 * entry['power'][3] / design_w:>5.1f}% {entry['toggles'] * core_ns * 1e-9:>13.1f} {silent:>10.1f}%")
        if unit.startswith("u_") and entry["named"] and entry["named_toggles"] == 0.0:
            failures.append(f"unit {unit} shows no activity")
    say(f"total {design_w * UNITS_PER_MW:.3f} mW by report_power (core "
        f"{(design_w - float(power['pad']['total_w'])) * UNITS_PER_MW:.3f} mW, pads "
        f"{float(power['pad']['total_w']) * UNITS_PER_MW:.3f} mW), {summed_w * UNITS_PER_MW:.3f} mW summed by unit")
    if abs(summed_w - design_w) > 0.01 * design_w:
        failures.append(f"the units add up to {summed_w * UNITS_PER_MW:.3f} mW, not the {design_w * UNITS_PER_MW:.3f} mW of report_power")

    # Estimate the switching power that the macro outputs' nets miss
    # OpenSTA gives a macro's output pins no activity, whether from the trace or set by hand, so
    # their nets switch at no power. The trace's own toggles give the estimate.
    supply = 1.2
    missing_w = 0.0
    toggles = {(row["macro"], row["pin"]): int(row["toggles"]) for row in traced}
    for (macro, pin), row in drivers.items():
        if row["direction"] == "output" and row["origin"] not in ("saif", "user"):
            missing_w += 0.5 * float(row["net_f"]) * supply ** 2 * toggles.get((macro, pin), 0) / (duration_ns * 1e-9)
    say(f"not in the total: about {missing_w * UNITS_PER_MW:.3f} mW of switching on the macro output nets, "
        "whose pins OpenSTA leaves without activity")

    # Say which figures rest on the macro model
    macro_w = float(power["macro"]["total_w"])
    say()
    say(f"Estimates: the macro power ({macro_w * UNITS_PER_MW:.3f} mW as read, "
        f"{100 * macro_w / design_w:.1f}% of the total) comes from the SRAM Liberty's scalar energies, one per clock "
        "edge for each state of the enables and one per input toggle, without slew, load or data dependence and "
        "with VDD and VDDARRAY lumped. OpenSTA takes the probability of each enable state from the pins' duty "
        "cycles as if the enables were independent, whereas MEN, WEN and REN of a port switch together. The "
        "kit characterizes these energies at its typical, slow and fast corners alike, so the typical figures are "
        "not extrapolated, but the macro units' totals above and the IR map's macro currents are estimates.")

    say()
    if failures:
        for failure in failures:
            say(f"FAIL: {failure}")
    else:
        say("pass: both directions at line rate, every driven macro port group and every unit toggles, "
            f"{share:.2f}% of the pins annotated, {max(cycles, figure_cycles):.0f} core cycles")
    with open(os.path.join(folder, "report.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("macros", help="macro pin toggles from the trace")
    command.add_argument("--saif", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("report", help="judge the activity and write the report")
    command.add_argument("--saif", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--design", default="design.json")
    command.add_argument("dir")
    options = parser.parse_args()
    if options.command == "macros":
        macros(options)
        return 0
    return report(options)


if __name__ == "__main__":
    sys.exit(main())
