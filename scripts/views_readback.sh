#!/usr/bin/env bash
# Shapinsay-FGX hand-off view read-back
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

case "${1:-}" in
    -*)
        echo "usage: scripts/views_readback.sh [VIEWS_DIR]"
        exit 2
        ;;
esac
views=$(realpath -m "${1:-${VIEWS_DIR:-${RESULTS_DIR:-$root/build/shapinsay}/views}}")
design=shapinsay_chip
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift bist"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
work=$views/logs/readback
findings=0

finding() {
    echo "finding: $*"
    findings=$((findings + 1))
}

verdict() {
    if [ "$findings" -gt 0 ]; then
        echo "FAIL views_readback: $findings $([ "$findings" -eq 1 ] && echo finding || echo findings)"
        exit 1
    fi
    echo "PASS views_readback"
    exit 0
}

# Run a tool, keep its log and take the lines that it prints for the read-back
# The lines begin with "read " and are kept in LABEL.txt without that word.
run() {
    local label=$1
    shift
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    sed -n 's/^read //p' "$work/$label.log" > "$work/$label.txt"
    if [ "$status" -ne 0 ]; then
        finding "$label: the tool exited with $status ($(grep -m1 -E '^(\[?ERROR|Error|Traceback)' "$work/$label.log"), see $work/$label.log)"
    fi
}

# Print the rows of a read-back file that begin with a key, less the key
field() {
    awk -v key="$2" '$1 == key { $1 = ""; sub(/^ /, ""); print }' "$work/$1.txt"
}

# Check that every view is there
echo "views_readback: reading $views"
expected="$design.gds $design.lef $design.v ${design}_pg.v libraries.txt"
for corner in $corners; do
    expected="$expected ${design}_$corner.lib ${design}_$corner.spef"
done
for mode in $modes; do
    expected="$expected ${design}_$mode.sdc"
done
for view in $expected; do
    [ -s "$views/$view" ] || finding "$view is missing or empty"
