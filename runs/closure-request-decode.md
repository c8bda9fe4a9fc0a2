# Request decode, line-down flop, event log select and router rip-up

Run C at 2a757a5 (`runs/closure-fault-mends.md`) met every clock on seed 1
only. Its failing paths began at the shared request address flop of
`rx_registers` and at the decode of `rx_line_down` in the shell. This record
follows the changes made against them, a router heat map of the congestion
that stops router2 converging, and the runs of `make pnr-seeds` that
followed.

## Changes

| commit | change | against |
|---|---|---|
| d78fa47 | `rx_registers` decodes `reg_addr` with the request into flops of each consumer (read strobes, counter index, expected trace word and data, record and overhead word addresses loaded only for their own range, one-hot group and trail selects of the local read multiplexer) | the request address flop fanning across the die into the expected-trace and local read decode (seed 4 of run C) |
| d78fa47 | `rx_line_control` drives `line_down` from a flop set with the state change into or out of RUN, proved equal to `state != RUN` | two LUTs and a route between the state flops and the core (seed 3 of run C, 17.94 ns) |
| 9e8f0f6 | `rx_event_log` keeps the lowest pending source in a flop loaded from `held_next`, proved equal to `held & (~held + 1)` | the priority carry chain ahead of the 18-way entry multiplexer (run D seed 2 with rip-up, 16.74 ns) |
| 9e8f0f6 | `run_pnr.sh` routes with `--tmg-ripup` | detours of failing nets around congested tiles (below) |

The answers of the register map and their clocks are unchanged by
d78fa47 (`make regmap-tb` 2 of 2 at both clock counts, top-level set 139 of
139, measure, trail trace and trace testbenches), and the events and their
clocks by 9e8f0f6 (measure testbench, top-level set 139 of 139).

## Run D, d78fa47

Synthesis: 59,855 LUTs, 46,740 flops, 113 EBRs (61,636 `TRELLIS_COMB`
placed). `make pnr-seeds`, achieved MHz with the setup slack in ns:

| seed | `core_clk` 60 | `mac_clk` 125 | `rgmii_rxc` 125 | `rx_sclk` 150 | `tx_sclk` 150 | routing |
|---|---|---|---|---|---|---|
| 1 | | | | | | diverged: 156 overused wires at iteration 50, 960 at 100, 4,747 at 121, stopped |
| 2 | 55.53 (-1.343) | 127.91 (0.182) | 196.89 (2.921) | 183.15 (1.206) | 230.47 (2.327) | 124 iterations |
| 3 | | | | | | diverged: 1 at 159, 1 at 219, 83 at 539, 2,512 at 587, stopped |
| 4 | 60.33 (0.090) | 113.96 (-0.775) | 167.67 (2.036) | 204.16 (1.768) | 199.04 (1.642) | routed |

No hold violation on the routed seeds. `rx_reset_global` came to 1.195 ns
of route on seed 2 and 2.477 ns on seed 4 (3.477 ns with the flop
allowance, over its bound of 3.33 ns).

The worst `core_clk` path of seed 2 runs from a trail trace frame counter
through its TCM status into the trace match flops, 16.53 of 18.01 ns route,
one route of 6.25 ns between (56,19) and (58,23). The `mac_clk` miss of
seed 4 is the bridge's response cache read address, 4.57 ns of route from
(84,20) to the EBR at (84,22). Both are detours two to four tiles long.

## Where the router is congested

Seed 1 was placed again with `--router2-heatmap` (same netlist and seed,
so the same placement; the first 18 iterations of that log were written
by two processes and are not used). It took the same course, 2,452 overused
wires at iteration 10, 156 at 50, 2,116 at 110. Overuse summed over blocks
of 8 by 8 tiles at iteration 103 (2,675 in all):

| block x, y | 72, 16 | 64, 16 | 72, 24 | 64, 24 | 80, 16 | 80, 24 | 72, 8 | 56, 16 |
|---|---|---|---|---|---|---|---|---|
| overuse | 469 | 340 | 279 | 226 | 204 | 138 | 112 | 110 |

