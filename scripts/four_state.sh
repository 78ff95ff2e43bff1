#!/usr/bin/env bash
# Four-state reset run on the gate-level netlist
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/shapinsay/final/6_final.v}
work=${2:-build/gate_checks/four_state}
core_cycles=${FOUR_STATE_CYCLES:-2000}
started=$SECONDS

fail() {
    echo "FAIL four_state: $*"
    exit 1
}

source scripts/gate_models.sh

[ -f "$netlist" ] || fail "$netlist is missing"
mkdir -p "$work" || fail "cannot create $work"
echo "netlist $netlist"

prepare_models "$work/models" > "$work/models.log" || fail "$(tail -1 "$work/models.log")"
cat "$work/models.log"
physical_models "$netlist" "$work/models" > "$work/physical.log" || fail "$(tail -1 "$work/physical.log")"
cat "$work/physical.log"

# Compile the bench with the netlist and the kit models
echo "compiling"
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -P four_state_tb.CORE_CYCLES=$core_cycles \
    -o "$work/sim.vvp" tb/gate/four_state_tb.v "$netlist" $model_files $physical_files \
    > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"
check_compile_log "$work/compile.log" || fail "unexpected iverilog messages, see $work/compile.log"

# Run
echo "simulating $core_cycles core cycles after reset"
timeout 3600 vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "the simulation timed out after 3600 s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
echo "run time $((SECONDS - started)) s"

if grep -q '^BENCH FAIL' "$work/sim.log"; then
    fail "$(grep -m1 '^BENCH FAIL' "$work/sim.log" | sed 's/^BENCH FAIL //')"
elif grep -q '^BENCH PASS' "$work/sim.log"; then
    echo "PASS four_state"
else
    fail "the bench ended without a verdict"
fi
