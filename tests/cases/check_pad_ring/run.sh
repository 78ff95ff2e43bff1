#!/usr/bin/env bash
# Pad ring check on the placed design and on copies with two pads swapped and one supply strap cut
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/check_pad_ring
placed=build/shapinsay/3_place.odb
mkdir -p "$work"

if [ ! -f "$placed" ]; then
    echo "FAIL: $placed is missing; run make place first"
    exit 1
fi
cp "$placed" "$work/placed.odb"

# Join the pad straps with the grid's own procedure
# A placed design from before the pad straps were joined gains them here, and one from after is left
# as it is.
echo "writing $work/joined.odb"
cat > "$work/join.tcl" <<'TCL'
set pdn_procs_only 1
source $::env(PROJECT_ROOT)/flow/pdn.tcl
read_db $::env(WORK)/placed.odb
join_pad_straps
write_db $::env(WORK)/joined.odb
TCL
if ! WORK="$PWD/$work" make -s tcl SCRIPT="$work/join.tcl" > "$work/join.log" 2>&1; then
    cat "$work/join.log"
    echo "FAIL: the joined copy was not written (see $work/join.log)"
    exit 1
fi
grep '^pad straps' "$work/join.log"

# Swap core_clk on the south side with tx_data_0 on the north side
echo "writing $work/swapped.odb"
cat > "$work/swap.tcl" <<'TCL'
read_db $::env(WORK)/joined.odb
set block [ord::get_db_block]
set a [$block findInst u_pads.u_pad_core_clk]
set b [$block findInst u_pads.u_pad_tx_data_0]
set places {}
foreach inst [list $a $b] {
  lappend places [list [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
}
foreach inst [list $b $a] place $places {
  lassign $place orient x y
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation 0 0
  $inst setLocation [expr {$x - [[$inst getBBox] xMin]}] [expr {$y - [[$inst getBBox] yMin]}]
  $inst setPlacementStatus FIRM
}
write_db $::env(WORK)/swapped.odb
TCL
if ! WORK="$PWD/$work" make -s tcl SCRIPT="$work/swap.tcl" > "$work/swap.log" 2>&1; then
    echo "FAIL: the swapped copy was not written (see $work/swap.log)"
    exit 1
fi

# Cut the TopMetal1 bridges between u_pads.u_pad_vss_2 and the VSS ring
echo "writing $work/cut.odb"
cat > "$work/cut.tcl" <<'TCL'
read_db $::env(WORK)/joined.odb
set block [ord::get_db_block]
set pad [[$block findInst u_pads.u_pad_vss_2] getBBox]
set core [$block getCoreArea]
set cut 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
    if {[$sbox xMax] > [$pad xMin] && [$sbox xMin] < [$pad xMax] && [$sbox yMax] <= [$core yMin]} {
      puts "cutting VSS TopMetal1 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      odb::dbSBox_destroy $sbox
      incr cut
    }
  }
}
if {!$cut} {
  puts "no bridge found at u_pads.u_pad_vss_2"
  exit 1
}
write_db $::env(WORK)/cut.odb
TCL
if ! WORK="$PWD/$work" make -s tcl SCRIPT="$work/cut.tcl" > "$work/cut.log" 2>&1; then
    cat "$work/cut.log"
    echo "FAIL: the cut copy was not written (see $work/cut.log)"
    exit 1
fi
grep '^cutting' "$work/cut.log"

# Check the joined placed design, which must pass
echo "checking the placed design with its pad straps joined"
if ! CHECK_DESIGN="$PWD/$work/joined.odb" make -s tcl SCRIPT=scripts/check_pad_ring.tcl > "$work/joined_check.log" 2>&1; then
    cat "$work/joined_check.log"
    echo "FAIL: the placed design fails the pad ring check"
    exit 1
fi
tail -n 1 "$work/joined_check.log"

# Check a copy, which must fail with exactly the expected findings
expect() {
    local name=$1 count=$2
    echo "checking the $name copy"
    if CHECK_DESIGN="$PWD/$work/$name.odb" make -s tcl SCRIPT=scripts/check_pad_ring.tcl > "$work/$name.log" 2>&1; then
        cat "$work/$name.log"
        echo "FAIL: the $name copy passes the pad ring check"
        exit 1
    fi
    grep '^finding:' "$work/$name.log" | sort > "$work/$name.found"
    sort > "$work/$name.expected"
    cat "$work/$name.found"
    grep '^FAIL check_pad_ring' "$work/$name.log"
    if diff -u "$work/$name.expected" "$work/$name.found" && grep -q "^FAIL check_pad_ring: $count\$" "$work/$name.log"; then
        echo "pass: the $name copy fails the check with the expected findings"
    else
        echo "FAIL: the $name copy did not give the expected findings (see $work/$name.log)"
        exit 1
    fi
}

expect swapped "3 findings" <<'TEXT'
finding: u_pads.u_pad_core_clk is on the north side, planned on the south side
finding: u_pads.u_pad_tx_data_0 is on the south side, planned on the north side
finding: the south side's pad nearest the southwest corner is u_pads.u_pad_tx_data_0, not u_pads.u_pad_core_clk
TEXT

expect cut "1 finding" <<'TEXT'
finding: u_pads.u_pad_vss_2 is not joined to the VSS core ring
TEXT
