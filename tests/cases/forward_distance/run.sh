#!/usr/bin/env bash
# Forward run on copies of the RTL with one forwarding distance broken
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${FORWARD_WORK:-build/tests/forward_distance}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Copies: name, line of ctx_voter.sv to replace and its replacement, split at @
copies=(
    "distance_1@      match_s5 <= s4_hit & (s4_addr == s3_addr);@      match_s5 <= 1'b0;"
    "distance_4@  assign next_h2 = h1_hit & (h1_addr == s3_addr);@  assign next_h2 = 1'b0;"
    "parity_4@  assign match_any = match_s5 | ~sel_mac[0];@  assign match_any = match_s5 | sel_wb[0] | sel_h1[0];"
)

rtl_files=$(python3 -c 'import json; print(" ".join(f[4:] for f in json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v"
for macro in RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done

# Write one copy, build the testbench on it and run the forward test
check_copy() {
    local name=$1 old=$2 new=$3
    local dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    python3 - "$dir/rtl/ctx_voter.sv" "$old" "$new" <<'PY' || { echo "FAIL $name: the line to replace was not found once"; return 1; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old + "\n") != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old + "\n", new + "\n"))
PY
    local rtl=""
    for f in $rtl_files; do rtl="$rtl $dir/rtl/$f"; done
    # Build without the RTL's assertions, so that the bench's own compare must catch the copy
    verilator --no-assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" --cc --exe --main \
        --prefix Vbench --top-module shapinsay_tb -o bench --x-initial unique --x-assign unique \
        -Itb -I"$dir/rtl" $models $rtl $bench > "$dir/build.log" 2>&1 \
        || { echo "FAIL $name: verilator, see $dir/build.log"; return 1; }
    make -s -C "$dir/obj" -f Vbench.mk -j 1 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
        >> "$dir/build.log" 2>&1 || { echo "FAIL $name: compile, see $dir/build.log"; return 1; }
    timeout 600 prlimit --stack=1000000000 "$dir/obj/bench" +verilator+seed+1 +test=forward +period_ns=7.142 \
        > "$dir/forward.log" 2>&1
    echo "$name: $(grep -m1 -E '^ERROR|Assertion failed' "$dir/forward.log")"
    if grep -q '^BENCH PASS' "$dir/forward.log"; then
        echo "FAIL $name: the copy passes the forward run"
        return 1
    fi
    if ! grep -q '^BENCH FAIL' "$dir/forward.log"; then
        echo "FAIL $name: the forward run did not finish, see $dir/forward.log"
        return 1
    fi
    echo "$name: caught"
}

# Build and run the copies side by side
echo "building ${#copies[@]} copies of the RTL in $work"
jobs=${NUM_CORES:-4}
pids=()
for entry in "${copies[@]}"; do
    IFS='@' read -r name old new <<< "$entry"
    while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do sleep 5; done
    check_copy "$name" "$old" "$new" > "$work/$name.out" 2>&1 &
    pids+=($!)
done

status=0
for i in "${!pids[@]}"; do
    wait "${pids[$i]}" || status=1
    cat "$work/${copies[$i]%%@*}.out"
done
if [ $status -ne 0 ]; then
    echo "FAIL: the forward run missed a broken forwarding distance"
    exit 1
fi
echo "pass: every copy fails the forward run"