done
[ "$findings" -eq 0 ] || verdict
mkdir -p "$work"
rm -f "$work"/*.{tcl,py,log,txt}

# Cell Liberty that the views were written against
libraries() {
    awk -v corner="$1" '$1 == corner { print $2 }' "$views/libraries.txt"
}
for corner in $corners; do
    [ -n "$(libraries "$corner")" ] || finding "libraries.txt names no cell Liberty for $corner"
done
[ "$findings" -eq 0 ] || verdict

# Read the abstract in OpenROAD
cat > "$work/lef.tcl" <<'TCL'
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW)
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  puts "no macro $::env(DESIGN) in $::env(VIEW)"
  exit 1
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "read macro [$master getName] [$master getType]"
puts "read size [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]"
foreach mterm [$master getMTerms] {
  puts "read pin [$mterm getName] [$mterm getSigType] [string tolower [$mterm getIoType]] [llength [$mterm getMPins]]"
}
TCL
TECH_LEF=$platform/lef/sg13g2_tech.lef VIEW=$views/$design.lef DESIGN=$design \
    run lef openroad -no_splash -threads 1 -exit "$work/lef.tcl"
lef_pins=$(field lef pin | wc -l)
read -r lef_width lef_height <<< "$(field lef size)"
echo "read $design.lef: macro $(field lef macro), ${lef_width:-?} x ${lef_height:-?} um, $lef_pins pins" \
    "($(field lef pin | awk '$2 != "SIGNAL"' | wc -l) supply)"
field lef pin | awk '{print $1}' | sort > "$work/lef_pins.txt"
field lef pin | awk '$2 == "SIGNAL" {print $1, $3}' | sort > "$work/lef_signals.txt"
field lef pin | awk '$4 == 0 {print $1}' | while read -r pin; do
    echo "finding: LEF pin $pin has no shape"
done | tee "$work/lef_shapes.txt"
[ -s "$work/lef_shapes.txt" ] && findings=$((findings + $(wc -l < "$work/lef_shapes.txt")))

# Read the chip Liberty of every corner in OpenSTA
cat > "$work/liberty.tcl" <<'TCL'
set design $::env(DESIGN)
foreach corner $::env(CORNERS) {
  read_liberty $::env(VIEWS)/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    puts "no cell $design in library ${design}_$corner"
    continue
  }
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} { puts "read pin $corner [get_full_name $pin] [get_property $pin direction]" }
  }
  foreach arcs [$cell timing_arc_sets] {
    set ends [lmap port [list [$arcs from] [$arcs to]] {expr {$port eq "NULL" ? "-" : [$port name]}}]
    puts "read arc $corner [join $ends] [string map {{ } _} [$arcs role]]"
  }
}
TCL
DESIGN=$design CORNERS=$corners VIEWS=$views run liberty sta -no_splash -exit "$work/liberty.tcl"
for corner in $corners; do
    field liberty pin | awk -v corner="$corner" '$1 == corner {print $2}' | sort > "$work/lib_pins_$corner.txt"
    field liberty arc | awk -v corner="$corner" '$1 == corner {$1 = ""; print}' | sort > "$work/lib_arcs_$corner.txt"
    echo "read ${design}_$corner.lib: $(wc -l < "$work/lib_pins_$corner.txt") pins," \
        "$(wc -l < "$work/lib_arcs_$corner.txt") timing arcs"
    if ! diff -q "$work/lef_pins.txt" "$work/lib_pins_$corner.txt" > /dev/null; then
        finding "the $corner Liberty and the LEF differ in pins:" \
            "$(diff "$work/lef_pins.txt" "$work/lib_pins_$corner.txt" | grep '^[<>]' | head -5 | tr '\n' ' ')"
    fi
    if ! diff -q "$work/lib_arcs_slow_1p08V_125C.txt" "$work/lib_arcs_$corner.txt" > /dev/null; then
        finding "the $corner Liberty has other timing arcs than the slow one"
    fi
done

# Check that the corners differ in the expected order
# A fast view written with the slow corner loaded carries the slow delays and hides hold misses,
# so the clock-to-output delays must fall from slow to typical to fast.
previous=""
for corner in $corners; do
    sum=$(awk '/timing_type/ { type = $3 }
        /cell_(rise|fall)\(/ { inside = (type == "rising_edge;") }
        inside && /values\(/ { gsub(/[^0-9.,-]/, ""); count = split($0, value, ","); for (i = 1; i <= count; i++) sum += value[i]; inside = 0 }
        END { printf "%.3f", sum }' "$views/${design}_$corner.lib")
    echo "read ${design}_$corner.lib: clock-to-output delays sum to $sum ns"
    if [ -n "$previous" ] && ! awk -v low="$sum" -v high="$previous" 'BEGIN { exit !(low < high) }'; then
        finding "the $corner Liberty is not faster than the corner before it ($sum against $previous ns)"
    fi
    previous=$sum
done

# Read both netlists in OpenSTA against the cell Liberty
cat > "$work/netlist.tcl" <<'TCL'
foreach lib $::env(LIBS) { read_liberty $lib }
# Every supply connection to a cell whose Liberty calls it a pg_pin draws Warning 201, so the
# netlist with supply pins is read with that warning off.
if {$::env(SUPPLY)} { suppress_msg 201 }
read_verilog $::env(VIEW)
link_design $::env(DESIGN)
foreach port [get_ports *] {
  puts "read port [get_full_name $port] [get_property $port direction]"
}
puts "read cells [llength [get_cells *]]"
puts "read nets [llength [get_nets *]]"
TCL
for netlist in "$design.v 0" "${design}_pg.v 1"; do
    read -r view supply <<< "$netlist"
    label=netlist_$supply
    LIBS=$(libraries typ_1p20V_25C) VIEW=$views/$view DESIGN=$design SUPPLY=$supply \
        run "$label" sta -no_splash -exit "$work/netlist.tcl"
    field "$label" port | sort > "$work/${label}_ports.txt"
    echo "read $view: $(wc -l < "$work/${label}_ports.txt") ports, $(field "$label" cells) cells," \
        "$(field "$label" nets) nets, $(grep -c '^Warning 198' "$work/$label.log") cell types without Liberty"
done
if ! diff -q "$work/lef_signals.txt" "$work/netlist_0_ports.txt" > /dev/null; then
    finding "the netlist ports and the LEF signal pins differ:" \
        "$(diff "$work/lef_signals.txt" "$work/netlist_0_ports.txt" | grep '^[<>]' | head -5 | tr '\n' ' ')"
fi
if ! diff -q "$work/lef_pins.txt" <(awk '{print $1}' "$work/netlist_1_ports.txt") > /dev/null; then
    finding "the supply netlist's ports and the LEF pins differ"
fi
# Supply pins are the ports that only the netlist with supply pins has
awk 'NR == FNR { signal[$1]; next } !($1 in signal) { print $1 }' "$work/netlist_0_ports.txt" \
    "$work/netlist_1_ports.txt" > "$work/supplies.txt"
for corner in $corners; do
    field liberty pin | awk -v corner="$corner" 'NR == FNR { supply[$1]; next } $1 == corner && !($2 in supply) {print $2, $3}' \
        "$work/supplies.txt" - | sort > "$work/lib_signals_$corner.txt"
    if ! diff -q "$work/lib_signals_$corner.txt" "$work/netlist_0_ports.txt" > /dev/null; then
        finding "the $corner Liberty and the netlist differ in signal pins or their directions"
    fi
done
if [ "$(field netlist_0 cells)" != "$(field netlist_1 cells)" ]; then
    finding "the netlists hold $(field netlist_0 cells) and $(field netlist_1 cells) cells"
fi

# Read each corner's SPEF in OpenSTA
# Drivers that stay unannotated must be a chip port, a pad pin on a port's net or an output with
# no load, since those nets have no routing in the extraction.
cat > "$work/spef.tcl" <<'TCL'
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(VIEW)
report_parasitic_annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kinds [dict create port 0 port_net 0 no_load 0 other 0]
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[llength [get_ports -quiet $name]]} {
    dict incr kinds port
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [$pin net] : "NULL"}]
  if {$net ne "NULL" && [llength [get_ports -quiet -of_objects $net]]} {
    dict incr kinds port_net
  } elseif {$net eq "NULL" || [llength [get_pins -of_objects $net]] < 2} {
    dict incr kinds no_load
  } else {
    dict incr kinds other
    puts "unannotated $name"
  }
}
regexp {Found (\d+) partially} $annotation -> partial
puts "read partial $partial"
dict for {kind count} $kinds { puts "read unannotated $kind $count" }
sta::redirect_string_begin
report_net -digits 6 $::env(SAMPLE_NET)
set report [sta::redirect_string_end]
regexp {Wire capacitance: ([0-9.]+)} $report -> wire
puts "read wire $wire"
TCL
sample=$(awk '/^\*D_NET/ { id = $2; exit } END { print id }' "$views/${design}_typ_1p20V_25C.spef")
sample_net=$(awk -v id="$sample" '$1 == id { print $2; exit } /^\*PORTS|^\*D_NET/ { exit }' \
    "$views/${design}_typ_1p20V_25C.spef")
[ -n "$sample_net" ] || finding "the typical SPEF names no net in its name map"
for corner in $corners; do
    view=${design}_$corner.spef
    label=spef_$corner
    LIBS=$(libraries "$corner") NETLIST=$views/$design.v VIEW=$views/$view DESIGN=$design \
        SAMPLE_NET=$sample_net run "$label" sta -no_splash -exit "$work/spef.tcl"
    nets=$(grep -c '^\*D_NET' "$views/$view")
    unit=$(grep -m1 '^\*C_UNIT' "$views/$view" | awk '{print $2, $3}')
    echo "read $view: $nets nets, C_UNIT $unit, $(grep -E '^Found' "$work/$label.log" | tr '\n' ' ')"
    echo "read $view: unannotated drivers by kind: $(field "$label" unannotated | tr '\n' ' ')," \
        "wire capacitance of $sample_net $(field "$label" wire) pF"
    echo "$corner $nets $(field "$label" wire)" >> "$work/spef_corners.txt"
    other=$(field "$label" unannotated | awk '$1 == "other" {print $2}')
    [ "${other:-x}" = 0 ] || finding "$view leaves ${other:-an unknown number of} drivers with loads unannotated"
    [ "$(field "$label" partial)" = 0 ] || finding "$view annotates $(field "$label" partial) drivers in part"
done
while read -r corner scale; do
    unit=$(grep -m1 '^\*C_UNIT' "$views/${design}_$corner.spef" | awk '{print $2, $3}')
    [ "$unit" = "$scale PF" ] || finding "${design}_$corner.spef has C_UNIT $unit, not $scale PF"
    awk -v corner="$corner" -v scale="$scale" '
        $1 == "typ_1p20V_25C" { nets = $2; wire = $3 }
        $1 == corner { this_nets = $2; this_wire = $3 }
        END {
            if (this_nets != nets) { print "finding: the " corner " SPEF holds " this_nets " nets, the typical one " nets; exit 1 }
            if (!(wire > 0) || this_wire / wire < scale * 0.995 || this_wire / wire > scale * 1.005) {
                print "finding: the " corner " wire capacitance is " this_wire " pF against " wire " pF at typical, not " scale " times"
                exit 1
            }
        }' "$work/spef_corners.txt" || findings=$((findings + 1))
done <<< "slow_1p08V_125C 1.12
typ_1p20V_25C 1
fast_1p32V_m40C 0.88"

# Read each mode's SDC in OpenSTA, then the mode's source constraints for reference
cat > "$work/sdc.tcl" <<'TCL'
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(VIEW)
sta::redirect_string_begin
report_clock_properties
set clocks [sta::redirect_string_end]
foreach line [lrange [split [string trim $clocks] \n] 2 end] { puts "read clock $line" }
foreach clock [all_clocks] {
  puts "read propagated [get_full_name $clock] [get_property $clock is_propagated]"
}
foreach port {scan_mode scan_en bist_mode} {
  puts "read case $port [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]"
}
foreach side {max min} {
  puts [format "read slack %s %.3f %.3f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
sta::redirect_string_begin
check_setup -verbose
set setup [sta::redirect_string_end]
foreach line [split [string trim $setup] \n] { puts "read setup $line" }
TCL
for mode in $modes; do
    for source in view flow; do
        if [ "$source" = view ]; then sdc=$views/${design}_$mode.sdc; else sdc=$root/flow/shapinsay_$mode.sdc; fi
        LIBS=$(libraries typ_1p20V_25C) NETLIST=$views/$design.v VIEW=$sdc DESIGN=$design \
            run "sdc_${mode}_$source" sta -no_splash -exit "$work/sdc.tcl"
    done
    label=sdc_${mode}_view
    echo "read ${design}_$mode.sdc: clocks $(field "$label" clock | awk '{printf "%s %s ns, ", $1, $2}')" \
        "propagated $(field "$label" propagated | awk '$2 == 1' | wc -l)," \
        "slack without parasitics, wns and tns $(field "$label" slack | awk '{printf "%s %s %s, ", $1, $2, $3}')case $(field "$label" case | tr '\n' ' '), check_setup: $(field "$label" setup | grep -c '^Warning') warnings"
    field "$label" setup | sed 's/^/  /'
    [ -n "$(field "$label" clock)" ] || finding "${design}_$mode.sdc defines no clock"
    if ! diff -q "$work/sdc_${mode}_view.txt" "$work/sdc_${mode}_flow.txt" > /dev/null; then
        finding "${design}_$mode.sdc reads back other than flow/shapinsay_$mode.sdc:" \
            "$(diff "$work/sdc_${mode}_view.txt" "$work/sdc_${mode}_flow.txt" | grep '^[<>]' | head -4 | tr '\n' ' ')"
    fi
done

# Read the layout in KLayout
cat > "$work/gds.py" <<'PY'
import klayout.db as db

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
print("read top", " ".join(cell.name for cell in tops))
print("read cells", layout.cells())
print("read layers", len(layout.layer_indexes()))
if tops:
    box = tops[0].dbbox()
    print("read bbox", box.left, box.bottom, box.right, box.top)
    # Seal ring on EdgeSeal, fill on datatype 22 of Activ, GatPoly and every metal
    for layer, datatype in [(39, 0), (1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22), (134, 22)]:
        index = layout.find_layer(layer, datatype)
        empty = index is None or tops[0].bbox_per_layer(index).empty()
        print("read shapes", f"{layer}/{datatype}", "no" if empty else "yes")
PY
run gds klayout -b -r "$work/gds.py" -rd gds="$views/$design.gds"
read -r gds_left gds_bottom gds_right gds_top <<< "$(field gds bbox)"
echo "read $design.gds: top cell $(field gds top), $(field gds cells) cells, $(field gds layers) layers," \
    "bounding box (${gds_left:-?}, ${gds_bottom:-?}) to (${gds_right:-?}, ${gds_top:-?}) um," \
    "seal ring and fill layers: $(field gds shapes | tr '\n' ' ')"
[ "$(field gds top)" = "$design" ] || finding "the GDS top cells are '$(field gds top)', not $design alone"
[ "$(field lef macro | awk '{print $1}')" = "$design" ] || finding "the LEF macro is '$(field lef macro)', not $design"
field gds shapes | awk '$2 == "no" {print $1}' | while read -r layer; do
    echo "finding: the GDS has no shapes on $layer"
done | tee "$work/gds_layers.txt"
[ -s "$work/gds_layers.txt" ] && findings=$((findings + $(wc -l < "$work/gds_layers.txt")))
if ! awk -v width="${lef_width:-0}" -v height="${lef_height:-0}" -v left="${gds_left:-1}" -v bottom="${gds_bottom:-1}" \
    -v right="${gds_right:-0}" -v top="${gds_top:-0}" 'function abs(x) { return x < 0 ? -x : x }
    BEGIN { exit !(width > 0 && abs(left) < 0.001 && abs(bottom) < 0.001 && abs(right - width) < 0.001 && abs(top - height) < 0.001) }'; then
    finding "the LEF size ${lef_width:-?} x ${lef_height:-?} um and the GDS box disagree"
fi

verdict
