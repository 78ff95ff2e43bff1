#!/usr/bin/env bash
# Memory BIST run on the routed netlist
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/shapinsay/final/6_final.v}
work=${2:-build/gate_checks/bist}
corners=${BIST_CORNERS:-zero slow fast}
fault=${BIST_FAULT:-}
fault_bit=${BIST_FAULT_BIT:-0}
fault_value=${BIST_FAULT_VALUE:-1}
threads=${BIST_THREADS:-2}
started=$SECONDS

fail() {
    echo "FAIL bist_gatesim: $*"
    exit 1
}

source scripts/gate_models.sh

design=$(dirname "$netlist")
odb=$design/6_final.odb
spef=$design/6_final.spef
for file in "$netlist" "$odb" "$spef"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work" || fail "cannot create $work"
echo "netlist $netlist"
echo "layout  $odb, $spef"

prepare_models "$work/models" > "$work/models.log" || fail "$(tail -1 "$work/models.log")"
cat "$work/models.log"
physical_models "$netlist" "$work/models" > "$work/physical.log" || fail "$(tail -1 "$work/physical.log")"
cat "$work/physical.log"

# Copy the kit's SRAM cores with a hook for a stuck data bit
# The copies read SRAM_STUCK_INSTANCE, SRAM_STUCK_BIT and SRAM_STUCK_VALUE. The instance
# is matched against the copy's own %m, so one define plants the fault in one macro.
for core in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
    python3 - "$kit_ref/sg13g2_sram/verilog/$core" "$work/models/$core" <<'PY' || fail "cannot copy $core"
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
hook = """
reg [P_DATA_WIDTH-1:0] stuck_mask = {P_DATA_WIDTH{1'b0}};
reg stuck_value = 1'b0;
`ifdef SRAM_STUCK_INSTANCE
string stuck_path;
string stuck_target;
initial begin
  stuck_path = $sformatf("%m");
  stuck_target = {".", `SRAM_STUCK_INSTANCE, "."};
  for (int i = 0; i + stuck_target.len() <= stuck_path.len(); i++) begin
    if (stuck_path.substr(i, i + stuck_target.len() - 1) == stuck_target) begin
      stuck_mask[`SRAM_STUCK_BIT] = 1'b1;
      stuck_value = `SRAM_STUCK_VALUE;
      $display("planted fault: %s data bit %0d stuck at %0d", stuck_path, `SRAM_STUCK_BIT, `SRAM_STUCK_VALUE);
    end
  end
end
`endif

"""
if text.count("//BIST-MUX") != 1:
    sys.exit(f"{source}: no single BIST-MUX mark to place the hook at")
text = text.replace("//BIST-MUX", hook + "//BIST-MUX")
text, outputs = re.subn(r"assign\s+(\w+_DOUT)\s*=\s*(\w+)\s*;",
                        r"assign \1 = (\2 & ~stuck_mask) | (stuck_mask & {P_DATA_WIDTH{stuck_value}});", text)
if outputs == 0:
    sys.exit(f"{source}: no DOUT assignment")
