#!/bin/bash
# Flops kept equal to an expression of other state, each proved by induction
# with yosys on a copy of its module that carries the invariant as the wire
# proof_ok (with a reference register where the invariant needs one), then
# each with a planted fault that must fail the same proof.
set -uo pipefail
cd "$(dirname "$0")/.."
command -v yosys > /dev/null || { echo "flop-invariants: yosys is not installed"; exit 1; }

out=build/flop_invariants
rm -rf "$out"
mkdir -p "$out"

# name | module file | top | other files | proof lines, which define proof_ok | planted fault (sed on the module)
cases=(
"line_down|rtl/shell/rx_line_control.v|rx_line_control|rtl/shell/eclk_sync_sequence.v|(* keep *) wire proof_ok = line_down == (state != RUN);|s/|| (state == RUN \&\& !clock_lost)/|| (state == RUN)/"
"event_log_merges|rtl/core/rx_event_log.v|rx_event_log|tests/cases/flop_invariants/sram_2p_box.v|reg [15:0] proof_merges; always @(posedge clk or negedge rst_n) if (!rst_n) proof_merges <= 16'd0; else proof_merges <= proof_merges + {11'd0, merged_sum}; (* keep *) wire proof_ok = proof_merges == merges;|s/merges_base <= merges_base + {11'd0, merges_late};/merges_base <= merges_base;/"
"event_log_first|rtl/core/rx_event_log.v|rx_event_log|tests/cases/flop_invariants/sram_2p_box.v|(* keep *) wire proof_ok = first == (held & (~held + 1'b1));|s/first_next = held_next \& (~held_next + 1'b1)/first_next = held \& (~held + 1'b1)/"
)

# the outcome of one proof: proved, failed (a counterexample) or undecided
prove() {
    local name=$1 file=$2 top=$3 others=$4
    local log=$out/$name.log
    PROOF_FILES="$file $others" PROOF_TOP=$top timeout 900 yosys -c tests/cases/flop_invariants/prove.tcl > "$log" 2>&1
    local status=$?
    outcome=undecided
    if [ $status -eq 0 ] && grep -q "^Induction step proven: SUCCESS!" "$log"; then
        outcome=proved
    elif [ $status -ne 0 ] && grep -q "proof did fail" "$log"; then
        outcome=failed
    fi
    echo "$name: $outcome ($log)"
}

# a copy of the module with the proof lines added before its last endmodule
with_invariant() {
    local source=$1 invariant=$2 target=$3
    awk -v line="    $invariant" '
        { lines[NR] = $0; if ($0 ~ /^endmodule/) last = NR }
        END { for (i = 1; i <= NR; i++) { if (i == last) print line; print lines[i] } }' "$source" > "$target"
    grep -q "proof_ok" "$target"
}

status=0
for entry in "${cases[@]}"; do
    IFS='|' read -r name file top others invariant fault <<< "$entry"
    if ! with_invariant "$file" "$invariant" "$out/$name.v"; then
        echo "flop-invariants: $name: the invariant could not be added to $file"
        status=1
        continue
    fi
    prove "$name" "$out/$name.v" "$top" "$others"
    [ "$outcome" = proved ] || { echo "flop-invariants: $name is not proved"; status=1; }

    sed "$fault" "$out/$name.v" > "$out/$name.fault.v"
    if cmp -s "$out/$name.v" "$out/$name.fault.v"; then
        echo "flop-invariants: $name: the planted fault did not apply"
        status=1
        continue
    fi
    prove "$name.fault" "$out/$name.fault.v" "$top" "$others"
    [ "$outcome" = failed ] || { echo "flop-invariants: $name: the planted fault was not caught"; status=1; }
done

[ $status -eq 0 ] && echo "flop-invariants: ${#cases[@]} invariants proved, each planted fault caught"
exit $status
