#!/bin/bash
# out-of-context run of the line fabric at 200 MHz: run.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
top=line_fabric
out=build/shell/ooc-$seed
mkdir -p "$out"
rm -f "$out/report.json" "$out/$top.json" "$out/nextpnr.log"

rtl=(rtl/cells/fpga/ebr_dp16kd.v rtl/cells/fpga/ebr_pdpw16kd.v rtl/cells/fpga/cell_sram_2p.v
    rtl/shell/sync_bit.v rtl/shell/async_fifo.v rtl/shell/line_rx_lane.v rtl/shell/gearbox_48_128.v
    rtl/shell/gearbox_128_48.v rtl/shell/line_rx.v rtl/shell/line_tx.v fpga/ooc/shell/line_fabric.v)

# ABC9's default script ends in &mfs, which aborts on this unit ('Lit >= 0')
# when it turns a LUT beside a carry cell into a buffer of a flop output, so
# the mapping runs that script without &mfs and the rest of synth_ecp5 as usual.
abc9_script="+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_verilog ${rtl[*]}
    synth_ecp5 -nowidelut -top $top -run :map_luts
    check -latchonly -assert
    techmap -map +/lattice/latches_map.v
    abc9 -W 300 -maxlut 4 -script $abc9_script
    clean
    synth_ecp5 -nowidelut -top $top -run map_cells:
    stat -width
    write_json $out/$top.json"

# an ABC crash leaves a netlist behind, so it is caught here
if grep -q "ABC: execution of command .* failed" "$out/yosys.log"; then
    echo "FAIL: ABC failed during synthesis, see $out/yosys.log"
    exit 1
fi

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 200 \
    --seed "$seed" --json "$out/$top.json" --report "$out/report.json" \
    --log "$out/nextpnr.log" > "$out/stdout.txt" 2>&1 || status=$?

python3 fpga/ooc/shell/summary.py "$out"
exit $status