open(target, "w").write(f"// Copy of {source} with a stuck data bit hook, written by bist_gatesim.sh\n" + text)
print(f"{target}: {outputs} read ports with the hook")
PY
    model_files=${model_files//$kit_ref\/sg13g2_sram\/verilog\/$core/$work/models/$core}
done
echo "$model_files" | tr ' ' '\n' | grep -q "^$work/models/RM_IHPSG13_1P_core" || fail "the SRAM core copies are not in the model list"

# List the macros in BIST_STATUS order
echo "finding the macros"
python3 - "$netlist" "$work/bist_macros.vh" "$fault" "$fault_bit" <<'PY' > "$work/macros.log" 2>&1
import re, sys
netlist, out, fault, fault_bit = sys.argv[1:]
order = ["u_rx_cal", "u_tx_cal", "u_rx_ctx0", "u_rx_ctx1", "u_tx_ctx0", "u_tx_ctx1", "u_abuf0", "u_abuf1"]
macros = {}
for cell, name in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", open(netlist).read(), re.M):
    macros[name.lstrip("\\")] = cell
if len(macros) != 8:
    print(f"{netlist} holds {len(macros)} SRAM macros, not 8")
    sys.exit(1)
names = []
for block in order:
    found = [name for name in macros if re.search(rf"(^|\.){block}\.u_sram$", name)]
    if len(found) != 1:
        print(f"no single macro instance for {block} among {', '.join(sorted(macros))}")
        sys.exit(1)
    names.append(found[0])
    print(f"BIST bit {len(names) - 1}: {found[0]} ({macros[found[0]]})")
if fault:
    if fault not in names:
        print(f"{fault} is not one of the eight macros")
        sys.exit(1)
    width = 16 if "_1P_" in macros[fault] else 32
    if not 0 <= int(fault_bit) < width:
        print(f"data bit {fault_bit} is outside the {width} bits of {fault}")
        sys.exit(1)
with open(out, "w") as vh:
    vh.write("  task load_macro_names;\n    begin\n")
    for index, name in enumerate(names):
        vh.write(f'      macro_name[{index}] = "{name}";\n')
    vh.write("    end\n  endtask\n")
PY
[ $? -eq 0 ] || fail "$(tail -1 "$work/macros.log")"
cat "$work/macros.log"

# Copy the netlist with slashes for the dots in instance names
# The flattened names carry the hierarchy as dots, and Icarus splits every SDF instance path at
# its dots, so no cell under u_core would be found. Only instance names change, so the copy
# holds the same cells and nets.
python3 - "$netlist" "$work/netlist.v" <<'PY' > "$work/netlist.log" 2>&1
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
if "/" in text:
    print(f"{source} already holds a slash, so the renamed names could clash")
    sys.exit(1)
renamed = 0
def rename(match):
    global renamed
    renamed += "." in match[2]
    return match[1] + match[2].replace(".", "/") + match[3]
text = re.sub(r"^(\s*\w+\s+)(\\\S+)(\s+\()", rename, text, flags=re.M)
open(target, "w").write(f"// Copy of {source} with slashes for dots in instance names, written by bist_gatesim.sh\n" + text)
print(f"{target}: {renamed} instance names with dots written with slashes")
PY
[ $? -eq 0 ] || fail "$(tail -1 "$work/netlist.log")"
cat "$work/netlist.log"

fault_defines=()
if [ -n "$fault" ]; then
    fault_defines=(-DSRAM_STUCK_INSTANCE="\"${fault//./\/}\"" -DSRAM_STUCK_BIT=$fault_bit -DSRAM_STUCK_VALUE=$fault_value)
    echo "fault: $fault data bit $fault_bit stuck at $fault_value"
fi

# Write the SDF of each corner from the routed layout
# Sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at fast in the SPEF's
# C_UNIT header, so each corner reads its own copy.
sdf_corners=$(echo "$corners" | tr ' ' '\n' | grep -v '^zero$' | tr '\n' ' ')
if [ -n "$sdf_corners" ]; then
    echo "writing SDF for $sdf_corners"
    for corner in $sdf_corners; do
        case $corner in
            slow) scale=1.12 ;;
            fast) scale=0.88 ;;
            *) fail "unknown corner $corner (zero, slow or fast)" ;;
        esac
        sed "1,40s/^\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" "$spef" > "$work/$corner.spef"
        grep -q "^\*C_UNIT $scale PF\$" "$work/$corner.spef" || fail "$spef has no '*C_UNIT 1 PF' header line to scale"
        echo "$corner: $work/$corner.spef with C_UNIT $scale PF"
    done
    cat > "$work/write_sdf.tcl" <<TCL
source \$::env(PROJECT_ROOT)/flow/load.tcl
load_views
read_db $(realpath "$odb")
set ::clock_tree_built 1
read_sdc \$::env(PROJECT_ROOT)/flow/shapinsay_bist.sdc
foreach corner {$sdf_corners} {
  read_spef -corner \$corner $(realpath "$work")/\$corner.spef
  write_sdf -scene \$corner -divider / -digits 4 -no_timestamp $(realpath "$work")/\$corner.sdf
  puts "wrote \$corner.sdf"
}
TCL
    NUM_CORES=$threads make -s tcl SCRIPT="$work/write_sdf.tcl" > "$work/write_sdf.log" 2>&1 ||
        fail "write_sdf failed, see $work/write_sdf.log"
    for corner in $sdf_corners; do
        [ -s "$work/$corner.sdf" ] || fail "no SDF for $corner, see $work/write_sdf.log"
    done
fi

