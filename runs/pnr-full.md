# Complete design placed and routed

The complete top level (core, shell, register bridge, trace) now places and
routes on the LFE5U-85F-8 in CABGA554. `make pnr-seeds` synthesizes it flat
with `synth_ecp5 -nowidelut` and runs `scripts/run_pnr.sh` on seeds 1 to 4
side by side: `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer
static --router router2` with the committed constraints (no
`--lpf-allow-unconstrained`), the pre-place floorplan `fpga/floorplan.py`,
the pre-route script `scripts/pnr_pre_route.py`, the post-route measurements
of `scripts/pnr_post.py`, the run summary `scripts/pnr_summary.py` and
`ecppack`. A seed took 682 to 715 s in all, with four side by side. The
figures below are from commit 39e5e16 unless a row names another commit.
The bitstreams stay in `build/`.

## What made it route

The earlier attempts (`runs/pnr-first.md`) diverged in the router. Two
changes made the difference. The decoder lane's Chien and Forney stage was
rebuilt (`runs/decoder-ooc.md`), which took the flat netlist from 60,513 to
48,984 LUTs, but at commit d19b41e the router still stalled at about 4,500
overused wires on seeds 3 and 4. The heatmap of that run put the congestion
in a band over the EBR rows at y = 70 and 82. The placer had filled exactly
those two rows (104 sites) with the 103 EBRs, while the rows at y = 22 and
46 stayed empty. The floorplan binds the 48 trace EBRs along the top row and
spreads the 16 decoder buffers along the second, and every run since has
routed to zero overuse in 160 to 300 s of routing.

## Resources

From the nextpnr report of seed 1 and, per unit, from `make unit-stat` (a
synthesis that keeps the hierarchy, so its totals are above the flat ones).

| resource | used | available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 50,640 | 83,640 (61 %) |
| TRELLIS_FF | 39,285 | 83,640 (47 %) |
| DP16KD bels (42 DP16KD and 61 PDPW16KD) | 103 | 208 |
| DCCA | 10 | 56 |
| EHXPLLL | 2 | 4 |
| IOLOGIC | 25 | 224 |

| unit | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| whole design (hierarchy kept) | 48,445 | 1,758 | 39,442 | 103 |
| otn_core | 41,856 | 1,087 | 32,642 | 45 |
| rs_decoder_bank (16 lanes) | 26,743 | 400 | 21,762 | 16 |
| rs_decoder_lane | 1,671 | 25 | 1,351 | 1 |
| rx_aligner | 2,508 | 22 | 1,305 | 0 |
| otn_scrambler | 347 | 0 | 145 | 0 |
| rx_oh_extract | 473 | 7 | 1,548 | 0 |
| rx_analyzer | 2,828 | 219 | 1,484 | 5 |
| otn_tx_core | 8,179 | 397 | 4,588 | 24 |
| tx_injector | 2,600 | 352 | 1,446 | 16 |
| line_rx | 1,676 | 279 | 1,585 | 4 |
| line_tx | 601 | 17 | 342 | 4 |
| host_bridge | 1,512 | 223 | 1,582 | 2 |
| trace_capture | 2,066 | 14 | 2,791 | 48 |

The unit table comes from `python3 scripts/unit_table.py
build/units/stat_units.txt ...` after `make unit-stat` at commit 39e5e16.

## Clocks

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 60.00 | 71.13 | 65.33 | 75.19 | 71.64 |
| gated injector branch | 60.00 | 145.31 | 140.86 | 129.07 | 145.10 |
| rx_sclk | 150.01 | 174.31 | 159.39 | **147.82** | 174.52 |
| tx_sclk | 150.01 | **138.54** | **128.58** | **133.92** | **129.30** |
| mac_clk | 125.00 | **112.88** | **119.01** | **102.47** | **122.03** |
| rgmii_rxc | 125.00 | 138.66 | 133.19 | 138.43 | 134.12 |
| osc_clk | 25.00 | 306.18 | 378.64 | 353.48 | 378.64 |

From the nextpnr log of seed 1:

```
Info:     iter=91 wires=983717 overused=0 overuse=0 archfail=0
Info: Router2 time 186.34s
ERROR: Max frequency for clock                  '$glbnet$tx_sclk': 138.54 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock                 '$glbnet$core_clk': 71.13 MHz (PASS at 60.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$mac_clk': 112.88 MHz (FAIL at 125.00 MHz)
```

Misses are in bold. nextpnr reported no hold violation on any seed; it
prints hold figures only for a violating path, so there is no hold slack to
quote. No seed of this commit meets every clock.

Worst paths of seed 1, from the summary:

