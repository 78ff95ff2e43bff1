#!/usr/bin/env bash
# Scan shift run on good chains and on copies with two scan inputs swapped
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/scan_shift
netlist=${1:-build/shapinsay/final/6_final.v}
chains=${2:-build/shapinsay/scan_chains.txt}
work=build/tests/scan_shift
mkdir -p "$work"

# Swap the scan inputs of two flops in one chain and write the copy
swap_scan_inputs() {
    python3 - "$@" <<'PY'
import re, sys
source, chains, chain, first, second, target = sys.argv[1:]
flops, current = {}, None
for line in open(chains):
    line = line.strip()
    header = re.fullmatch(r"chain (\d+) domain \S+ length \d+", line)
    if header:
        current = header[1]
        flops[current] = []
    elif line:
        flops[current].append(line.replace("\\", ""))
names = [flops[chain][int(first) - 1], flops[chain][int(second) - 1]]

text = open(source).read()
statements = {m[2].lstrip("\\"): m for m in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)}
pattern = r"\.SCD\s*\(([^()]*)\)"
inputs = [re.search(pattern, statements[name][3])[1] for name in names]
print(f"chain {chain}: {names[0]} now takes {inputs[1].strip()}, {names[1]} takes {inputs[0].strip()}")
edits = sorted(((statements[name], inputs[1 - index]) for index, name in enumerate(names)),
               key=lambda edit: edit[0].start(), reverse=True)
for statement, scan_input in edits:
    body = re.sub(pattern, lambda match: f".SCD({scan_input})", statement[3])
    text = text[:statement.start(3)] + body + text[statement.end(3):]
open(target, "w").write(text)
PY
}

# Run the check on one input and compare its last line
expect() {
    local label=$1 line=$2
    shift 2
    scripts/scan_shift.sh "$@" "$work/$label" > "$work/$label.log" 2>&1
    echo "$label: $(tail -1 "$work/$label.log")"
    if [ "$(tail -1 "$work/$label.log")" != "$line" ]; then
        echo "FAIL: $label should end with '$line' (see $work/$label.log)"
        exit 1
    fi
}

# Small stitched chip, good and with positions 2 and 4 of chain 0 swapped
stitched=$case_dir/stitched_chip.v
stitched_chains=$case_dir/stitched_chains.txt
expect stitched "PASS scan_shift" "$stitched" "$stitched_chains"
swap_scan_inputs "$stitched" "$stitched_chains" 0 2 4 "$work/stitched_swapped.v" || exit 1
expect stitched_swapped \
    "FAIL scan_shift: chain 0 is 3 flops long between rx_data[0] and tx_data[0], the chain file gives 5" \
    "$work/stitched_swapped.v" "$stitched_chains"

# Chain file one flop short of the netlist's chain 1
sed '/^chain 1 /,$ { s/length 4/length 3/; /line_q\[3\]/d }' "$stitched_chains" > "$work/short_chains.txt"
expect short_chain \
    "FAIL scan_shift: chain 1 is 4 flops long between rx_data[1] and tx_data[1], the chain file gives 3" \
    "$stitched" "$work/short_chains.txt"

# Flow's netlist, good and with two flops ten places apart swapped in the middle of its longest chain
for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
read -r chain length < <(awk '/^chain /{ if ($6 > best) { best = $6; chain = $2 } } END { print chain, best }' "$chains")
if [ "${length:-0}" -lt 24 ]; then
    echo "FAIL: no chain of $chains is long enough to swap flops ten places apart"
    exit 1
fi
first=$((length / 2))
expect flow "PASS scan_shift" "$netlist" "$chains"
swap_scan_inputs "$netlist" "$chains" "$chain" $first $((first + 10)) "$work/flow_swapped.v" || exit 1
expect flow_swapped \
    "FAIL scan_shift: chain $chain is $((length - 10)) flops long between rx_data[$chain] and tx_data[$chain], the chain file gives $length" \
    "$work/flow_swapped.v" "$chains"
echo "pass: swapped scan inputs and a wrong chain length fail the scan shift check"
