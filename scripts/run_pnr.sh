#!/bin/bash
# full place and route on one seed; figures go to build/pnr-SEED, or to
# PNR_DIR with the nextpnr options of PNR_OPTIONS added for a trial run.
# Router2 rips up and reroutes the nets of failing paths (--tmg-ripup): on
# the same placements it took a mac_clk path whose address route detoured
# 4.57 ns between neighbouring tiles from 113.96 to 125.63 MHz (seed 4) and
# core_clk from 55.53 to 59.76 MHz (seed 2), runs/closure-request-decode.md
set -euo pipefail
seed=${1:?seed}
top=otn_fpga_top
out=${PNR_DIR:-build/pnr-$seed}

# a report left by an earlier run must never stand for this one
rm -rf "$out"
mkdir -p "$out"

python3 scripts/check_crossings.py --json build/synth/$top.json --out "$out/crossing_cells.csv"

start=$(date +%s)
set +e
CROSSING_CELLS="$out/crossing_cells.csv" PNR_OUT="$out" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json build/synth/$top.json --lpf fpga/$top.lpf \
    --seed "$seed" --placer static --router router2 --tmg-ripup --pre-place fpga/floorplan.py \
    --report "$out/report.json" --detailed-timing-report \
    --pre-route scripts/pnr_pre_route.py --post-route scripts/pnr_post.py \
    --textcfg "$out/$top.config" ${PNR_OPTIONS:-} \
    --log "$out/nextpnr.log" > "$out/stdout.txt" 2>&1
status=$?
set -e
echo "seed $seed: nextpnr exit $status after $(( $(date +%s) - start )) s" | tee "$out/status.txt"
python3 scripts/pnr_summary.py "$out" || status=1

# the bitstream stays in build/
if [ -s "$out/$top.config" ]; then
    ecppack --compress "$out/$top.config" "$out/$top.bit" \
        && echo "seed $seed: ecppack wrote $out/$top.bit" | tee -a "$out/status.txt" \
        || { echo "seed $seed: ecppack failed" | tee -a "$out/status.txt"; status=1; }
else
    echo "seed $seed: no configuration written, ecppack not run" | tee -a "$out/status.txt"
    status=1
fi
exit $status
