#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/txcore/ooc
mkdir -p "$out"

export TMPDIR=/tmp
rm -f "$out"/report-*.json

# nextpnr aborts on a DCCA out of context, so the gate is a wire here and the
# gated branch is timed as core_clk; the full run times the real gate
export TOP=otn_tx_core
export OUT=$out
export RTL_FILES="rtl/core/otn_tx_core.v rtl/core/tx_registers.v rtl/core/tx_frame_generator.v
    rtl/core/rs_encoder.v rtl/core/tx_injector.v rtl/core/otn_scrambler.v
    rtl/cells/fpga/cell_sram_dp.v rtl/cells/fpga/ebr_dp16kd.v tb/gate/cell_clock_gate_wire.v"
yosys -q -l "$out/yosys.log" -c fpga/synth.tcl

# two seeds at a time, nextpnr is single-threaded
seeds=${*:-1}
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 80 \
        --placer static --seed "$seed" --json "$out/$TOP.json" \
        --report "$out/report-$seed.json" --log "$out/nextpnr-$seed.log" \
        > /dev/null 2>&1 &
    while [ "$(jobs -r | wc -l)" -ge 2 ]; do sleep 5; done
done
wait || true

# a missing report or a missed clock fails the run
status=0
for seed in $seeds; do
    python3 - "$out/report-$seed.json" "$seed" <<'PY' || status=1
import json, sys
report = json.load(open(sys.argv[1]))
cells = report["utilization"]
clock = report["fmax"]["clk"]
print("seed %s: %.1f MHz (target %.1f), %d LUT/carry slices, %d FF, %d EBR" % (
    sys.argv[2], clock["achieved"], clock["constraint"],
    cells["TRELLIS_COMB"]["used"], cells["TRELLIS_FF"]["used"], cells["DP16KD"]["used"]))
sys.exit(0 if clock["achieved"] >= clock["constraint"] else 1)
PY
done
exit $status
