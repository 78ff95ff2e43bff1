#!/usr/bin/env bash
# The IR ECO's blocked-net search on a small routed DEF drawn for it
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/tests/blocked_nets
mkdir -p "$work"
failed=0

# Three routed nets and a supply net: one wire crosses the new box, one via lands beside it, one
# wire passes 2 um away; the supply net crosses it too and is not a signal net
cat > "$work/design.def" <<'DEF'
VERSION 5.8 ;
DESIGN test ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - crossing ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 0 ) ( * 30000 ) ;
    - via_beside ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 20300 ) ( 9500 * )
      NEW Metal2 ( 9500 20300 ) Via2_YX ;
    - far ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED Metal2 ( 14000 0 ) ( * 30000 )
      NEW Metal2 ( 14000 30000 ) RECT ( -100 -570 100 0 ) ;
    - VDD ( g VDD ) + USE POWER
      + ROUTED Metal2 ( 11000 0 ) ( * 30000 ) ;
END NETS
END DESIGN
DEF
printf 'Metal2 10000 20000 12000 20440\nMetal3 10000 20000 12000 20440\n' > "$work/boxes.txt"

if ! python3 eco/blocked_nets.py "$work/design.def" "$work/boxes.txt" --margin 500 > "$work/found.txt" 2> "$work/found.log"; then
    cat "$work/found.log"
    echo "FAIL: the search stopped on a good DEF"
    failed=1
fi
if [ "$(sort "$work/found.txt" | tr '\n' ' ')" = "crossing via_beside " ]; then
    echo "pass: the crossing wire and the via beside the box are found, the far wire and the supply net are not"
else
    echo "FAIL: found '$(tr '\n' ' ' < "$work/found.txt")', expected 'crossing via_beside'"
    failed=1
fi

# A DEF whose net count is wrong, and a routing statement that cannot be read, must stop the search
sed 's/^NETS 4 ;/NETS 5 ;/' "$work/design.def" > "$work/bad_count.def"
sed 's/( \* 30000 ) ;/( * thirty ) ;/' "$work/design.def" > "$work/bad_point.def"
for bad in bad_count bad_point; do
    if python3 eco/blocked_nets.py "$work/$bad.def" "$work/boxes.txt" > /dev/null 2> "$work/$bad.log"; then
        echo "FAIL: the search passed $bad.def"
        failed=1
    else
        echo "pass: $bad.def stops the search: $(tail -1 "$work/$bad.log")"
    fi
done
exit $failed