# Fit each SDF to what Icarus reads
# Icarus takes no bus bit in an IOPATH, no COND, no TIMINGCHECK, and it needs about 17 ms for
# each INTERCONNECT on this flat netlist, so wires under BIST_WIRE_MIN are left at zero. The
# kit's Liberty has no arc from A_BIST_CLK or B_BIST_CLK to the read data, so each macro's
# functional clock arc is given to its BIST clock pin too, because the same read is launched.
wire_min=${BIST_WIRE_MIN:-0.01}
for corner in $sdf_corners; do
    pick=$([ "$corner" = slow ] && echo max || echo min)
    python3 - "$work/$corner.sdf" "$work/$corner.icarus.sdf" $pick "$wire_min" <<'PY' > "$work/$corner.sdf.log" 2>&1
import re, sys
source, target, pick, wire_min = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
choose = max if pick == "max" else min
lines = open(source).read().split("\n")
count = dict.fromkeys(["iopath", "cond", "check", "bits", "bus", "wire", "small", "port"], 0)
largest_small = 0.0
celltype = ""
bus = {}
out = []

def delays(text):
    picked = []
    for field in re.findall(r"\(([^()]*)\)", text):
        numbers = [float(part) for part in field.split(":") if part.strip()]
        picked.append(choose(numbers) if numbers else None)
    return picked

def skip_block(index):
    depth = 0
    while True:
        depth += lines[index].count("(") - lines[index].count(")")
        index += 1
        if depth <= 0:
            return index

index = 0
while index < len(lines):
    line = lines[index].replace("\\.", "\\/")
    text = line.strip()
    indent = line[: len(line) - len(text)]
    cell = re.match(r'\(CELLTYPE "(\w+)"\)', text)
    if cell:
        celltype = cell[1]
    if text.startswith("(TIMINGCHECK"):
        count["check"] += 1
        index = skip_block(index)
        continue
    if text.startswith("(COND"):
        count["cond"] += 1
        index = skip_block(index)
        continue
    wire = re.match(r"\(INTERCONNECT (\S+) (\S+) (.*)\)$", text)
    if wire:
        if "/" not in wire[1].replace("\\/", ""):
            count["port"] += 1
        else:
            delay = max(value for value in delays(wire[3]) if value is not None)
            if delay >= wire_min:
                count["wire"] += 1
                out.append(line)
            else:
                count["small"] += 1
                largest_small = max(largest_small, delay)
        index += 1
        continue
    bit = re.match(r"\(IOPATH (\S+) (\w+)\[\d+\] (.*)\)$", text)
    if bit and celltype.startswith("RM_IHPSG13"):
        count["bits"] += 1
        key = (bit[1], bit[2])
        rise, fall = delays(bit[3])
        if key in bus:
            rise, fall = choose(bus[key][0], rise), choose(bus[key][1], fall)
        bus[key] = (rise, fall)
        following = re.match(r"\(IOPATH (\S+) (\w+)\[\d+\]", lines[index + 1].strip())
        if not following or (following[1], following[2]) != key:
            rise, fall = bus.pop(key)
            for clock in (key[0], key[0].replace("_CLK", "_BIST_CLK")):
                out.append(f"{indent}(IOPATH {clock} {key[1]} ({rise:.4f}) ({fall:.4f}))")
            count["bus"] += 1
        index += 1
        continue
    if bit:
        sys.exit(f"{source}:{index + 1}: bus bit in an IOPATH of a {celltype}")
    if text.startswith("(IOPATH"):
        count["iopath"] += 1
    out.append(line)
    index += 1

open(target, "w").write("\n".join(out))
print(f"IOPATH: {count['iopath']} cell arcs kept, {count['cond']} COND arcs left out (the plain arc of the same pins is kept)")
print(f"IOPATH: {count['bits']} macro bit arcs merged into {count['bus']} bus arcs ({pick} over the bits), each also given to the BIST clock pin")
print(f"INTERCONNECT: {count['wire']} wires of {wire_min:.3f} ns or more kept, {count['small']} shorter left at zero (largest {largest_small:.4f} ns)")
print(f"INTERCONNECT: {count['port']} from chip ports left out, the bench drives the pads directly")
print(f"TIMINGCHECK: {count['check']} blocks left out, Icarus checks no setup, hold or width")
PY
    [ $? -eq 0 ] || fail "cannot fit the $corner SDF: $(tail -1 "$work/$corner.sdf.log")"
    echo "$corner SDF, $pick delays:"
    sed 's/^/  /' "$work/$corner.sdf.log"
