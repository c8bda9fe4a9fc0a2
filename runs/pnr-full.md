# Complete design placed and routed

The complete top level (core, shell, register bridge, trace) now places and
routes on the LFE5U-85F-8 in CABGA554. `make pnr-seeds` synthesizes it flat
with `synth_ecp5 -nowidelut` and runs `scripts/run_pnr.sh` on seeds 1 to 4
side by side: `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer
static --router router2` with the committed constraints (no
`--lpf-allow-unconstrained`), the pre-place floorplan `fpga/floorplan.py`,
the pre-route script `scripts/pnr_pre_route.py`, the post-route measurements
of `scripts/pnr_post.py`, the run summary `scripts/pnr_summary.py` and
`ecppack`. A seed took 442 to 573 s in all, with four side by side. The
figures below are from commit 06f917b unless a row names another commit.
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
routed to zero overuse in 107 to 300 s of routing.

## Resources

From the nextpnr report of seed 1 and, per unit, from `make unit-stat` (a
synthesis that keeps the hierarchy, so its totals are above the flat ones).

| resource | used | available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 50,253 | 83,640 (60 %) |
| TRELLIS_FF | 39,323 | 83,640 (47 %) |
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
Commit 06f917b changed only the FIFO read pointer (two more 10-bit
registers a FIFO).

## Clocks

| clock | target MHz | seed 1 | setup slack seed 1 (ns) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 60.00 | 71.63 | 2.705 | 73.27 | 70.96 | 71.50 |
| gated injector branch | 60.00 | 150.67 | 10.029 | 139.08 | 135.83 | 145.52 |
| rx_sclk | 150.01 | 164.37 | 0.582 | 180.60 | 177.18 | 163.21 |
| tx_sclk | 150.01 | 163.72 | 0.558 | **141.04** | 170.01 | 164.80 |
| mac_clk | 125.00 | 136.69 | 0.684 | **93.95** | **112.49** | 126.81 |
| rgmii_rxc | 125.00 | 144.49 | 1.079 | 145.16 | 141.64 | 144.24 |
| osc_clk | 25.00 | 369.41 | 37.293 | 357.14 | 357.14 | 379.08 |

From the nextpnr log of seed 1, the committed seed:

```
Info:     iter=100 wires=982594 overused=0 overuse=0 archfail=0
Info: Router2 time 143.78s
Info: Max frequency for clock                  '$glbnet$tx_sclk': 163.72 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                  '$glbnet$rx_sclk': 164.37 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                 '$glbnet$core_clk': 71.63 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock                  '$glbnet$mac_clk': 136.69 MHz (PASS at 125.00 MHz)
```

Misses are in bold. Seeds 1 and 4 meet every clock, and seeds 2 and 3 miss
`mac_clk` (seed 2 also `tx_sclk`). nextpnr reported no hold violation on
any seed; it prints hold figures only for a violating path, so there is no
hold slack to quote.

Worst paths of seed 1, from the summary:

| clock | ns | from | to |
|---|---|---|---|
| core_clk | 13.96 | decoder lane 15 report | analyzer counter step |
| tx_sclk | 6.11 | transmit FIFO read enable | gearbox output word |
| rx_sclk | 6.08 | receive gearbox hold enable | receive gearbox hold register |
| mac_clk | 7.32 | MAC byte compares | MAC transmit state |
| rgmii_rxc | 6.92 | receive frame start compare | receive frame start flag |
| gated branch | 6.64 | injector mask plan | injector sequencer |

## Runs that led here

| commit | change | seeds meeting every clock | summary |
|---|---|---|---|
| d19b41e | floorplan, seeds 1, 3, 4 | none (seed 1: rx_sclk 147.32, seed 3: core_clk 55.73, seed 4: rx_sclk 140.10 and tx_sclk 149.48) | not run |
| 16b9965 | the same with the post-route search made faster | 1, 2, 4 (seed 3: rx_sclk 134.26, mac_clk 119.05) | failed: gate enable route 3.76 to 4.16 ns against 3.17 ns, DELAYF pins not found |
| 7fe7a70 | gate DCCA and enable flop placed together, DELAYF pins found | none (core reset 15.45 ns in fabric on seed 3, receive reset 7.13 ns on seed 1) | crossings met |
| 310adb7 | core and receive resets on global lines | none (mac_clk 120.5 and 121.4 on seeds 1 and 2, tx_sclk 141.6 and 149.4 on seeds 3 and 4) | crossings met |
| 8cda82f | MAC byte compares against registered limits | none (tx_sclk 128.6 to 138.5 and mac_clk 102.5 to 122.0 on every seed, rx_sclk 147.8 on seed 3) | failed on the reset buffers, taken for gates |
| 39e5e16 | the reset buffers no longer taken for gates | none (placements and figures identical to 8cda82f) | crossings and gate checks met |
| 06f917b | FIFO read pointer after the next read kept in registers | 1 and 4, as in the table above | crossings and gate checks met |

Each change that the reports asked for (the gate's enable flop beside its
DCCA, the two large resets on global lines, the MAC compares, the FIFO read
pointer) fixed the path it aimed at, and each moved the placement, so the
clocks with the least margin (`mac_clk`, `tx_sclk`) passed or missed from
one commit to the next. At 06f917b the worst `tx_sclk` path of 39e5e16 (the
read pointer incrementer in front of the empty compare) is gone, and the
misses of seeds 2 and 3 are `mac_clk` paths inside the MAC with single
routes of 3 to 4 ns. That is placement quality, so `mac_clk` keeps the
least margin of any clock and is where closure work goes next.

## Crossings and the clock gate

Every crossing of `fpga/crossings.txt` (29 crossings, 497 sinks) was found
after routing and is within its bound on all four seeds. Seed 1:

| crossing | worst route ns | with 1.0 ns flop allowance | bound ns |
|---|---|---|---|
| injector_gate_enable (enable flop to DCCA CE) | 0.958 | 1.958 | 4.17 |
| core_reset_global (reset flop to its DCCA) | 0.969 | 1.969 | 8.33 |
| rx_reset_global | 1.740 | 2.740 | 3.33 |
| delay_control (DELAYF LOADN and MOVE) | 2.962 | 3.962 | 33.3 |
| training_enable | 2.100 | 3.100 | 6.67 |
| rx_lane_delay | 1.413 | 2.413 | 6.67 |
| clock_presence | 0.822 | 1.822 | 6.67 |

The other 22 are under 2.4 ns with the allowance against bounds of 6.67 ns
or more, except the edge-clock RST (3.67 ns against 133 ns). nextpnr fed the gate's DCCA from the PLL output after the pre-route
script moved it, and timed `core_clk` and the gated branch as two unrelated
clocks, so the summary checks them (seed 1): `core_clk` to the branch 13.27
ns and back 8.15 ns against 16.17 ns, shortest paths 0.706 ns and 0.804 ns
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
