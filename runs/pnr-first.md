# First place and route of the complete design

## Attempt 1: four seeds, static placer, router2 (stopped)

The complete top level at commit 025ec58 (core, shell, bridge and trace, the
register bridge no longer a stub) was synthesized with `make synth` and
placed and routed on seeds 1 to 4 side by side with `scripts/run_pnr.sh`
(`--placer static --router router2`). The packer reported:

```
Info:         TRELLIS_COMB:   64889/  83640    77%
Info:           TRELLIS_FF:   38033/  83640    45%
Info:               DP16KD:     103/    208    49%
Info:                 DCCA:       7/     56    12%
```

Placement took about 15 minutes a seed. The placer's own estimates after
placement, seed 1 to 4:

| clock | constraint MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 60 | 69.85 | 70.47 | 64.28 | 64.95 |
| rx_sclk | 150 | 125.22 | 126.73 | 134.63 | 142.98 |
| tx_sclk | 150 | 204.71 | 177.62 | 138.08 | 199.84 |
| mac_clk | 125 | 118.95 | 116.46 | 128.21 | 117.90 |
| rgmii_rxc | 125 | 211.95 | 186.08 | 201.86 | 197.47 |

The router did not converge. After 27 minutes of routing, overuse on seed 1
had stopped falling at about 12,400 wires, and on seed 3 it had fallen to
4,945 at iteration 12 and then risen every iteration to 9,505 at iteration
25:

```
seed 3: overuse 104100 52822 28854 16839 10930 8585 7114 6362 5878 5607 5157
        4945 5001 5153 5232 5469 5865 6303 6739 7019 7534 8003 8219 9033 9505
```

All four runs were stopped, and no routed figure exists from this attempt.
The trial run on the pruned design (46,052 LUTs, 61 %) had routed in
135 s with the same settings, so the cause is congestion at 77 % fill.

## Diagnosis

Seed 1 was placed again with `--router2-heatmap`, and two other flows were
tried on the same netlist. Neither converged either:

| flow | placer estimate core_clk MHz | router state when stopped |
|---|---|---|
| static placer, router2 (heatmap) | 69.85 | overuse 12,630 at iteration 15, flat since iteration 9 |
| heap placer, router2 | 46.62 | overuse 10,502 at iteration 8 |
| static placer, router1 | 69.85 | 126,017 arcs left after 1,725 s, falling by a few hundred a thousand iterations |

The heatmap of iteration 8 charges congestion to nets by name. Summed by
unit, the trace capture is far ahead of everything else, and the hot tiles
sit in the centre of the die (columns 64 to 79, rows 40 to 71):

| nets | congestion |
|---|---|
| `trace.g_bank.read_data` (host read mux, 1,728 EBR outputs into 32 bits) | 5,412 |
| `core.decoder.g_lane` (all 16 lanes) | 2,214 |
| `core.analyzer.accounting` (256 entry marks and their read mux) | 1,945 |
| `trace.root_word` (write-tree root, 154 bits to 12 branches) | 1,933 |
| `trace.g_bank.branch_data` | 1,168 |
| `core.transmit.injector` | 1,162 |
| `trace.g_bank.branch_address` | 685 |

The trace's read mux collects every EBR output bit at one place and its
write tree is a star from one root, so twelve 154-bit buses radiate from the
centre and twelve 144-bit buses return to it. The fix is structural: select
the word inside each bank before the banks are combined, and carry the write
data along a chain of banks instead of a star.

## Attempt 2: trace ring rebuilt for routability (diverged)

The trace capture was rebuilt (word select beside each bank, write data
along a chain of banks; `runs/trace-ooc.md`), which cut its out-of-context
congestion from 7,118 to 1,502. Seeds 1 to 4 were placed and routed again at
commit 692a90f with the same flow. The router again stopped converging, and
all four runs were stopped after about 20 minutes of routing:

```
seed 1: overuse 109307 57888 33187 21092 15918 13461 12334 11687 11489 11068 11062
seed 3: overuse 104649 54104 28277 16077 10896 8049 6716 6005 5036 4721 4522 4284
        4084 4178 4122 4255 4289 4263 4419 4770 5074 5258 5535 5971 6093
```

