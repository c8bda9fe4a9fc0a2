# Release 1.1

Release 1.1 adds tandem-connection BIP-8 generation, masks and monitoring
at all six levels, a far end at a steady frequency offset, the testbench
model of counters 10 and 11 and of the per-lane counters 13 to 15, bridge
tests of a replayed request and of a full packet FIFO, the transmit
gearbox fix, the trail trace position from the locked multiframe counter,
and CI chains that run side by side.

The release run is `make release` (`scripts/release.sh`) in a fresh clone
of commit f2bdd12 with no `build/` folder and an empty HOME. It took
29 min 26 s of wall time on the development machine. Every stage passed and
`scripts/release_summary.py` reported every bar met. The commit is tagged
`v1.1`. The commits after it change documents and run records only.

```
release run at commit f2bdd1213c5541743bdb0bf3a3afad8f56a04b05
closure bar (committed seed 2 and one of the others): met
line coverage: 99.6 %
release: every bar met
```

An earlier run of `make release` at the same commit, on another machine,
gave the same clock figures to the last digit and took 36 min 26 s.

## Stages

| stage | result | s | stage | result | s |
|---|---|---|---|---|---|
| synth | pass | 165 | icarus | pass | 72 |
| lint | pass | 10 | pack | pass | 9 |
| model-test | pass | 8 | pins | pass | 3 |
| decoder-tb | pass | 93 | crossings | pass | 14 |
| bridge-tb | pass | 9 | resets | pass | 5 |
| trace-tb | pass | 13 | faults | pass | 381 |
| gate-tb | pass | 72 | long | pass | 426 |
| tti-tb | pass | 60 | pnr-seeds | pass | 552 |
| cells-tb | pass | 10 | netlist | pass | 855 |
| tb | pass | 375 | coverage | pass | 687 |
| | | | unit-stat | pass | 59 |

The seeds, the netlist smoke test, coverage and the unit synthesis ran
beside the CI stages, so the times overlap.

## Bars

| release bar | figure from this run |
|---|---|
| nextpnr meets every clock, hold too, on the committed seed and on at least one of three others, all four reported, no allow-fail or allow-unconstrained option | every clock met on all four seeds, each with 0.308 ns or more; committed seed 2 leaves 0.308 ns (`rgmii_rxc`); no hold violation reported on any seed; every nextpnr exit 0 |
| every port has its pin and I/O standard | `make pins` passed, and fails on its planted bad constraint files |
| every clock crossing listed, synchronized and bounded in the routed delays | 33 crossings, 555 sinks, every one found after routing and within its bound on every seed |
| each external interface has a timing budget, its assumed figures marked | line link, RGMII receive and transmit, and MDIO budgets in the pin and bank plan (not a run result) |
| full-length runs in Verilator show the stated rates | `make long` passed, 156 runs: soak of more than 1,000 frames, LOF alarm, rate record, +200 and -200 ppm far end over 19.9 ms each, the CI set on seeds 2 to 4; rates in `runs/rates.md` |
| the testbench covers 90 % of the RTL's lines | 99.6 % (3,321 of 3,334 lines, 86 excluded with reasons) |
| its smoke test passes on the synthesized netlist | `make netlist`: `netlist_smoke` passed on the RTL build and on the netlist |
| a short four-state run shows no unknown control output after reset | `make icarus` passed |
| the bitstream packs | `ecppack` wrote the bitstream of every seed |
| CI plants at least three bugs, one in constraints or flow settings | 13 live faults caught, 0 missed, one of them in the LPF (F4); F17 listed as equivalent |

## Clocks

Achieved MHz and setup slack in ns from the nextpnr reports
(`build/pnr-N/summary.md`), against release 1.0 on the same seed.