| clock | ns | from | to |
|---|---|---|---|
| core_clk | 14.06 | frame generator word index | encoder of lane 1, parity select |
| tx_sclk | 7.22 | transmit FIFO read pointer | FIFO state, 12 LUT levels after the pointer adder |
| mac_clk | 8.86 | MDIO management edge detector | MDIO read register, one 4.07 ns route |
| rx_sclk | 5.74 | lane 0 deskewed data | lane 0 PRBS-7 compare |
| rgmii_rxc | 7.21 | receive frame start compare | receive frame start flag |
| gated branch | 6.88 | injector period compare | injector phase |

## Runs that led here

| commit | change | seeds meeting every clock | summary |
|---|---|---|---|
| d19b41e | floorplan, seeds 1, 3, 4 | none (seed 1: rx_sclk 147.32, seed 3: core_clk 55.73, seed 4: rx_sclk 140.10 and tx_sclk 149.48) | not run |
| 16b9965 | the same with the post-route search made faster | 1, 2, 4 (seed 3: rx_sclk 134.26, mac_clk 119.05) | failed: gate enable route 3.76 to 4.16 ns against 3.17 ns, DELAYF pins not found |
| 7fe7a70 | gate DCCA and enable flop placed together, DELAYF pins found | none (core reset 15.45 ns in fabric on seed 3, receive reset 7.13 ns on seed 1) | crossings met |
| 310adb7 | core and receive resets on global lines | none (mac_clk 120.5 and 121.4 on seeds 1 and 2, tx_sclk 141.6 and 149.4 on seeds 3 and 4) | crossings met |
| 8cda82f | MAC byte compares against registered limits | none, as in the table above | failed on the reset buffers, taken for gates |
| 39e5e16 | the reset buffers no longer taken for gates | none, as in the table above (placements identical to 8cda82f) | crossings and gate checks met, clock misses as above |

The best run so far is 16b9965, where three seeds met every clock, but its
gate enable route and its missing DELAYF sinks failed the crossing check.
Each later change that the reports asked for (the gate's enable flop beside
its DCCA, the two large resets on global lines, the MAC compares) fixed the
path it aimed at, and moved the placement enough that other paths of
`tx_sclk` and `mac_clk` now miss: in the runs of 8cda82f the worst paths of
both clocks have single routes of 3 to 4 ns inside small units. That is
placement quality, not logic depth, and it is where closure work goes next.

## Crossings and the clock gate

Every crossing of `fpga/crossings.txt` (29 crossings, 497 sinks) was found
after routing and is within its bound on all four seeds. Seed 1:

| crossing | worst route ns | with 1.0 ns flop allowance | bound ns |
|---|---|---|---|
| injector_gate_enable (enable flop to DCCA CE) | 0.649 | 1.649 | 4.17 |
| core_reset_global (reset flop to its DCCA) | 1.248 | 2.248 | 8.33 |
| rx_reset_global | 0.874 | 1.874 | 3.33 |
| delay_control (DELAYF LOADN and MOVE) | 3.666 | 4.666 | 33.3 |
| training_enable | 1.855 | 2.855 | 6.67 |
| rx_fifo_read_pointer | 1.078 | 2.078 | 6.67 |
| tx_line_reset | 1.351 | 2.351 | 6.67 |

The other 22 are under 2.6 ns with the allowance against bounds of 6.67 ns
or more, except the edge-clock STOP and RST (3.57 ns against 133 ns). nextpnr fed the gate's DCCA from the PLL output after the pre-route
script moved it, and timed `core_clk` and the gated branch as two unrelated
clocks, so the summary checks them (seed 1): `core_clk` to the branch 11.51
ns and back 8.75 ns against 16.17 ns, shortest paths 0.704 ns and 0.776 ns
against the 0.5 ns skew allowance.

## Answers for the design review

- DR-10: nextpnr accepts PDPW16KD and places each on a DP16KD bel, so the
  design uses 103 EBRs.
- DR-8: nextpnr does not time a gated branch as a clock related to its
  source. It times each alone and lists the paths between them as
  cross-domain delays, so the flow checks them itself (Clock and reset plan,
  "Clock gates").

## Placement

`runs/pnr-full-placement.png`, drawn by `scripts/placement_png.py` from the
post-route dump of seed 1 (4 pixels a tile): red the decoder lanes, green
the transmit core, yellow the aligner, blue the analyzer, orange the trace,
purple the line receiver, cyan the line transmitter, magenta the bridge,
grey the rest.

## Not checked

- nextpnr gives every global route no delay and models IOLOGIC with
  placeholder delays, so clock skew, the insertion of the two reset
  globals, the 0.5 ns skew allowance of the gate and the line I/O timing
  are assumptions, not results.
- The hold figures of the gate checks are model-based lower bounds.
- Only the worst path of each clock is reported by nextpnr. The worst path
  of every unit alone is in its out-of-context record.
