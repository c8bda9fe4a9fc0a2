#!/bin/bash
# the crossing script on a routed toy design with one clock gate and one synchronizer
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/gate/crossing
list=tests/cases/crossing/crossings.txt
rm -rf "$out"
mkdir -p "$out"

# synthesize a toy and route it with the committed flow (or without the
# pre-route script that feeds the gate)
route_toy() {
    local source=$1 run=$2 pre="--pre-route scripts/pnr_pre_route.py"
    [ "${3:-}" = unfed ] && pre=""
    mkdir -p "$out/$run"
    RTL_FILES="tests/cases/crossing/$source rtl/cells/fpga/cell_clock_gate.v rtl/shell/sync_bit.v" \
    TOP=toy OUT=$out/$run yosys -q -l "$out/$run/yosys.log" -c fpga/synth.tcl \
        || { echo "crossing: synthesis of $source failed"; exit 1; }
    python3 scripts/check_crossings.py --json "$out/$run/toy.json" --list $list \
        --out "$out/$run/crossing_cells.csv" > "$out/$run/cells.txt" \
        || { echo "crossing: sink cells of $source not found"; cat "$out/$run/cells.txt"; exit 1; }
    CROSSING_CELLS="$out/$run/crossing_cells.csv" PNR_OUT=$out/$run nextpnr-ecp5 --85k --package CABGA554 \
        --speed 8 --json "$out/$run/toy.json" --lpf tests/cases/crossing/toy.lpf --seed 1 \
        --placer static --router router2 $pre \
        --report "$out/$run/report.json" --detailed-timing-report \
        --post-route scripts/pnr_post.py \
        --log "$out/$run/nextpnr.log" > "$out/$run/stdout.txt" 2>&1 \
        || { echo "crossing: nextpnr failed on $source, see $out/$run/nextpnr.log"; exit 1; }
}

route_toy toy.v run
route_toy toy.v run_unfed unfed
route_toy toy_gated_enable.v run_gated_enable
route_toy toy_two_gates.v run_two_gates

status=0

# the routed toy passes, with a row for the DCCA enable pin
if CROSSINGS=$list python3 scripts/pnr_summary.py "$out/run" > "$out/summary.txt" 2>&1; then
    echo "crossing: toy passes"
else
    echo "crossing: toy FAILED, see $out/summary.txt"
    status=1
fi
grep "^| toy_" "$out/summary.txt"
grep -q "^toy_gate_enable,clock_gate.enable_falling,clock_gate.gate.CE," "$out/run/crossing_delays.csv" \
    || { echo "crossing: no route into the DCCA CE pin was recorded"; status=1; }

# every bad input must fail with its own message
expect_failure() {
    local name=$1 code=$2 message=$3 file=$4 run=$5
    CROSSINGS=$file python3 scripts/pnr_summary.py "$run" > "$out/$name.txt" 2>&1
    local got=$?
    if [ $got -eq "$code" ] && grep -q "$message" "$out/$name.txt"; then
        echo "crossing: $name fails as it must"
    else
        echo "crossing: $name was NOT caught (exit $got), see $out/$name.txt"
        status=1
    fi
}

{ cat "$list"; echo "toy_missing no_such_cell 6.67"; } > "$out/list_unmatched.txt"
expect_failure unmatched 2 "matched no routed sink: toy_missing" "$out/list_unmatched.txt" "$out/run"

# the bound is the one recorded with the routed delay
cp -r "$out/run" "$out/run_tight"
sed -i 's/^\(toy_gate_enable,.*\),4\.170$/\1,1.000/' "$out/run_tight/crossing_delays.csv"
cmp -s "$out/run/crossing_delays.csv" "$out/run_tight/crossing_delays.csv" \
    && { echo "crossing: the gate bound was not found"; status=1; }
expect_failure tight_bound 2 "| toy_gate_enable | .* | 1.000 |" "$list" "$out/run_tight"

# a gate fed from the global network of its own clock
expect_failure unfed_gate 2 "fed from a global" "$list" "$out/run_unfed"

# a path into the gated branch shorter than the skew allowance
cp -r "$out/run" "$out/run_short"
sed -i 's/^\(core_clk,\$glbnet\$core_clk,gated_clk,path,\)[0-9.]*,/\10.100,/' "$out/run_short/gate_paths.csv"
cmp -s "$out/run/gate_paths.csv" "$out/run_short/gate_paths.csv" \
    && { echo "crossing: the gate path was not found"; status=1; }
expect_failure short_gate_path 2 "| \$glbnet\$core_clk | gated_clk | | | 0.100 | 0.500 |" "$list" "$out/run_short"

# a gated flop in the gate's own enable, timed to the falling edge
expect_failure gated_enable 2 "| posedge gated_clk | negedge \$glbnet\$core_clk |" "$list" "$out/run_gated_enable"
grep "^| posedge gated_clk | negedge" "$out/gated_enable.txt"

# a deep path between two gated branches of one clock
expect_failure two_gates 2 "| posedge gated_clk | posedge gated_clk_2 |" "$list" "$out/run_two_gates"
grep "^| posedge gated_clk | posedge gated_clk_2" "$out/two_gates.txt"

expect_failure missing_list 1 "missing" "$out/no_such_list.txt" "$out/run"

{ cat "$list"; echo "toy_short toy_sync"; } > "$out/list_unparsed.txt"
expect_failure unparsed_line 1 "unparsed line" "$out/list_unparsed.txt" "$out/run"

exit $status
