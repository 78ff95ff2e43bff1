#!/usr/bin/env bash
# Clock tree check on the CTS database and on a copy with one register clocked late
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/check_clock_tree
cts=build/shapinsay/4_cts.odb
mkdir -p "$work"

if [ ! -f "$cts" ]; then
    echo "FAIL: $cts is missing; run make cts first"
    exit 1
fi
cp "$cts" "$work/cts.odb"

# Put four delay cells ahead of the clock pin of the first core_clk register by name, macros aside
echo "writing $work/late_register.odb"
cat > "$work/delay.tcl" <<'TCL'
source $::env(PROJECT_ROOT)/flow/load.tcl
load_views
read_db $::env(WORK)/cts.odb
read_stage_sdc
foreach name [lsort [lmap pin [all_registers -clock [get_clocks core_clk] -clock_pins] {get_full_name $pin}]] {
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {![[$inst getMaster] isBlock]} {
    set pin $name
    break
  }
}
for {set i 0} {$i < 4} {incr i} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name skew_delay_$i -net_name skew_delay_${i}_net
}
puts "delayed $pin"
write_db $::env(WORK)/late_register.odb
TCL
if ! WORK="$PWD/$work" make -s tcl SCRIPT="$work/delay.tcl" > "$work/delay.log" 2>&1; then
    cat "$work/delay.log"
    echo "FAIL: the delayed copy was not written (see $work/delay.log)"
    exit 1
fi
pin=$(sed -n 's/^delayed //p' "$work/delay.log")
echo "delayed $pin"

# Check the CTS copy, which must run to a verdict at both corners
# Its own verdict is the design's and is reported, not required, since the tree may miss the skew
# limit itself. No finding on the CTS copy may end at the register that the test delays.
echo "checking the CTS database"
CHECK_LOG_DIR=$work/cts scripts/check_clock_tree.sh "$work/cts.odb" > "$work/cts.log" 2>&1
grep -E 'core_clk insertion|^finding|^(PASS|FAIL) check_clock_tree$' "$work/cts.log"
for corner in slow fast; do
    if ! grep -qE "^(PASS|FAIL) check_clock_tree $corner" "$work/cts.log"; then
        echo "FAIL: the CTS database gave no verdict at $corner"
        exit 1
    fi
done
if grep -F "to $pin)" "$work/cts.log" | grep -q '^finding'; then
    echo "FAIL: the CTS database already ends a finding at $pin"
    exit 1
fi

# Hold the CTS copy to goals that no tree meets, and to a goal that cannot be read
echo "checking the CTS database against impossible goals"
CLOCK_TREE_GOALS="slow_skew=0.001 slow_insertion=0.001 fast_skew=0.001" CHECK_LOG_DIR=$work/goals \
    scripts/check_clock_tree.sh "$work/cts.odb" > "$work/goals.log" 2>&1 && {
    cat "$work/goals.log"
    echo "FAIL: the CTS database meets goals of 1 ps"
    exit 1
}
for goal in "skew [0-9.]+ ns at slow" "insertion [0-9.]+ ns at slow" "skew [0-9.]+ ns at fast"; do
    if ! grep -qE "^finding: core_clk $goal misses the goal of 0.001 ns" "$work/goals.log"; then
        cat "$work/goals.log"
        echo "FAIL: no finding for the goal on $goal"
        exit 1
    fi
done
if grep -qE "^finding: core_clk insertion [0-9.]+ ns at fast misses" "$work/goals.log"; then
    echo "FAIL: the check applied a goal that was not set (insertion at fast)"
    exit 1
fi
grep -E '^finding: core_clk .* misses the goal' "$work/goals.log"
CLOCK_TREE_GOALS="slow_skew=fast" CHECK_LOG_DIR=$work/bad_goal \
    scripts/check_clock_tree.sh "$work/cts.odb" > "$work/bad_goal.log" 2>&1 && {
    cat "$work/bad_goal.log"
    echo "FAIL: an unreadable goal passes"
    exit 1
}
if ! grep -qF "finding: cannot read the clock tree goal 'slow_skew=fast'" "$work/bad_goal.log"; then
    cat "$work/bad_goal.log"
    echo "FAIL: no finding names the unreadable goal"
    exit 1
fi
echo "pass: goals of 1 ps and an unreadable goal fail the check"

# Check the delayed copy, which must fail on skew at both corners with that register the latest sink
echo "checking the late register"
if CHECK_LOG_DIR=$work/late scripts/check_clock_tree.sh "$work/late_register.odb" > "$work/late_register.log" 2>&1; then
    cat "$work/late_register.log"
    echo "FAIL: the late register passes the clock tree check"
    exit 1
fi
grep -E '^finding|^FAIL' "$work/late_register.log"
failed=0
for corner in slow fast; do
    if ! grep -F "to $pin)" "$work/late_register.log" | grep -qE "^finding: core_clk skew [0-9.]+ ns at $corner exceeds 0.7 ns"; then
        echo "FAIL: no skew finding at $corner ending at $pin"
        failed=1
    fi
done
if ! grep -qE '^FAIL check_clock_tree: [0-9]+ findings$' "$work/late_register.log"; then
    echo "FAIL: the wrapper gave no FAIL verdict"
    failed=1
fi
if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "pass: the late register fails the check on skew at both corners"