The same region, x 64 to 88 and y 8 to 32, leads from iteration 40 on.
Charged to nets at iteration 89 (844 in all), the measurement unit takes
433 (its event log and disruption monitor most of it), the trace capture 298
and the bridge 56. The placement puts the event log's 3,081 cells around
(77, 18) and the disruption monitor's 3,017 around (81, 30), between the
top EBR row (y = 22, 48 trace EBRs) and the bridge region at the top right,
while the event log's three memories sit in the second row at y = 46. The
LUT density of the die is even (55 % to 90 % per block of 6 by 6 tiles on
seed 4), so the congestion is of wires, not of cells.

## Rip-up trial on the placements of run D

`PNR_DIR=... PNR_OPTIONS=--tmg-ripup scripts/run_pnr.sh` on seeds 2 and 4,
the same placement as run D:

| seed | `core_clk` 60 | `mac_clk` 125 | `rgmii_rxc` 125 | `rx_sclk` 150 | `tx_sclk` 150 | routing |
|---|---|---|---|---|---|---|
| 2 | 59.76 (-0.069) | 129.89 (0.301) | 196.89 (2.921) | 183.15 (1.206) | 230.47 (2.327) | 488 iterations, 1,655 s |
| 4 | 60.33 (0.090) | 125.63 (0.040) | 167.67 (2.036) | 204.16 (1.768) | 199.04 (1.642) | exit 0, 914 s |

Seed 4 meets every clock with rip-up, no hold violation, but keeps
`rx_reset_global` at 3.477 ns against 3.33, so it does not pass the crossing
check. Its worst `core_clk` path runs from the shell's `line_down` flop at
(58,66), 3.89 ns of route up to the defect monitor at (58,16), through the
trail signal fail into the disruption monitor (16.58 ns). On seed 2 the
worst path became the event log's entry select (16.74 ns, 14.56 ns route),
which 9e8f0f6 takes off the carry chain.

## Run E, 9e8f0f6 with rip-up

Synthesis: 59,786 LUTs, 46,758 flops, 113 EBRs. `make pnr-seeds` with
`--tmg-ripup` in `run_pnr.sh`. Router2 diverged on all four seeds, which
were stopped after about 2,400 s:

| seed | least overuse | last reported |
|---|---|---|
| 1 | 13 at iteration 202 | 5,046 at 410 |
| 2 | 591 at 42 | 8,054 at 88 |
| 3 | 20 at 140 | 5,753 at 248 |
| 4 | 215 at 46 | 7,441 at 130 |

## Measurement region trial on the netlist of 9e8f0f6

The heat map put the congestion on the measurement unit between the top
EBR row and the MAC region, so a pre-place script added after
`fpga/floorplan.py` held every carry chain and cell named under
`core.measure` (7,239 cells) in a region at x = 40 to 112, y = 24 to 60.
Four seeds with rip-up and four without, side by side:

| seed | flow | `core_clk` 60 | `mac_clk` 125 | `rgmii_rxc` 125 | `rx_sclk` 150 | `tx_sclk` 150 | routing |
|---|---|---|---|---|---|---|---|
| 1 | rip-up | 63.50 (0.919) | 124.25 (-0.048) | 182.28 (2.514) | 175.41 (0.965) | 216.08 (2.038) | 101 iterations |
| 2 | rip-up | | | | | | diverged: 33 at 141, 3,776 at 248 |
| 3 | rip-up | | | | | | diverged: 20 at 108, 2,914 at 249 |
| 4 | rip-up | 59.61 (-0.110) | 130.58 (0.342) | 191.61 (2.781) | 183.62 (1.220) | 195.66 (1.555) | 148 iterations |
| 1 | plain | 63.08 (0.814) | 137.97 (0.752) | 182.28 (2.514) | 175.41 (0.965) | 216.08 (2.038) | 101 iterations, exit 0 |
| 2 | plain | | | | | | diverged: 4 at 253, 3,360 at 386 |
| 3 | plain | 59.02 (-0.276) | 141.34 (0.925) | 201.61 (3.040) | 190.51 (1.417) | 204.54 (1.777) | 164 iterations |
| 4 | plain | 57.33 (-0.778) | 128.88 (0.241) | 191.61 (2.781) | 183.62 (1.220) | 195.66 (1.555) | 106 iterations |