A heatmap run of seed 3 charged 15,288 units of congestion at its 28th
iteration: the trace chain and read tree still 7,700 of it (chain data 2,812,
bank read data 1,988), the decoder lanes 3,592, the rest under 300 a unit.
The congestion by tile sits in a band of the die across the EBR row at
y = 70, between x = 40 and x = 56.

## Attempt 3: flattened synthesis (diverged)

Synthesis had kept the hierarchy up to this point and only flattened
afterwards, so no constant or unused output was optimized across units.
Flattening before mapping (`fpga/synth.tcl`, commit 79f575d) took the design
from 63,639 to 60,534 LUTs (72 %). Seeds 1 to 4 were placed and routed side
by side. The placer's estimates:

| clock | constraint MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 60 | 56.22 | 58.67 | 55.07 | 61.82 |
| rx_sclk | 150 | 126.10 | 155.23 | 135.65 | 145.43 |
| tx_sclk | 150 | 154.49 | 187.86 | 158.35 | 159.06 |
| mac_clk | 125 | 123.59 | 136.11 | 125.52 | 131.67 |
| rgmii_rxc | 125 | 163.61 | 163.45 | 171.03 | 145.73 |

Overuse now fell much further, to 444 on seed 2 at iteration 31 and 858 on
seed 4, but then rose again on every seed:

```
seed 2: 95283 46763 24465 13716 8344 5924 4589 3570 2812 2315 1946 1701 1519
        1251 1182 1049 960 843 840 749 678 646 585 524 529 513 481 522 505 486
        444 482 503 516 504 524 556 516 589 548 547 568 571 583 602 569 589 641
        746 788 826 920 976 1031 1150 1186 1271 1342 1449 1596 1739 1896 2116
        2359 2738 2773 3107 3261 3597 3798 4076 4535 4955 5275
```

## Attempt 4: trace ring kept in one EBR row (worse)

A pre-place script constrained every `trace.` cell (4,798 of them) to the
band y = 76 to 94 around the bottom EBR row, which holds 52 EBRs, on the
flattened netlist of attempt 3, with the static and with the heap placer.
Both were worse than attempt 3 at the same iteration (overuse 14,715 at
iteration 7 with the static placer, 14,734 at iteration 6 with heap, against
about 5,300 without the region) and were stopped. Crowding the whole ring
into one band concentrates its chain and read tree instead of spreading them,
so the script was not kept.

## Attempt 5: router without timing weights (worse)

Router2 scales the congestion cost of an arc by 1 - crit^2 (at least 0.05),
so arcs near the worst core_clk path, which the placer already estimated
below 60 MHz, are charged almost nothing for the wires that they share. If
those arcs kept the overuse alive, routing the same placement without timing
weights would converge. Seed 2 was placed as in attempt 3 (`--no-route
--write`), and the placed design was routed with router2 and the
`timing_driven` setting of the placed netlist cleared (the setting stored in
the written JSON overrides the command line, so it was edited there). The
placer estimate was core_clk 58.04 MHz, as before. Overuse fell more slowly
than with timing weights from the second iteration on, and the run was
stopped at iteration 11:

| iteration | 1 | 3 | 5 | 7 | 9 | 11 |
|---|---|---|---|---|---|---|
| attempt 3, seed 2, timing-driven | 95,283 | 24,465 | 8,344 | 4,589 | 2,812 | 1,946 |
| attempt 5, seed 2, no timing weights | 99,142 | 26,536 | 13,265 | 10,726 | 9,725 | 9,221 |

The timing weights are therefore not what keeps the router from converging.
The cause is the demand for wires where the design is dense, so the fix is
to lower that demand.

## What made it route

The design was then made smaller and placed differently (`runs/pnr-full.md`).
The decoder lane's Chien and Forney stage was rebuilt (16 lanes from about
39,900 to 28,100 LUT4), which alone did not help: at commit d19b41e the
router stalled at about 4,500 overused wires on seeds 3 and 4. The heatmap of
that run put the congestion in a band over the EBR rows at y = 70 and 82.
The placer had filled exactly those two rows (104 sites) with the 103 EBRs,
so every EBR user crowded around them while the rows at y = 22 and 46 stayed
empty. A pre-place floorplan (`fpga/floorplan.py`) binds the 48 trace EBRs
in the top row and spreads the 16 decoder buffers along the second. The
same netlist then routed to zero overuse on seeds 1, 3 and 4 in 261 to
296 s of routing.
