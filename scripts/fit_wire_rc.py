#!/usr/bin/env python3
# Shapinsay-FGX wire RC fit

import argparse
import csv
import os
import re
import sys

import numpy

# Corner scales on capacitance, as the sign-off SPEF headers carry them
CORNERS = (("slow", 1.12), ("fast", 0.88))

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"FAIL fit_wire_rc: {message}")
    sys.exit(1)


def read_spef(path):
    """Each net's total capacitance (F) and summed resistance (ohm)."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                if cap_unit is None or res_unit is None:
                    fail(f"{path} has no *C_UNIT or *R_UNIT line ahead of its nets")
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*") and section == "names":
                words = line.split(maxsplit=1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
                else:
                    section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) >= 4:
                    nets[net][1] += float(words[3]) * res_unit
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def read_routed(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"{path} lists no routed nets")
    return rows


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient held at zero or above."""
    free = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        if free:
            solution[free] = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
        negative = [column for column in free if solution[column] < 0]
        if not negative:
            return solution
        free.remove(min(negative, key=lambda column: solution[column]))


def spread(fitted, matrix, target):
    residual = target - matrix @ fitted
    return 100.0 * numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(target)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC to extracted nets")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--steiner", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report")
    parser.add_argument("--root", help="folder that the header's file name is given from")
    parser.add_argument("--min-nets", type=int, default=200)
    parser.add_argument("--wire-basis", choices=("routed", "steiner"), default="routed",
                        help="fit set_wire_rc per micron of routed wire or of placement Steiner tree")
    options = parser.parse_args()

    routed = read_routed(options.routed)
    extracted = read_spef(options.extracted)
    steiner = read_spef(options.steiner)
    columns = list(routed[0].keys())[2:]
    cuts = [name for name in columns if re.match(r"(Cont|.*Via)", name)]
    metals = [name for name in columns if name not in cuts]
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    # Match the routed nets to the extraction and the estimate
    # A net missing from either SPEF is counted and stops the fit above one percent, because the SPEF
    # is then of another layout. A net without routed wire is left out.
    kinds = {"signal": [], "clock": []}
    missing = 0
    for row in routed:
        name = row["net"].replace("\\", "")
        if name not in extracted or name not in steiner:
            missing += 1
            continue
        wire = sum(float(row[metal]) for metal in metals)
        if wire <= 0 or extracted[name][0] <= 0:
            continue
        kinds[row["kind"]].append((row, extracted[name], steiner[name][0] * 1e12))
    say(f"matched {len(kinds['signal'])} signal and {len(kinds['clock'])} clock nets, {missing} not in both SPEFs")
    if missing > 0.01 * len(routed):
        fail(f"{missing} of {len(routed)} routed nets are missing from a SPEF")
    for kind, nets in kinds.items():
        if len(nets) < options.min_nets:
            fail(f"only {len(nets)} {kind} nets to fit, below {options.min_nets}")

    fits = {}
    for kind, nets in kinds.items():
        lengths = numpy.array([[float(row[metal]) for metal in metals] for row, _, _ in nets])
        vias = numpy.array([[float(row[cut]) for cut in cuts] for row, _, _ in nets])
        capacitance = numpy.array([total[0] for _, total, _ in nets]) * 1e15
        resistance = numpy.array([total[1] for _, total, _ in nets])
        tree = numpy.array([length for _, _, length in nets])
        wire = lengths.sum(axis=1)

        # Fit capacitance per layer, fF/um
        # Layers and cuts that carry less than half a percent of the wire or of the vias are left out,
        # because a few pin stubs cannot pin down their values.
        used = [index for index, metal in enumerate(metals) if lengths[:, index].sum() > 0.005 * wire.sum()]
        layer_cap = numpy.zeros(len(metals))
        layer_cap[used] = nonnegative_fit(lengths[:, used], capacitance)

        # Fit resistance per layer, ohm/um, and per cut, ohm
        used_cuts = [index for index, cut in enumerate(cuts) if vias[:, index].sum() > 0.005 * vias.sum()]
        basis = numpy.hstack([lengths[:, used], vias[:, used_cuts]])
        solved = nonnegative_fit(basis, resistance)
        layer_res = numpy.zeros(len(metals))
        layer_res[used] = solved[:len(used)]
        cut_res = numpy.zeros(len(cuts))
        cut_res[used_cuts] = solved[len(used):]

        # Fit one value per micron of routed wire and per micron of Steiner tree
        per_wire_cap = float(wire @ capacitance / (wire @ wire))
        per_wire_res = float(wire @ resistance / (wire @ wire))
        per_tree_cap = float(tree @ capacitance / (tree @ tree))
        per_tree_res = float(tree @ resistance / (tree @ tree))
        detour = float(tree @ wire / (tree @ tree))

        say(f"{kind}: {len(nets)} nets, {wire.sum():.0f} um routed, {tree.sum():.0f} um of Steiner tree, "
            f"routed/Steiner {wire.sum() / tree.sum():.3f} (least squares {detour:.3f})")
        for index in used:
            say(f"  {metals[index]}: {lengths[:, index].sum():.0f} um, {layer_cap[index]:.4f} fF/um, "
                f"{layer_res[index]:.4f} ohm/um")
        for index in used_cuts:
            say(f"  {cuts[index]}: {vias[:, index].sum():.0f} cuts, {cut_res[index]:.2f} ohm")
        say(f"  layer fit spread: capacitance {spread(layer_cap[used], lengths[:, used], capacitance):.1f}%, "
            f"resistance {spread(solved, basis, resistance):.1f}% rms of the mean net")
        say(f"  per routed um: {per_wire_cap:.4f} fF, {per_wire_res:.4f} ohm; "
            f"per Steiner um: {per_tree_cap:.4f} fF, {per_tree_res:.4f} ohm")
        if options.wire_basis == "steiner":
            per_wire_cap, per_wire_res = per_tree_cap, per_tree_res
        fits[kind] = dict(used=used, used_cuts=used_cuts, layer_cap=layer_cap, layer_res=layer_res,
                          cut_res=cut_res, per_wire_cap=per_wire_cap, per_wire_res=per_wire_res,
                          nets=len(nets))

    # Stop on a layer or cut that fits to zero, since the estimator would take it for a wire without RC
    signal = fits["signal"]
    for index in signal["used"]:
        if signal["layer_cap"][index] <= 0 or signal["layer_res"][index] <= 0:
            fail(f"{metals[index]} fits to zero")
    for index in signal["used_cuts"]:
        if signal["cut_res"][index] <= 0:
            fail(f"{cuts[index]} fits to zero")

    # Write the wire models in kohm and pF per micron
    clock = fits["clock"]
    source = os.path.relpath(options.extracted, options.root) if options.root else options.extracted
    basis = {"routed": "routed wire", "steiner": "placement Steiner tree"}[options.wire_basis]
    with open(options.output, "w") as stream:
        stream.write(f"# Generated by scripts/fit_wire_rc.tcl and scripts/fit_wire_rc.py from {source}, do not edit\n")
        stream.write(f"# Fitted over {signal['nets']} signal and {clock['nets']} clock nets, "
                     f"set_wire_rc per micron of {basis}\n")
        for corner, scale in CORNERS:
            stream.write(f"\n# {corner.capitalize()} corner, capacitance x{scale}\n")
            for index in signal["used"]:
                stream.write(f"set_layer_rc -corner {corner} -layer {metals[index]} "
                             f"-resistance {signal['layer_res'][index] * 1e-3:.5E} "
                             f"-capacitance {signal['layer_cap'][index] * scale * 1e-3:.5E}\n")
            for index in signal["used_cuts"]:
                stream.write(f"set_layer_rc -corner {corner} -via {cuts[index]} "
                             f"-resistance {signal['cut_res'][index] * 1e-3:.5E}\n")
            for kind in ("signal", "clock"):
                stream.write(f"set_wire_rc -corner {corner} -{kind} "
                             f"-resistance {fits[kind]['per_wire_res'] * 1e-3:.5E} "
                             f"-capacitance {fits[kind]['per_wire_cap'] * scale * 1e-3:.5E}\n")
    say(f"wrote {options.output}")

    if options.report:
        with open(options.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