No routed seed has a hold violation. Seed 1 without rip-up meets every
clock with every crossing within its bound (`rx_reset_global` 1.001 ns of
route). With the region, five of the eight runs routed, against none of the four
of run E on the same netlist without it; without rip-up three of four
routed, with it two of four.

The worst `core_clk` path of seeds 3 and 4 (and of seed 4 with rip-up) is
one path: a flop of the received APS/PCC bytes (`frame_aps`, around x = 56,
y = 26), 7.1 to 8.2 ns of route east to the APS/PCC change detection, then
the event log's merge flags, the sum of the merges of the clock and the
16-bit add of the merge count (16.94 ns on seed 3, 17.44 ns on seed 4).

## Run F, 44212a4

The region went into `fpga/floorplan.py` (7,798 cells of the unit on this
netlist) and the merge count was split. Synthesis: 59,645 LUTs, 46,763
flops, 113 EBRs (61,418 `TRELLIS_COMB`, 73 %). `make pnr-seeds` with the
committed flow (rip-up on), and beside it the same seeds without rip-up
(`scripts/run_pnr.sh` without `--tmg-ripup`, in a folder of its own), so the
placements of each seed are the same:

| seed | flow | `core_clk` 60 | `mac_clk` 125 | `rgmii_rxc` 125 | `rx_sclk` 150 | `tx_sclk` 150 | routing |
|---|---|---|---|---|---|---|---|
| 1 | rip-up | 59.64 (-0.101) | 139.26 (0.819) | 204.37 (3.107) | 199.12 (1.644) | 206.10 (1.814) | 104 iterations |
| 2 | rip-up | 62.39 (0.639) | 137.55 (0.730) | 185.98 (2.623) | 201.21 (1.696) | 187.37 (1.329) | 128 iterations, exit 0 |
| 3 | rip-up | 60.41 (0.113) | 131.11 (0.373) | 169.87 (2.113) | 186.46 (1.303) | 205.76 (1.806) | 118 iterations, exit 0 |
| 4 | rip-up | | | | | | diverged: 95 at 78, 3,638 at 141, stopped at 1,886 s |
| 1 | plain | 55.91 (-1.219) | same | same | same | same | 154 iterations |
| 2 | plain | 59.19 (-0.228) | same | same | same | same | 110 iterations |
| 3 | plain | 55.74 (-1.274) | same | same | same | same | 150 iterations |
| 4 | plain | | | | | | diverged: 37 at 125, 3,159 at 217, stopped |

On the committed seed 2 and on seed 3 nextpnr exits 0 with every clock met,
no hold violation, `ecppack` writes the bitstream, the gated injector branch
reaches 145.14 and 144.80 MHz and passes its gate checks, the twelve
analyzer, trail trace and PM memories are in the decoder buffer row, and
every one of the 35 crossings is within its bound; the tightest against
its bound is `rx_reset_global`, 1.250 and 1.183 ns of route (2.250 and 2.183
ns with the flop allowance, bound 3.33). Rip-up made the difference on
`core_clk` on every routed seed (0.87 to 1.39 ns of slack), so it stays
in the flow.

Seed 1 misses `core_clk` by 0.101 ns on a path from a flop of the received
APS/PCC bytes (`frame_aps`, x = 54, y = 25) through the APS/PCC change
detection into the clock enable of the event log's held entry (16.77 ns,
15.11 ns of it route, one route of 3.39 ns and one of 2.08 ns).

Seed 4 did not route in either flow, so it has no timing report. The
project's release summary counts a seed without a report as not reported,
and the closure bar needs all four reported, so the bar is not met by this
run although the committed seed and one other meet every clock.

## Where seed 4 is congested at 44212a4

