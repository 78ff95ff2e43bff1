#!/usr/bin/env bash
# R2 write-back assertion on copies of the RTL with a six-cycle context pipeline
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${R2_WORK:-build/tests/r2_write_back_bound}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
rm -rf "$work/rtl" "$work/obj" "$work/tx" "$work/tx_obj"
cp -r rtl "$work/rtl"

# Put one more register stage between the macro read and S4, so a hit is written back in S7
echo "writing $work/rtl/ctx_voter.sv with a six-cycle pipeline"
python3 - "$work/rtl/ctx_voter.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
stage = """      s4_hit  <= s3_hit;
      s4_addr <= s3_addr;
      s4_mfi  <= s3_mfi;
      s4_mac  <= a_dout;
"""
late = """      s4_hit  <= late_hit;
      s4_addr <= late_addr;
      s4_mfi  <= late_mfi;
      s4_mac  <= late_mac;
"""
extra = """  logic                 late_hit;
  logic [7:0]           late_addr;
  logic [2:0]           late_mfi;
  logic [HALVES*32-1:0] late_mac;

  always_ff @(posedge clk) begin
    late_hit  <= s3_hit;
    late_addr <= s3_addr;
    late_mfi  <= s3_mfi;
    late_mac  <= a_dout;
  end

  // S4 stage"""
if text.count(stage) != 1 or text.count("  // S4 stage") != 1:
    sys.exit("the S4 stage of ctx_voter was not found")
text = text.replace(stage, late).replace("  // S4 stage", extra)
open(path, "w").write(text)
PY
[ $? -eq 0 ] || { echo "FAIL: the copy was not written"; exit 1; }
line=$(grep -n 'R2: a hit is written back' "$work/rtl/ctx_voter.sv" | cut -d: -f1)
if [ -z "$line" ]; then
    echo "FAIL: no R2 assertion in ctx_voter"
    exit 1
fi
line=$((line + 1))
echo "R2 assertion at ctx_voter.sv:$line"

# Give only the transmit voter the six-cycle pipeline in a second copy
# The receive voter stops the run on its first hit, so the transmit voter needs a copy of its own.
echo "writing $work/tx with a six-cycle pipeline in the transmit voter only"
cp -r rtl "$work/tx"
sed 's/^module ctx_voter #(/module ctx_voter_late #(/' "$work/rtl/ctx_voter.sv" > "$work/tx/ctx_voter_late.sv"
sed -i 's/^  ctx_voter #(.VOTE_DEPTH(VOTE_DEPTH)) u_ctx (/  ctx_voter_late #(.VOTE_DEPTH(VOTE_DEPTH)) u_ctx (/' "$work/tx/tx_mapper.sv"
if ! grep -q '^module ctx_voter_late' "$work/tx/ctx_voter_late.sv" || ! grep -q '^  ctx_voter_late ' "$work/tx/tx_mapper.sv"; then
    echo "FAIL: the transmit copy was not written"
    exit 1
fi

# Build the testbench on a copy with the kit's cell models
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v"
for macro in RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done

build_bench() {
    local src=$1 obj=$2 extra=${3:-}
    local rtl
    rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$src")
    echo "building the testbench on $src"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$obj" --cc --exe --main \
        --prefix Vbench --top-module shapinsay_tb -o bench --x-initial unique --x-assign unique \
        -Itb -I"$src" $models $extra $rtl $bench > "$obj.log" 2>&1 \
        || { echo "FAIL: verilator, see $obj.log"; return 1; }
    make -s -C "$obj" -f Vbench.mk -j "${NUM_CORES:-4}" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
        >> "$obj.log" 2>&1 || { echo "FAIL: compile, see $obj.log"; return 1; }
}

# Run the repeat-hit test, which must stop on the R2 assertion of the given file and instance
run_forward() {
    local obj=$1 log=$2 file=$3 instance=$4
    echo "running +test=forward on $obj"
    timeout 600 prlimit --stack=1000000000 "$obj/bench" +verilator+seed+1 +test=forward +period_ns=7.142 \
        > "$log" 2>&1
    grep -m3 -E 'Assertion failed|BENCH' "$log"
    if grep -q '^BENCH PASS' "$log"; then
        echo "FAIL: the six-cycle copy passes the bench"
        return 1
    fi
    if ! grep -m1 'Assertion failed' "$log" | grep "$file:$line:" | grep -q "$instance"; then
        echo "FAIL: the first failed assertion is not R2 at $file:$line in $instance (see $log)"
        return 1
    fi
}

build_bench "$work/rtl" "$work/obj" || exit 1
run_forward "$work/obj" "$work/forward.log" ctx_voter.sv u_rx_voter.u_ctx || exit 1
echo "pass: the receive voter fails the R2 assertion"

build_bench "$work/tx" "$work/tx_obj" "$work/tx/ctx_voter_late.sv" || exit 1
run_forward "$work/tx_obj" "$work/forward_tx.log" ctx_voter_late.sv u_mapper.u_ctx || exit 1
echo "pass: the transmit voter fails the R2 assertion"
