#!/usr/bin/env bash
# Four-state run on the netlist and on a copy whose tx_frame register has no reset
set -uo pipefail
cd "$(dirname "$0")/../../.."
netlist=${1:-build/shapinsay/final/6_final.v}
work=build/tests/four_state
mkdir -p "$work"

if [ ! -f "$netlist" ]; then
    echo "FAIL: $netlist is missing"
    exit 1
fi

# Tie RESET_B of the flop behind the tx_frame pad high
echo "writing $work/no_reset.v"
python3 - "$netlist" "$work/no_reset.v" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
statements = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))

def pins(statement):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", statement[3])}

drivers = {}
for statement in statements:
    for pin, net in pins(statement).items():
        if pin in ("X", "Q", "Q_N"):
            drivers[net] = (statement, pin)

pads = [s for s in statements if s[2].lstrip("\\") == "u_pads.u_pad_tx_frame"]
if len(pads) != 1:
    sys.exit("the tx_frame pad is not in the netlist")
net = pins(pads[0])["c2p"]
while True:
    if net not in drivers:
        sys.exit(f"nothing drives {net}")
    statement, pin = drivers[net]
    if statement[1].startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        print(f"through {statement[1]} {statement[2].lstrip(chr(92))}")
        net = pins(statement)["A"]
    elif re.match(r"sg13g2_s?df", statement[1]) and pin == "Q" and "RESET_B" in pins(statement):
        break
    else:
        sys.exit(f"tx_frame comes from {statement[1]} {statement[2]}, not a flop with a reset")

body, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", statement[3])
print(f"RESET_B of {statement[1]} {statement[2].lstrip(chr(92))} was {pins(statement)['RESET_B']}, now 1'b1")
open(target, "w").write(text[:statement.start(3)] + body + text[statement.end(3):])
PY
if [ $? -ne 0 ]; then
    echo "FAIL: the tx_frame register was not found in $netlist"
    exit 1
fi

echo "checking the netlist"
scripts/four_state.sh "$netlist" "$work/good" > "$work/good.log" 2>&1
tail -1 "$work/good.log"
if ! grep -q '^PASS four_state$' "$work/good.log"; then
    echo "FAIL: the netlist itself does not pass (see $work/good.log)"
    exit 1
fi

echo "checking the copy without the reset"
scripts/four_state.sh "$work/no_reset.v" "$work/no_reset" > "$work/no_reset.log" 2>&1
tail -1 "$work/no_reset.log"
if grep -q '^FAIL four_state: tx_frame unknown at ' "$work/no_reset.log"; then
    echo "pass: the copy without the tx_frame reset fails with tx_frame unknown"
else
    echo "FAIL: the copy without the tx_frame reset does not fail on tx_frame (see $work/no_reset.log)"
    exit 1
fi
