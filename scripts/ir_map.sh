#!/usr/bin/env bash
# Shapinsay-FGX IR map
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL: $*"
    exit 1
}

saif=""
if [ "${1:-}" = "--saif" ] && [ $# -ge 2 ]; then
    saif=$(realpath "$2")
    shift 2
fi
case "${1:-}" in
    -*)
        echo "usage: scripts/ir_map.sh [--saif WORKLOAD.saif] [DATABASE.odb]"
        exit 2
        ;;
esac

# Take the newest stage unless one is named
database=${1:-}
if [ -z "$database" ]; then
    for stage in final/6_final 6_final 5_2_route 5_1_grt 4_cts 3_place; do
        if [ -f "build/shapinsay/$stage.odb" ]; then
            database=build/shapinsay/$stage.odb
            break
        fi
    done
fi
[ -f "$database" ] || fail "no database ${database:-in build/shapinsay}"
out=${IR_MAP_OUT:-build/ir_map}
case "$out" in
    /*) ;;
    *) out=$PWD/$out ;;
esac
mkdir -p "$out"
rm -f "$out"/{summary.txt,hotspots.csv,hotspots.txt,outline.csv,ir_map.png,VDD.csv,VSS.csv,VDD_1x.csv,VSS_1x.csv}
rm -f "$out/design.spef"
if [ "$(realpath "$database")" != "$(realpath "$out/design.odb")" ]; then
    cp "$database" "$out/design.odb"
    if [ -f "${database%.odb}.spef" ]; then
        cp "${database%.odb}.spef" "$out/design.spef"
    fi
fi
echo "ir_map: $database copied to $out/design.odb"
export IR_MAP_OUT=$out IR_MAP_DB=$out/design.odb

if [ -z "$saif" ]; then
    platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

    # Write the gate-level netlist of the same database
    echo "ir_map: writing the netlist"
    make -s tcl SCRIPT=scripts/ir_map_netlist.tcl > "$out/netlist.log" 2>&1 || fail "netlist, see $out/netlist.log"
    python3 scripts/ir_map.py models --cells "$out/cells.txt" --out "$out/cells.v" \
        "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" || fail "cell models"

    # Build the testbench around the netlist
    # The flags are those of the project's bench build, with SAIF tracing. --trace-underscore keeps the
    # synthesized cells (_12345_) and flops in the trace. Compiling at -O0 takes about a minute, and
    # the run about two, against a quarter of an hour of compiling at the default level.
    read -r -a bench_files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
    macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
    models=()
    for macro in $macros; do
        models+=("$sram/$macro.v")
    done
    models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    echo "ir_map: building the gate-level testbench"
    rm -rf "$out/obj"
    start=$SECONDS
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --trace-saif --trace-underscore \
        --Mdir "$out/obj" --cc --exe --main --prefix Vbench --top-module ir_map_trace -o bench \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb \
        "$out/cells.v" "${models[@]}" "$out/netlist.v" "${bench_files[@]}" scripts/ir_map_trace.sv \
        > "$out/verilator.log" 2>&1 || fail "verilator, see $out/verilator.log"
    make -s -C "$out/obj" -f Vbench.mk -j "${NUM_CORES:-4}" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
        >> "$out/verilator.log" 2>&1 || fail "compile, see $out/verilator.log"
    echo "ir_map: built in $((SECONDS - start)) s"

    # Run the workload and keep the traffic window
    period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
    echo "ir_map: running +test=workload on the netlist"
    start=$SECONDS
    timeout 1800 prlimit --stack=1000000000 "$out/obj/bench" +verilator+seed+1 +test=workload \
        +period_ns="$period" +trace="$out/trace.saif" > "$out/workload.log" 2>&1 \
        || fail "the workload run stopped, see $out/workload.log"
    echo "ir_map: ran in $((SECONDS - start)) s"
    grep -q '^BENCH PASS' "$out/workload.log" || fail "the workload fails on the netlist, see $out/workload.log"
    grep -q '^ir_map: tracing from' "$out/workload.log" || fail "the traffic never started, see $out/workload.log"
    grep '^FIGURE cycles' "$out/workload.log" || fail "no FIGURE cycles in $out/workload.log"
    window=$(sed -n 's/^ir_map: window \([0-9.]*\) ns to \([0-9.]*\) ns$/\1 \2/p' "$out/workload.log")
    [ -n "$window" ] || fail "no trace window in $out/workload.log"
    read -r from_ns to_ns <<< "$window"
    saif=$out/workload.saif
    python3 scripts/ir_map.py saif --from-ns "$from_ns" --to-ns "$to_ns" --out "$saif" "$out/trace.saif" \
        || fail "trace"
    rm -f "$out/trace.saif"
fi

# Solve the grid
echo "ir_map: solving the grid with the activity of $saif"
start=$SECONDS
status=0
IR_MAP_SAIF=$saif make -s tcl SCRIPT=scripts/ir_map.tcl > "$out/ir_map.log" 2>&1 || status=$?
echo "ir_map: the grid step took $((SECONDS - start)) s"
grep -E '^(ir_map: (power|.*hot spot)|pass:|FAIL:)' "$out/ir_map.log" || true
[ -f "$out/summary.txt" ] || fail "the grid was not solved, see $out/ir_map.log"

# Draw the map
python3 scripts/ir_map.py image --out "$out/ir_map.png" "$out" || fail "picture"
if [ "$status" -ne 0 ]; then
    grep -q 'rails over the limit' "$out/ir_map.log" || fail "the check stopped, see $out/ir_map.log"
    echo "FAIL: a rail is over the limit, see $out/ir_map.png and $out/hotspots.csv"
    exit 1
fi
echo "ir_map: pass, see $out/ir_map.png and $out/hotspots.csv"
