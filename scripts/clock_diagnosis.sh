#!/usr/bin/env bash
# Shapinsay-FGX clock tree diagnosis against the CTS estimate
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "clock_diagnosis: error: $1"
    exit 1
}

# Check the inputs
db=${DIAG_DB:-}
cts_db=${DIAG_CTS_DB:-build/shapinsay/4_cts.odb}
out=${DIAG_OUT:-build/clock_diagnosis}
build=${DIAG_BUILD:-build/clock_diagnosis}
[ -n "$db" ] || fail "DIAG_DB names no database"
[ -f "$db" ] && [ -r "$db" ] || fail "cannot read the database $db"
[ -f "$cts_db" ] && [ -r "$cts_db" ] || fail "cannot read the CTS database $cts_db"
declare -A spefs=([slow]=${DIAG_SPEF_SLOW:-} [typ]=${DIAG_SPEF_TYP:-} [fast]=${DIAG_SPEF_FAST:-})
for corner in slow typ fast; do
    spef=${spefs[$corner]}
    if [ -n "$spef" ]; then
        [ -f "$spef" ] && [ -r "$spef" ] || fail "cannot read the $corner SPEF $spef"
        spefs[$corner]=$(realpath "$spef")
    fi
done
mkdir -p "$out"
out=$(realpath "$out")
db=$(realpath "$db")
cts_db=$(realpath "$cts_db")
echo "clock_diagnosis: $db against $cts_db into $out"

# Run one session for a corner and label
session() {
    local label=$1 corner=$2 design=$3 spef=$4
    DIAG_DB=$design DIAG_SPEF=$spef DIAG_CORNER=$corner DIAG_LABEL=$label DIAG_OUT=$out \
      make -s tcl SCRIPT=scripts/clock_diagnosis.tcl BUILD="$build" > "$out/$label.log" 2>&1
}

# Check a finished session and show its progress lines
check_session() {
    local label=$1 status=$2
    grep '^clock_diagnosis:' "$out/$label.log" | sed "s/^clock_diagnosis:/  $label:/"
    if [ "$status" -ne 0 ] || [ ! -s "$out/${label}_context.txt" ]; then
        grep -E '^(clock_diagnosis: error|\[ERROR|Error)' "$out/$label.log" | head -5
        fail "the $label session failed (see $out/$label.log)"
    fi
}

