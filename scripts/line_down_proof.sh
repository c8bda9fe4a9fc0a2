#!/bin/bash
# the receive line control's line_down flop equals its state decode, proved
# by induction, then a planted fault that must fail the same proof
set -uo pipefail
cd "$(dirname "$0")/.."
command -v yosys > /dev/null || { echo "line-down-proof: yosys is not installed"; exit 1; }

out=build/line_down_proof
rm -rf "$out"
mkdir -p "$out"

prove() {
    local name=$1 file=$2
    local log=$out/$name.log
    LINE_CONTROL=$file timeout 600 yosys -c tests/cases/line_down_flop/prove.tcl > "$log" 2>&1
    local status=$?
    outcome=undecided
    if [ $status -eq 0 ] && grep -q "^Induction step proven: SUCCESS!" "$log"; then
        outcome=proved
    elif [ $status -ne 0 ] && grep -q "proof did fail" "$log"; then
        outcome=failed
    fi
    echo "$name: $outcome ($log)"
}

status=0
prove proof rtl/shell/rx_line_control.v
[ "$outcome" = proved ] || { echo "line-down-proof: line_down is not proved equal to state != RUN"; status=1; }

# planted fault: the flop stays set in RUN after the clock is lost
sed 's/|| (state == RUN \&\& !clock_lost)/|| (state == RUN)/' rtl/shell/rx_line_control.v > "$out/fault.v"
if cmp -s rtl/shell/rx_line_control.v "$out/fault.v"; then
    echo "line-down-proof: the planted fault did not apply"
    status=1
else
    prove fault "$out/fault.v"
    [ "$outcome" = failed ] || { echo "line-down-proof: the planted fault was not caught"; status=1; }
fi

[ $status -eq 0 ] && echo "line-down-proof: proved, planted fault caught"
exit $status