Seed 4 was run again with `--router2-heatmap` (the committed flow, so the
same placement). It took the same course: 2,956 overused wires at
iteration 10, 105 at 80, 800 at 120, when it was stopped. Overuse by block
of 8 by 8 tiles at iteration 110 (833 in all):

| block x, y | 40, 16 | 48, 16 | 56, 16 | 32, 16 | 48, 24 | 40, 24 | 56, 24 | 32, 24 |
|---|---|---|---|---|---|---|---|---|
| overuse | 130 | 113 | 100 | 96 | 88 | 86 | 52 | 40 |

Charged to nets, the trace capture takes 432 (its write chain 141, the
banks' read data 112, their fetched flags 63), the defect monitor 78, the
analyzer 69 and the measurement unit 67. The congestion has moved from the
measurement unit to the trace row left of the MAC region, x = 32 to 64,
y = 16 to 32, where the trace buses run along the top EBR row and the
defect monitor and the analyzer sit beside them. No change was tried
against it.

## Checks at 44212a4

A clean `.ci/run` from a fresh clone of f380689 (the run record commit
over 44212a4) with an empty HOME passed 27 of 27 stages in 17 min 42 s,
with the place and route runs beside it. `make netlist` passed the five
netlist scenarios on the RTL and on the netlist, and `make faults-sim`
caught 40 of 40 live faults.

## Run G, d112e01: analyzer and defect monitor below the top EBR row

From the seed 4 heat map, a pre-place script added after
`fpga/floorplan.py` held every carry chain and cell of the analyzer and the
defect monitor (9,208 cells, none of the measurement unit's) below the top
EBR row, y = 24 to 94, on the netlist of 44212a4. In that trial seeds 1, 3
and 4 met every clock, hold and crossing, and seed 2 diverged (283 overused
wires at iteration 40, 1,542 at 90, stopped). The region then went into
`fpga/floorplan.py` and the committed seed became 4, the one of the three
with the most crossing margin (d112e01). `make pnr-seeds` at d112e01, the
same netlist:

| seed | `core_clk` 60 | `mac_clk` 125 | `rgmii_rxc` 125 | `rx_sclk` 150 | `tx_sclk` 150 | gated branch 60 | routing |
|---|---|---|---|---|---|---|---|
| 1 | 60.86 (0.234) | 135.56 (0.623) | 192.75 (2.812) | 185.80 (1.284) | 216.03 (2.037) | 141.54 | 110 iterations, exit 0 |
| 2 | 60.05 (0.014) | 154.63 (1.533) | 184.03 (2.566) | 183.52 (1.217) | 175.19 (0.958) | 144.03 | 88 iterations, exit 0 |
| 3 | 61.50 (0.405) | 130.41 (0.332) | 193.24 (2.825) | 192.16 (1.462) | 188.68 (1.366) | 146.28 | 103 iterations, exit 0 |
| 4 (committed) | 60.80 (0.218) | 140.33 (0.874) | 208.42 (3.202) | 195.05 (1.539) | 193.99 (1.511) | 150.85 | 166 iterations, exit 0 |

`make pnr-seeds` exits 0: on all four seeds nextpnr exits 0, every clock is
met, there is no hold violation, `ecppack` writes the bitstream, the gated
branch passes its gate checks, the twelve analyzer, trail trace and PM
memories are in the decoder buffer row, and all 35 crossings are within
their bounds. The tightest crossing is `rx_reset_global`: 2.097, 1.753,
2.024 and 1.501 ns of route on seeds 1 to 4 (3.097, 2.753, 3.024 and 2.501
ns with the flop allowance, bound 3.33). The least setup slack of any
clock is 0.014 ns, `core_clk` on seed 2.

Seeds 1, 3 and 4 reproduced the trial's figures exactly. Seed 2 placed
differently from the trial (its pre-route placement files differ, where
those of seed 4 are the same), for a reason not found, and routed. So a
seed's outcome here is not assured to repeat from run to run, and the
margins are small: 0.014 to 0.405 ns on `core_clk`.
