# Decoder lane, out-of-context timing at 80 MHz

The lane was synthesized alone with `fpga/ooc/decoder/run.sh lane SEED`
(`synth_ecp5 -nowidelut -noflatten`, then `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --freq 80 --placer static`) on seeds 1, 2
and 3, and again on seeds 1 and 2 after the Chien and Forney stage was rebuilt
to evaluate one position a clock (last section). The symbol buffer uses the FPGA implementation of `cell_sram_2p`
(512 x 18, one DP16KD). `fpga/ooc/decoder/summary.py` prints the figures below
from the nextpnr report and fails if the report is missing, has no figure for
`clk`, or shows less than 80 MHz. The failing branch was seen once on a copy
of the seed 1 report with the constraint raised to 200 MHz.

| Chien stage | Seed | LUT4 | FF | EBR | Fmax (MHz) | Worst path (ns) |
|---|---|---|---|---|---|---|
| two positions a clock | 1 | 2,494 | 1,295 | 1 | 162.6 | 6.15 |
| two positions a clock | 2 | 2,494 | 1,295 | 1 | 153.7 | 6.51 |
| two positions a clock | 3 | 2,494 | 1,295 | 1 | 154.8 | 6.46 |
| one position a clock | 1 | 1,756 | 1,351 | 1 | 153.1 | 6.53 |
| one position a clock | 2 | 1,756 | 1,351 | 1 | 142.8 | 7.00 |

LUT4 is the `TRELLIS_COMB` count of the nextpnr report, carry cells included.
With two positions a clock, sixteen lanes take about 39,900 LUT4, 20,700 FF and 16 EBRs. The plan
estimated 1,900 LUTs and 2 EBRs a lane. The second EBR is not needed because
the lane holds no GF table (the Forney division is done by exponentiation).
Of the 2,414 LUT4 that Yosys maps, the Chien and Forney stage takes 1,299, the
key equation 605, the syndromes 244 and the buffer control and output pass
the rest.

The worst path of seeds 1 and 2 runs from the Chien stage's copy of `L`
through the correctable test into the correction registers of the output
pass, which load on the last symbol of a codeword:

```
clk-to-q  0.40  0.40 Source chien_forney.length_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
   logic  0.18  3.81 Source chien_forney.correctable_LUT4_Z.F
   logic  0.18  6.03 Source index_LUT4_Z_4_C_LUT4_C_1_B_LUT4_B_A_TRELLIS_FF_Q_DI_LUT4_D.F
   setup  0.00  6.15 Source index_LUT4_Z_4_C_..._TRELLIS_FF_DI.DI
2.02 ns logic, 4.14 ns routing
```

On seed 3 it is the key-equation update itself, from `delta` through one GF
multiplier and the XOR into the operand register of the discrepancy
multiplier (6.46 ns, 1.48 ns of it logic in six LUT levels).

## Fixes from the first runs

The first synthesis stopped on conflicting drivers, because one `integer`
served as loop index in a clocked process and in a combinational one. Each
process now has its own index.

With the hierarchy kept, every constant multiplier of the syndrome and Chien
stages was built as a full GF multiplier, because `gf_mul_alpha` passed its
constant into a `gf_mul` instance and the constant never reached the logic.
The constant columns are now formed inside `gf_mul_alpha`. The first timed
run also showed the key equation's syndrome index, computed as `r + 1 - j`
by a carry chain in front of a 16-to-1 multiplexer, as the worst path. It is
now a pointer register stepped with the loop counters.

| Lane, seed 1 | Synthesis | LUT4 (Yosys) | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| first run | flattened | 2,382 | 126.6 | syndrome index into `mac_syndrome`, 7.90 ns |
| constant columns in `gf_mul_alpha`, index pointer | flattened | 2,305 | 145.5 | lane index into the key-equation start, 6.87 ns |
| as above | hierarchy kept, as committed | 2,414 | 162.6 | table above |
| constant passed to `gf_mul` | hierarchy kept | 4,842 | not placed | |

## Bank

`fpga/ooc/decoder/run.sh bank 1` places all sixteen lanes together. It took
about 7 minutes (222 s of placement, 180 s of routing).

| Unit | LUT4 | FF | EBR | Fmax (MHz) | Worst path (ns) |
|---|---|---|---|---|---|
| `rs_decoder_bank`, seed 1 | 39,864 | 20,720 | 16 | 122.0 | 8.19 |

