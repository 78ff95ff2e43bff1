#!/usr/bin/env bash
# Power-virus report on a trace with one macro silenced and on a run that is too long
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${VIRUS_REPORT_TEST_DIR:-build/tests/virus_report}
map=${IR_MAP_OUT:-build/ir_map}
mkdir -p "$work"

if [ ! -f "$map/workload.saif" ] || [ ! -f "$map/workload.log" ]; then
    echo "FAIL: $map/workload.saif or workload.log is missing; run make ir-map first"
    exit 1
fi

# Silence every pin of u_abuf1 in a copy of the trace
echo "writing $work/abuf1_silent.saif"
python3 - "$map/workload.saif" "$work/abuf1_silent.saif" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
duration = re.search(r"\(DURATION (\d+)\)", text).group(1)
lines = text.split("\n")
inside = False
silenced = 0
for index, line in enumerate(lines):
    if line.startswith("    (INSTANCE "):
        inside = line == "    (INSTANCE u_core.u_abuf1.u_sram"
    elif inside and line.startswith("      ("):
        lines[index] = re.sub(r"\(T0 \d+\) \(T1 \d+\)(.*)\(TC \d+\)", rf"(T0 {duration}) (T1 0)\1(TC 0)", line)
        silenced += lines[index] != line
open(sys.argv[2], "w").write("\n".join(lines))
print(f"silenced {silenced} pins of u_core.u_abuf1.u_sram")
if silenced < 100:
    sys.exit("the macro scope was not found")
PYTHON
[ $? -eq 0 ] || { echo "FAIL: the silent trace could not be written"; exit 1; }

# Expect a failure on u_abuf1's port groups and on nothing else
echo "reporting the silent trace"
if VIRUS_REPORT_OUT=$work/silent scripts/virus_report.sh --saif "$work/abuf1_silent.saif" --log "$map/workload.log" \
    > "$work/silent.log" 2>&1; then
    echo "FAIL: the report passes a trace in which u_abuf1 never toggles"
    exit 1
fi
grep '^FAIL: ' "$work/silent.log"
if ! grep -q '^FAIL: u_abuf1 port A address never toggles' "$work/silent.log" \
    || grep '^FAIL: ' "$work/silent.log" | grep -v -e '^FAIL: u_abuf1 ' -e '^FAIL: see ' | grep -q .; then
    echo "FAIL: the silent trace failed for another reason (see $work/silent.log)"
    exit 1
fi

# Stretch the bench's cycle count past the limit
echo "reporting a run of 50,500 cycles"
sed 's/^FIGURE cycles .*/FIGURE cycles 50500/' "$map/workload.log" > "$work/long.log"
if VIRUS_REPORT_OUT=$work/long scripts/virus_report.sh --saif "$map/workload.saif" --log "$work/long.log" \
    > "$work/long.log.out" 2>&1; then
    echo "FAIL: the report passes a run of 50,500 core cycles"
    exit 1
fi
grep '^FAIL: ' "$work/long.log.out"
if ! grep -q '^FAIL: the run is 50500 core cycles, over 50000' "$work/long.log.out"; then
    echo "FAIL: the long run failed for another reason (see $work/long.log.out)"
    exit 1
fi
echo "pass: the report fails on a silent macro and on a run over 50,000 cycles"