| clock | target | seed 1 | seed 2 (committed) | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 60 | 69.09 (2.192) | 68.05 (1.970) | 66.84 (1.705) | 70.78 (2.537) |
| `mac_clk` | 125 | 140.83 (0.899) | 142.41 (0.978) | 146.39 (1.169) | 135.15 (0.601) |
| `rgmii_rxc` | 125 | 154.18 (1.514) | 130.01 (0.308) | 154.39 (1.523) | 175.90 (2.315) |
| `rx_sclk` | 150 | 190.01 (1.403) | 188.32 (1.356) | 173.94 (0.917) | 188.15 (1.351) |
| `tx_sclk` | 150 | 193.91 (1.509) | 180.80 (1.135) | 214.96 (2.014) | 175.53 (0.969) |
| gated injector branch | 60 | 150.24 | 149.23 | 127.84 | 139.41 |

## Before and after

| figure | release 1.0 (c73decb) | release 1.1 (f2bdd12) |
|---|---|---|
| `core_clk`, seed 2 | 70.49 MHz | 68.05 MHz |
| `mac_clk`, seed 2 | 135.30 MHz | 142.41 MHz |
| `rgmii_rxc`, seed 2 | 167.70 MHz | 130.01 MHz |
| `rx_sclk`, seed 2 | 190.19 MHz | 188.32 MHz |
| `tx_sclk`, seed 2 | 167.98 MHz | 180.80 MHz |
| gated branch, seed 2 | 148.83 MHz | 149.23 MHz |
| least slack on any seed | 0.194 ns (seed 3, `tx_sclk`) | 0.308 ns (seed 2, `rgmii_rxc`) |
| `tx_sclk`, seeds 1 to 4 | 154.51 to 175.93 MHz | 175.53 to 214.96 MHz |
| LUTs, flat synthesis | 49,547 | 50,032 (46,292 LUT4, 1,870 CCU2C) |
| TRELLIS_COMB, seed 2 | 50,864 | 51,385 |
| flops | 39,966 | 40,172 |
| EBR | 104 | 105 |
| line coverage | 99.6 % (3,120 of 3,134) | 99.6 % (3,321 of 3,334) |
| live planted faults | 6 | 13 |
| clean CI run, fresh clone, empty HOME | 24 min 53 s (7ab1b46) | 10 min 42 s (f2bdd12) |

## Unit growth

`make unit-stat` keeps the hierarchy. LUTs count a LUT4 as one and a CCU2C
as two; release 1.0 is the same target run on c73decb.

| unit | release 1.0 | release 1.1 | change |
|---|---|---|---|
| `rx_analyzer` (accounting included) | 3,403 | 3,505 | +102 (+3.0 %) |
| `rx_accounting` | 1,133 | 985 | -148 |
| `rx_registers` | 475 | 493 | +18 |
| `otn_tx_core` (injector side) | 8,973 | 9,218 | +245 (+2.7 %) |
| `tx_frame_generator` | 751 | 910 | +159 |
| `tx_injector` | 3,304 | 3,371 | +67 |
| `tx_registers` | 365 | 384 | +19 |
| whole design | 52,562 | 52,799 | +237 |
| EBR | 104 | 105 | +1 (analyzer) |

Neither the analyzer nor the injector grew by a tenth. The analyzer's
TCM counters are in its counter SRAM (one more EBR), and the accounting
keeps its table's marks in the RAM's ninth bit, which took 148 LUTs out of
it. The frame generator's growth is the six BIP-8 generators and their
masks.

## What failed or went unchecked

- The least slack, 0.308 ns on `rgmii_rxc` of the committed seed 2, is on
  the write state machine of `mac_rx` (seven LUT levels); two bindings of
  the analyzer's EBRs that moved it were tried and dropped
  (`runs/pnr-full.md`).
- nextpnr models global routes and IOLOGIC with placeholder delays, so the
  interface budgets, the gate skew allowance and the reset globals rest on
  assumed figures.
- The netlist smoke test runs the clean loop only.
- The model-check of the host protocol (`make model`) and the
  out-of-context runs are not part of the release run; their records are
  `runs/model-check.md` and `runs/*-ooc.md`.
- The testbench's timing assertions run in simulation only; they are off
  in the netlist build.
