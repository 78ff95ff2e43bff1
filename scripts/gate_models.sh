# Kit models for gate-level runs in Icarus

kit_ref=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_cells=$kit_ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
kit_primitives=$kit_ref/sg13g2_stdcell/verilog/sg13g2_udp.v
kit_pads=$kit_ref/sg13g2_io/verilog/sg13g2_io.v
kit_srams="$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
  $kit_ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit_ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit_ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Write the cell models with a clock-to-output delay into $1 and set model_files
# The kit's flip-flops switch Q with zero delay, so in Icarus a flop behind a deeper
# clock-tree branch can take its neighbour's new value on the same edge. Every flop
# output gets 0.1 ns, far below any half period, and the SRAMs run their FUNCTIONAL
# model, whose outputs change in the nonblocking region.
prepare_models() {
    local dir=$1
    local cells=$dir/sg13g2_stdcell_sim.v

    for tool in iverilog vvp python3; do
        if ! command -v $tool > /dev/null; then
            echo "$tool is not installed"
            return 1
        fi
    done
    for file in $kit_cells $kit_primitives $kit_pads $kit_srams; do
        if [ ! -f "$file" ]; then
            echo "kit model $file is missing"
            return 1
        fi
    done

    mkdir -p "$dir"
    awk '/^module /{ flop = ($2 ~ /^sg13g2_s?df/) }
         flop && /^[ \t]*buf \(Q(_N)?, int_fwire_IQN?\);/ { sub(/buf \(/, "buf #(0.1) ("); changed++ }
         { print }
         END { print changed > "/dev/stderr" }' "$kit_cells" > "$cells" 2> "$dir/delayed_outputs"
    local flop_outputs
    flop_outputs=$(awk '/^module /{ flop = ($2 ~ /^sg13g2_s?df/) } flop && /^[ \t]*output /' "$kit_cells" |
        tr -d ' \t;' | sed 's/^output//' | tr ',' '\n' | grep -c .)
    if [ "$(cat "$dir/delayed_outputs")" != "$flop_outputs" ]; then
        echo "delayed $(cat "$dir/delayed_outputs") of $flop_outputs flip-flop outputs in $kit_cells"
        return 1
    fi
    echo "cell models: $flop_outputs flip-flop outputs delayed by 0.1 ns in $cells"
    model_files="$cells $kit_primitives $kit_pads $kit_srams"
}

# Give the physical-only masters that the kit has no model for an empty one and set physical_files
# Only bond pads are taken, so a logic cell without a model still stops the run.
physical_models() {
    local netlist=$1 dir=$2
    physical_files=$dir/physical_cells.v
    python3 - "$netlist" "$physical_files" $model_files <<'PY'
import re, sys
netlist, out, models = sys.argv[1], sys.argv[2], sys.argv[3:]
defined = set()
for path in models:
    defined.update(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", open(path).read(), re.M))
pins = {}
for cell, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", open(netlist).read(), re.M | re.S):
    if cell != "module" and cell not in defined:
        pins.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", body))
with open(out, "w") as stubs:
    for cell in sorted(pins):
        if not cell.startswith("bondpad_"):
            print(f"no model for {cell}")
            sys.exit(1)
        ports = sorted(pins[cell])
        stubs.write(f"module {cell} ({', '.join(ports)});\n")
        stubs.writelines(f"  inout {port};\n" for port in ports)
        stubs.write("endmodule\n")
print("empty models for " + (", ".join(sorted(pins)) or "no physical cell"))
PY
}

# Accept only the kit's known complaint about its specify blocks
check_compile_log() {
    local log=$1
    local known='sorry: ifnone with an edge-sensitive path is not supported\.$'
    echo "iverilog: $(grep -c "$known" "$log") specify paths of the kit skipped"
    if grep -v "$known" "$log" | grep -q .; then
        grep -v "$known" "$log" | head -20
        return 1
    fi
}