# Run the sessions two at a time
rm -f "$out"/*_context.txt
echo "clock_diagnosis: running the CTS estimate and the slow corner"
session cts slow "$cts_db" "" &
cts_job=$!
session slow slow "$db" "${spefs[slow]}"
slow_status=$?
wait $cts_job
cts_status=$?
check_session cts $cts_status
check_session slow $slow_status

echo "clock_diagnosis: running the typical and fast corners"
session typ typ "$db" "${spefs[typ]}" &
typ_job=$!
session fast fast "$db" "${spefs[fast]}"
fast_status=$?
wait $typ_job
typ_status=$?
check_session typ $typ_status
check_session fast $fast_status

# Join the sessions into the tables
echo "clock_diagnosis: joining the sessions"
python3 - "$out" <<'PYTHON' || fail "the join failed"
import csv
import os
import sys

out = sys.argv[1]


def read_tsv(name):
    with open(os.path.join(out, name), newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_context(label):
    with open(os.path.join(out, f"{label}_context.txt")) as handle:
        return dict(line.rstrip("\n").split("\t", 1) for line in handle)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def text_table(header, rows):
    widths = [len(title) for title in header]
    for row in rows:
        widths = [max(width, len(str(value))) for width, value in zip(widths, row)]
    lines = []
    for row in [header] + rows:
        fields = [str(row[0]).ljust(widths[0])]
        fields += [str(value).rjust(width) for width, value in zip(widths[1:], row[1:])]
        lines.append("  ".join(fields).rstrip())
        if row is header:
            lines.append("-" * len(lines[-1]))
    return "\n".join(lines)


def write_tsv(name, header, rows):
    with open(os.path.join(out, name), "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def figure(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


corners = ("slow", "typ", "fast")
context = {label: read_context(label) for label in ("cts",) + corners}
pins = {corner: {row["pin"]: row for row in read_tsv(f"{corner}_pins.tsv")} for corner in corners}
cts_pins = {row["pin"]: row for row in read_tsv("cts_pins.tsv")}
nets = {row["net"]: row for row in read_tsv("slow_nets.tsv")}
cts_nets = {row["net"]: row for row in read_tsv("cts_nets.tsv")}
sinks = sorted(((row["pin"], float(row["arrival_ns"])) for row in read_tsv("slow_sinks.tsv")), key=lambda entry: -entry[1])
cells = {row["instance"]: row for row in pins["slow"].values() if row["kind"] != "sink"}
report = []

# State the inputs
report.append(f"design: {context['slow']['design']}")
for corner in corners:
    report.append(f"{corner}: {context[corner]['parasitics']}, lengths {context[corner]['length_source']}")
report.append(f"reference: {context['cts']['design']} at slow, {context['cts']['parasitics']}, lengths {context['cts']['length_source']}")
length_notes = {
    "routed": "routed length is the sum of the dbWire segments (report_wire_length -detailed_route)",
    "global_route": "routed length is the global route of the stored guides (report_wire_length -global_route)",
    "steiner": "routed length is the placement estimate's Steiner length (wire cap over the model's cap per um)",
}
report.append(length_notes[context["slow"]["length_source"]])
report.append("estimated length is the CTS database's Steiner length of estimate_parasitics -placement, "
              "its wire cap over the fitted model's cap per um")
latest, earliest = sinks[0][1], sinks[-1][1]
report.append(f"core_clk at slow: insertion {latest:.3f} ns, skew {latest - earliest:.3f} ns over {len(sinks)} sinks")
report.append("")


# Trace a sink back to its pad
def tree_path(pin):
    row = pins["slow"].get(pin)
    if row is None:
        return []
    chain = []
    driver = row["driver"]
    while driver in cells:
        chain.append(driver)
        driver = cells[driver]["driver"]
    return list(reversed(chain))


# Table 1, latest and earliest sinks with their paths
chosen = [("latest", entry) for entry in sinks[:10]] + [("earliest", entry) for entry in reversed(sinks[-10:])]
path_names = {}
sink_rows = []
for side, (pin, arrival) in chosen:
    chain = tree_path(pin)
    key = tuple(chain)
    if chain and key not in path_names:
        path_names[key] = chr(ord("A") + len(path_names)) if len(path_names) < 26 else f"P{len(path_names)}"
    cts_arrival = number(cts_pins.get(pin, {}).get("arrival_ns", "-"))
    leaf = chain[-1] if chain else "-"
    sink_rows.append([side, pin, pins["slow"].get(pin, {}).get("cell", "-"), f"{arrival:.3f}", figure(cts_arrival, 3),
                      figure(None if cts_arrival is None else arrival - cts_arrival, 3), leaf,
                      path_names.get(key, "-")])
sink_header = ["side", "sink pin", "cell", "arrival ns", "cts ns", "delta ns", "leaf driver", "path"]
report.append("Table 1a. core_clk latest and earliest sinks at slow")
report.append(text_table(sink_header, sink_rows))
write_tsv("table1_sinks.tsv", sink_header, sink_rows)
report.append("")

path_header = ["path", "stage", "instance", "cell", "tree level", "arrival ns", "cts ns", "delta ns", "slew ps", "cts slew ps", "output net"]
path_rows = []
path_text_rows = []
path_nets = {}
earlier = []
for chain, name in path_names.items():
    shared, shared_with = 0, None
    for other_chain, other_name in earlier:
        common = next((index for index, (mine, theirs) in enumerate(zip(chain, other_chain)) if mine != theirs),
                      min(len(chain), len(other_chain)))
        if common > shared:
            shared, shared_with = common, other_name
    earlier.append((chain, name))
    if shared:
        path_text_rows.append([name, f"0-{shared - 1}", f"as path {shared_with}"] + [""] * 8)
    for stage, instance in enumerate(chain):
        row = cells[instance]
        cts_row = cts_pins.get(row["pin"], {})
        arrival = number(row["arrival_ns"])
        cts_arrival = number(cts_row.get("arrival_ns", "-"))
        successor = chain[stage + 1] if stage + 1 < len(chain) else None
        if successor:
            output = cells[successor]["net"]
        else:
            output = next((pins["slow"][pin]["net"] for side, (pin, _) in chosen if tuple(tree_path(pin)) == chain), "-")
        path_nets.setdefault(output, []).append(name)
        delta = None if arrival is None or cts_arrival is None else arrival - cts_arrival
        path_rows.append([name, stage, instance, row["cell"], row["level"], figure(arrival, 3), figure(cts_arrival, 3),
                          figure(delta, 3), row["slew_ps"], cts_row.get("slew_ps", "new"), output])
        if stage >= shared:
            path_text_rows.append(path_rows[-1])
report.append("Table 1b. tree paths from the pad, arrival and slew at each stage's clock input, slow")
report.append(text_table(path_header, path_text_rows))
write_tsv("table1_paths.tsv", path_header, path_rows)
report.append("")

net_header = ["net", "driver", "cell", "tree level", "loads", "est cap pF", "est um", "cap pF", "um", "cap delta pF",
              "detour", "paths"]
net_rows = []
for name, on_paths in path_nets.items():
    row = nets.get(name)
    if row is None:
        continue
    cts_row = cts_nets.get(name)
    cap, length = number(row["wire_cap_pf"]), number(row["length_um"])
    if cts_row is None:
        est_cap = est_length = None
    else:
        est_cap, est_length = number(cts_row["wire_cap_pf"]), number(cts_row["length_um"])
    delta = None if est_cap is None or cap is None else cap - est_cap
    detour = None if not est_length or length is None else length / est_length
    net_rows.append([name, row["driver"], row["cell"], row["level"], row["loads"],
                     "new" if cts_row is None else figure(est_cap, 4), "new" if cts_row is None else figure(est_length, 1),
                     figure(cap, 4), figure(length, 1), figure(delta, 4), figure(detour, 2), "".join(sorted(set(on_paths)))])
net_rows.sort(key=lambda row: (row[5] != "new", -abs(number(row[9]) or 0.0)))
shown = [row for row in net_rows if row[5] == "new" or (number(row[9]) is not None)][:15]
report.append(f"Table 1c. nets on these paths, largest wire cap change from the CTS estimate first ({len(shown)} of {len(net_rows)})")
report.append(text_table(net_header, shown))
write_tsv("table1_nets.tsv", net_header, net_rows)
report.append("")

# Table 2, tree pins over 100 ps at typ
slew_header = ["pin", "cell", "tree", "tree level", "typ ps", "slow ps", "fast ps"]
slew_rows = []
for pin, row in pins["typ"].items():
    slew = number(row["slew_ps"])
    if slew is None or slew <= 100:
        continue
    slew_rows.append([pin, row["cell"], row["tree"], row["level"], row["slew_ps"],
                      pins["slow"].get(pin, {}).get("slew_ps", "-"), pins["fast"].get(pin, {}).get("slew_ps", "-")])
slew_rows.sort(key=lambda row: -float(row[4]))
report.append(f"Table 2. clock tree pins over 100 ps at typ ({len(slew_rows)} pins)")
report.append(text_table(slew_header, slew_rows))
write_tsv("table2_slews.tsv", slew_header, slew_rows)
report.append("")

# Summary by tree level
levels = {}
for pin, row in pins["slow"].items():
    entry = levels.setdefault((row["tree"], row["level"]), {"pins": 0, "arrivals": [], **{corner: [] for corner in corners}})
    entry["pins"] += 1
    arrival = number(row["arrival_ns"])
    if arrival is not None:
        entry["arrivals"].append(arrival)
    for corner in corners:
        slew = number(pins[corner].get(pin, {}).get("slew_ps", "-"))
        if slew is not None:
            entry[corner].append(slew)
level_header = ["tree", "tree level", "pins", "worst slew slow ps", "typ ps", "fast ps", "latest ns", "earliest ns"]
level_rows = []
for (tree, level), entry in levels.items():
    level_rows.append([tree, level, entry["pins"]] + [figure(max(entry[corner], default=None), 1) for corner in corners]
                      + [figure(max(entry["arrivals"], default=None), 3), figure(min(entry["arrivals"], default=None), 3)])
report.append("Summary by tree level, arrivals at slow")
report.append(text_table(level_header, level_rows))
write_tsv("levels.tsv", level_header, level_rows)

with open(os.path.join(out, "report.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
PYTHON
echo "clock_diagnosis: wrote $out/report.txt and its tables as TSV"