The worst path starts at one lane's `ready` register and runs through the
input qualification (`take`, `symbol_valid`, the test for symbol 254) into the
write enable of that lane's EBR. Of its 8.19 ns, 6.59 ns are routing, most of
it on `symbol_valid` and `last`, which enable a few hundred registers each:

```
clk-to-q  0.40  0.40 Source g_lane[11].lane.ready_TRELLIS_FF_Q.Q
   logic  0.18  2.60 Source g_lane[11].lane.symbol_valid_LUT4_Z.F
   logic  0.18  4.60 Source g_lane[11].lane.last_LUT4_Z.F
   logic  0.18  6.95 Source g_lane[11].lane.write_en_LUT4_Z.F
   setup  0.13  8.19 Source g_lane[11].lane.buffer.g_row[0].g_column[0].g_dp.tile.ebr.WEA
1.60 ns logic, 6.59 ns routing
```

If this path grows in the full design, the symbol-254 test can come from a
register loaded with the count, and the write enable can be decoded ahead of
the fan-out. Neither was done. An earlier bank run with the hierarchy
flattened and the index adder still in place was stopped during routing and
gave no figure.

## Chien stage at one position a clock

The full design did not route, and the sixteen lanes were the largest part of
it. The Chien stage evaluated two positions a clock only to leave time for a
serial Forney pass (8 clocks a root) before the next start at `last`. It now
starts when its key equation is done, evaluates one position a clock, and
passes every root through a pipeline of a combinational GF(2^8) inverter over
GF((2^4)^2) and one `gf_mul`. The root list is double-buffered, and symbol 254
of the last three codewords is kept in registers so that the output pass
never reads the buffer on two clocks in a row (the schedule and its margin
are in the decoder section of the specification).

Module counts from `synth_ecp5 -nowidelut` of each module alone, flattened,
and the lane out of context (seeds 1 and 2 of each version, the earlier
version rerun from a copy of the committed files, which gave the figures of
the table above again):

| Unit | Two positions a clock | One position a clock |
|---|---|---|
| `rs_chien_forney`, LUT4 + CCU2C | 1,241 + 12 | 509 + 12 |
| `rs_chien_forney`, FF | 521 | 548 |
| `rs_key_equation`, LUT4 + CCU2C / FF | 603 + 9 / 414 | 617 + 9 / 416 |
| `rs_decoder_lane`, LUT4 + CCU2C | 2,325 + 25 | 1,563 + 25 |
| `rs_decoder_lane`, FF | 1,295 | 1,351 |
| lane out of context, `TRELLIS_COMB` | 2,494 | 1,756 |
| lane out of context, Fmax seed 1 / seed 2 (MHz) | 162.6 / 153.7 | 153.1 / 142.8 |

Sixteen lanes now take about 28,100 LUT4, 11,800 fewer than before and below
the plan's 1,900 a lane. The flip-flops grow by 56 a lane: 27 for symbol 254,
27 in the Chien stage (the second root list replaces the numerator and
denominator lists) and 2 for the `done` pulse. Of the 509 LUT4 of the Chien
stage, the inverter takes about 70 and the multiplier about 54 when the
hierarchy is kept. The inverter's basis pair was picked from the 64
isomorphisms by synthesizing each, and they ranged from 70 to about 90 LUT4.

The worst path of seed 1 runs from a tally-stage register through the
received-symbol select, the popcount and the carry chain into `list_ones`.
On seed 2 it is the inverter, from `found_odd_sum` to `forney_inverse` in
eight LUT levels:

```
clk-to-q  0.40  0.40 Source chien_forney.found_odd_sum_TRELLIS_FF_Q_1.Q
   logic  0.18  1.35 Source chien_forney.invert.inverse_LUT4_Z_2_B_LUT4_Z_1_A_LUT4_Z.F
   ...
   setup  0.00  7.00 Source chien_forney.forney_inverse_TRELLIS_FF_Q_2.DI
1.84 ns logic, 5.17 ns routing
```

The first timed run of the new stage reached 127.9 and 140.0 MHz (1,769
`TRELLIS_COMB`), with the worst path through an 8-bit compare of the tally
position against 254 in front of the same popcount. The compare is gone,
because the first position of every search is 254 and the tally stage
already carries that flag. That run also had the first basis pair tried for
the inverter, which took 82 LUT4 alone.

The bank was not placed again, and no full place and route was run with
this stage.

## Not covered

Hold was not reported separately. Only seed 1 of the bank was placed, and
the bank was placed alone, so the figures say nothing about routing at the
fill of the full design or about the floorplan that puts each lane beside its
EBR. The ASIC SRAM model and the clock gate were not part of these runs.