done

# Run one corner into its own folder
run_corner() {
    local corner=$1 run=$work/$1
    local flags=(-DFUNCTIONAL) plusargs=()
    mkdir -p "$run"
    rm -f "$run/verdict"
    case $corner in
        slow) flags=(-DBIST_SDF -gspecify -ginterconnect -Tmax) ;;
        fast) flags=(-DBIST_SDF -gspecify -ginterconnect -Tmin) ;;
    esac
    if [ "$corner" != zero ]; then
        plusargs=(+sdf="$work/$corner.icarus.sdf" -sdf-warn)
    fi

    iverilog -g2012 "${flags[@]}" "${fault_defines[@]}" -s bist_tb -I "$work" \
        -o "$run/sim.vvp" tb/gate/bist_tb.v "$work/netlist.v" $model_files $physical_files \
        > "$run/compile.log" 2>&1 || { echo "iverilog failed, see $run/compile.log" > "$run/verdict"; return; }
    grep -v 'warning: Timing checks are not supported' "$run/compile.log" > "$run/compile_kept.log"
    check_compile_log "$run/compile_kept.log" > "$run/compile_check.log" ||
        { echo "unexpected iverilog messages, see $run/compile.log" > "$run/verdict"; return; }
    [ "$corner" != zero ] && echo "$(grep -c "warning: Timing checks are not supported" "$run/compile.log") timing checks of the kit ignored by iverilog" >> "$run/compile_check.log"

    local corner_started=$SECONDS
    timeout -k 10 3600 vvp -n "$run/sim.vvp" "${plusargs[@]}" > "$run/sim.log" 2>&1
    local status=$?
    echo "$((SECONDS - corner_started))" > "$run/seconds"
    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        echo "the simulation timed out after 3600 s" > "$run/verdict"
    elif [ $status -ne 0 ]; then
        echo "vvp exited with status $status" > "$run/verdict"
    elif grep -q '^SDF ERROR\|^SDF WARNING\|^Error' "$run/sim.log"; then
        echo "$(grep -c '^SDF ERROR\|^SDF WARNING\|^Error' "$run/sim.log") SDF messages, see $run/sim.log" > "$run/verdict"
    elif [ -n "$fault" ] && [ "$(grep -c '^planted fault:' "$run/sim.log")" -ne 1 ]; then
        echo "the fault went into $(grep -c '^planted fault:' "$run/sim.log") macros, not one" > "$run/verdict"
    elif grep -q '^BENCH FAIL' "$run/sim.log"; then
        echo "FAIL $(grep -m1 '^BENCH FAIL' "$run/sim.log" | sed 's/^BENCH FAIL //')" > "$run/verdict"
    elif grep -q '^BENCH PASS' "$run/sim.log"; then
        echo "PASS" > "$run/verdict"
    else
        echo "the bench ended without a verdict" > "$run/verdict"
    fi
}

# Run the corners, as many at once as there are threads
for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n
    done
    echo "$corner: compiling and simulating in $work/$corner"
    {
        run_corner "$corner"
        echo "$corner: finished after $((SECONDS - started)) s, $(cat "$work/$corner/verdict")"
    } &
done
wait

verdicts=()
for corner in $corners; do
    run=$work/$corner
    echo "=== $corner"
    [ -f "$run/compile_check.log" ] && cat "$run/compile_check.log"
    [ -f "$run/sim.log" ] && grep -v '^SDF\|^sorry: multi-bit\|^     : using the LSB' "$run/sim.log"
    grep -q '^sorry: multi-bit' "$run/sim.log" 2>/dev/null &&
        echo "vvp: multi-bit macro paths take one delay for every bit of the bus"
    [ -f "$run/seconds" ] && echo "$corner: simulation time $(cat "$run/seconds") s"
    verdicts+=("$corner: $(cat "$run/verdict" 2>/dev/null || echo 'no verdict')")
done

echo "run time $((SECONDS - started)) s"
printf '%s\n' "${verdicts[@]}"
if printf '%s\n' "${verdicts[@]}" | grep -qv ': PASS$'; then
    fail "$(printf '%s\n' "${verdicts[@]}" | grep -v ': PASS$' | paste -sd '|' | sed 's/|/, /g')"
fi
echo "PASS bist_gatesim: $(echo $corners | sed 's/ /, /g')"
