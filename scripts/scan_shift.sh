#!/usr/bin/env bash
# Scan shift run on the gate-level netlist
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/shapinsay/final/6_final.v}
chains=${2:-build/shapinsay/scan_chains.txt}
work=${3:-build/gate_checks/scan_shift}
seed=${SCAN_SHIFT_SEED:-1}
started=$SECONDS

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

source scripts/gate_models.sh

for file in "$netlist" "$chains"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work" || fail "cannot create $work"
echo "netlist $netlist"
echo "chains  $chains"

prepare_models "$work/models" > "$work/models.log" || fail "$(tail -1 "$work/models.log")"
cat "$work/models.log"
physical_models "$netlist" "$work/models" > "$work/physical.log" || fail "$(tail -1 "$work/physical.log")"
cat "$work/physical.log"

# Read the chain file and hold every flop in it against the netlist
echo "reading the chains"
python3 - "$netlist" "$chains" "$work" > "$work/chains.log" 2>&1 <<'PY'
import re, sys
netlist, chains, work = sys.argv[1:]

cells = {}
text = open(netlist).read()
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
    cells[match[2].lstrip("\\")] = match[1]

def fail(message):
    print(message)
    sys.exit(1)

chain_list, current, seen = [], None, set()
for number, line in enumerate(open(chains), 1):
    line = line.strip()
    if not line:
        continue
    header = re.fullmatch(r"chain (\d+) domain (\S+) length (\d+)", line)
    if header:
        current = {"index": int(header[1]), "domain": header[2], "length": int(header[3]), "flops": []}
        chain_list.append(current)
    elif current and re.fullmatch(r"\S+", line):
        name = line.replace("\\", "")
        if name in seen:
            fail(f"{chains}:{number}: {name} is listed twice")
        seen.add(name)
        cell = cells.get(name)
        if cell is None:
            fail(f"{chains}:{number}: {name} is not an instance of the netlist")
        if not cell.startswith("sg13g2_sdf"):
            fail(f"{chains}:{number}: {name} is a {cell}, not a scan flop")
        current["flops"].append(name)
    else:
        fail(f"{chains}:{number}: cannot read '{line}'")

if not chain_list:
    fail(f"{chains} holds no chain")
indices = [chain["index"] for chain in chain_list]
if len(set(indices)) != len(indices) or max(indices) > 15:
    fail(f"chain numbers {indices} are not distinct numbers from 0 to 15")
for chain in chain_list:
    if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
        fail(f"chain {chain['index']} gives length {chain['length']} and lists {len(chain['flops'])} flops")
    if any(len(name) > 256 for name in chain["flops"]):
        fail(f"chain {chain['index']} has an instance name longer than 256 characters")

scan_flops = sum(cell.startswith("sg13g2_sdf") for cell in cells.values())
for chain in chain_list:
    print(f"chain {chain['index']}: {chain['domain']}, {chain['length']} flops")
print(f"{len(chain_list)} chains hold {len(seen)} of the netlist's {scan_flops} scan flops")

def quoted(name):
    return '"' + name.replace('"', '\\"') + '"'

with open(f"{work}/chain_sizes.vh", "w") as out:
    out.write(f"  localparam integer CHAIN_COUNT = {len(chain_list)};\n")
    out.write(f"  localparam integer LONGEST = {max(chain['length'] for chain in chain_list)};\n")

with open(f"{work}/chain_flops.vh", "w") as out:
    out.write("  task load_chains;\n    begin\n")
    for chain in chain_list:
        k = chain["index"]
        out.write(f"      used[{k}] = 1'b1;\n      length[{k}] = {chain['length']};\n")
        out.write(f"      domain[{k}] = {quoted(chain['domain'])};\n")
    out.write("    end\n  endtask\n\n")
    out.write("  task check_flops(input integer cycle);\n    begin\n")
    for chain in chain_list:
        for position, name in enumerate(chain["flops"], 1):
            out.write(f"      check_flop({chain['index']}, {position}, cycle, dut.\\{name} .Q);\n")
    out.write("    end\n  endtask\n\n")
    out.write("  function [8*256:1] flop_name(input integer chain, input integer position);\n")
    out.write("    case (chain * 65536 + position)\n")
    for chain in chain_list:
        for position, name in enumerate(chain["flops"], 1):
            out.write(f"      {chain['index'] * 65536 + position}: flop_name = {quoted(name)};\n")
    out.write("      default: flop_name = \"unknown\";\n    endcase\n  endfunction\n")
PY
[ $? -eq 0 ] || fail "$(tail -1 "$work/chains.log")"
cat "$work/chains.log"

# Compile the bench with the netlist and the kit models
echo "compiling"
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -I "$work" \
    -o "$work/sim.vvp" tb/gate/scan_shift_tb.v "$netlist" $model_files $physical_files \
    > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"
check_compile_log "$work/compile.log" || fail "unexpected iverilog messages, see $work/compile.log"

# Run
echo "simulating"
timeout 3600 vvp -n "$work/sim.vvp" +seed=$seed 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "the simulation timed out after 3600 s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
echo "run time $((SECONDS - started)) s"

if grep -q '^BENCH FAIL' "$work/sim.log"; then
    fail "$(grep -m1 '^BENCH FAIL' "$work/sim.log" | sed 's/^BENCH FAIL //')"
elif grep -q '^BENCH PASS' "$work/sim.log"; then
    echo "PASS scan_shift"
else
    fail "the bench ended without a verdict"
fi
