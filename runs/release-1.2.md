# Release 1.2

Release 1.2 adds the lab program `otnctl` with its register table, the
top-level testbench as a simulation server for it, and the end-to-end tests
that run every command against the simulated top level. It also closes
the findings of the release 1.1 review: the receive MAC's write side is
decoded a clock ahead (least slack 0.308 ns to 0.590 ns), the netlist runs
a cable pull, counted injection and a core reset in traffic, the TCM status
and masks A and B on the TCM BIP-8 bytes are compared with the model, a
cable pull is run with the far end at +200 and -200 ppm, and every
equivalent fault row has its record, with new rows drawn in logic.

The release run is `make release` (`scripts/release.sh`) in a fresh clone
of commit cfe93c1 with no `build/` folder and an empty HOME. It took
82 min 29 s of wall time on the development machine, with a clean CI run
from another fresh clone beside it for its first 30 minutes. Every stage
passed and `scripts/release_summary.py` reported every bar met. The commit
is tagged `v1.2`. The commits after it change documents and run records,
and split the planted-fault stage of CI in two (`faults-pins` after the
synthesis, `faults-sim` from the start), which plants the same rows.

```
release run at commit cfe93c12856794967f66efe9f968a25d77329864
closure bar (committed seed 2 and one of the others): met
line coverage: 99.6 %
release: every bar met
```

## Stages

| stage | result | s | stage | result | s |
|---|---|---|---|---|---|
| synth | pass | 476 | host-e2e | pass | 122 |
| lint | pass | 32 | icarus | pass | 147 |
| host-test | pass | 5 | pack | pass | 17 |
| model-test | pass | 22 | pins | pass | 4 |
| decoder-tb | pass | 307 | crossings | pass | 26 |
| bridge-tb | pass | 33 | resets | pass | 10 |
| trace-tb | pass | 40 | faults | pass | 960 |
| gate-tb | pass | 284 | host-e2e-all | pass | 231 |
| tti-tb | pass | 198 | long | pass | 902 |
| cells-tb | pass | 33 | pnr-seeds | pass | 1,921 |
| tb | pass | 1,101 | netlist | pass | 2,985 |
| | | | coverage | pass | 1,866 |
| | | | unit-stat | pass | 128 |

The seeds, the netlist scenarios, coverage and the unit synthesis ran
beside the CI stages, so the times overlap. The netlist chain (its
Verilator build of the synthesized netlist and four scenarios on the RTL
and on the netlist) was the longest.

## Bars

| release bar | figure from this run |
|---|---|
| nextpnr meets every clock, hold too, on the committed seed and on at least one of three others, all four reported, no allow-fail or allow-unconstrained option | every clock met on all four seeds, each with 0.590 ns or more; committed seed 2 leaves 0.998 ns (`rx_sclk`); no hold violation reported on any seed; every nextpnr exit 0 |
| every port has its pin and I/O standard | `make pins` passed, and fails on its planted bad constraint files |
| every clock crossing listed, synchronized and bounded in the routed delays | 33 crossings, 555 sinks, every one found after routing and within its bound on every seed |
| each external interface has a timing budget, its assumed figures marked | line link, RGMII receive and transmit, and MDIO budgets in the pin and bank plan (not a run result) |
| full-length runs in Verilator show the stated rates | `make long` passed, 172 runs: soak of more than 1,000 frames, LOF alarm, rate record, +200 and -200 ppm far end over 19.9 ms each, the CI set on seeds 2 to 4 runs |
| the testbench covers 90 % of the RTL's lines | 99.6 % (3,342 of 3,355 lines, 86 excluded with reasons) |
| its smoke test passes on the synthesized netlist | `make netlist`: `netlist_smoke`, `netlist_cable_pull`, `netlist_injection` and `netlist_core_reset` passed on the RTL build and on the netlist |
| a short four-state run shows no unknown control output after reset | `make icarus` passed |
| the bitstream packs | `ecppack` wrote the bitstream of every seed |
| CI plants at least three bugs, one in constraints or flow settings | 22 live faults caught, 0 missed, one of them in the LPF (F4) and five in the host program; seven rows listed as equivalent, each with its proof |

The host program's own checks ran in the CI stages `host-test` (41 unit
tests against the protocol fake and the raw transport over a veth pair,
each seen failing on a wrong expectation, and the register table against
14 tables of the documents with 25 of 25 planted table and document faults
caught) and `host-e2e` (17 end-to-end tests), and in `host-e2e-all` (all
18 end-to-end tests, then all 18 with a wrong expectation each, every one
failing as required).

## Clocks

Achieved MHz and setup slack in ns from the nextpnr reports
(`build/pnr-N/summary.md`). Every figure is identical to the run of `make
pnr-seeds` at d1707b4 in `runs/mac-rx-margin.md`, since the commits after
it change no RTL of the image.

| clock | target | seed 1 | seed 2 (committed) | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 60 | 67.47 (1.844) | 65.88 (1.486) | 70.47 (2.476) | 67.06 (1.754) |
| `mac_clk` | 125 | 149.41 (1.307) | 144.74 (1.091) | 143.06 (1.010) | 158.33 (1.684) |
| `rgmii_rxc` | 125 | 202.35 (3.058) | 191.46 (2.777) | 192.83 (2.814) | 185.01 (2.595) |
| `rx_sclk` | 150 | 183.12 (1.205) | 176.43 (0.998) | 164.58 (0.590) | 176.27 (0.993) |
| `tx_sclk` | 150 | 194.25 (1.518) | 197.32 (1.598) | 219.97 (2.120) | 220.75 (2.136) |
| gated injector branch | 60 | 139.63 (9.504) | 144.03 (9.723) | 134.73 (9.244) | 144.97 (9.768) |
| `osc_clk` | 25 | 348.92 | 337.61 | 341.65 | 378.64 |

## Before and after

| figure | release 1.1 (f2bdd12) | release 1.2 (cfe93c1) |
|---|---|---|
| `core_clk`, seeds 1 to 4 | 66.84 to 70.78 MHz | 65.88 to 70.47 MHz |
| `mac_clk`, seeds 1 to 4 | 135.15 to 146.39 MHz | 143.06 to 158.33 MHz |
| `rgmii_rxc`, seeds 1 to 4 | 130.01 to 175.90 MHz | 185.01 to 202.35 MHz |
| `rx_sclk`, seeds 1 to 4 | 173.94 to 190.01 MHz | 164.58 to 183.12 MHz |
| `tx_sclk`, seeds 1 to 4 | 175.53 to 214.96 MHz | 194.25 to 220.75 MHz |
| gated branch, seeds 1 to 4 | 127.84 to 150.24 MHz | 134.73 to 144.97 MHz |
| least slack on any seed | 0.308 ns (seed 2, `rgmii_rxc`) | 0.590 ns (seed 3, `rx_sclk`) |
| LUTs, flat synthesis | 50,032 (46,292 LUT4, 1,870 CCU2C) | 50,051 (46,349 LUT4, 1,870 CCU2C) |
| `mac_rx`, `make unit-stat` | 452 LUTs, 246 FF | 453 LUTs, 262 FF |
| TRELLIS_COMB, seed 2 | 51,385 | 51,396 |
| flops | 40,172 | 40,188 |
| EBR | 105 | 105 |
| line coverage | 99.6 % (3,321 of 3,334) | 99.6 % (3,342 of 3,355) |
| top-level runs in CI, FPGA and ASIC cells | 54 and 34 | 58 and 34 |
| netlist scenarios | 1 (clean loop) | 4 (clean loop, cable pull, counted injection, core reset) |
| live planted faults | 13 | 22 |
| host program tests | none | 41 unit, 18 end-to-end |
| clean CI run, fresh clone, empty HOME | 10 min 42 s (f2bdd12, 16 stages) | 25 min 24 s (cfe93c1, 18 stages); 21 min 14 s (ccd7a64, 19 stages, planted faults split) |

The release 1.1 figures of `mac_rx` come from `make unit-stat` in a release
run at 7bae39d, whose RTL is that of f2bdd12. The core units did not change,
so their growth table stays that of `runs/release-1.1.md`.

## What failed or went unchecked

- A clean CI run is above the 20-minute aim (21 min 14 s at ccd7a64),
  listed in the README's known issues.
- The stage times of this run are those of a shared machine (a CI run and
  this run side by side for the first 30 minutes) and are longer than those
  of release 1.1, the netlist chain most of all (its Verilator build).
- The host program was run against the simulated top level and against the
  protocol fake, and its raw transport over a veth pair against the fake
  bridge. It was never run against a board or a real PHY.
- nextpnr models global routes and IOLOGIC with placeholder delays, so the
  interface budgets, the gate skew allowance and the reset globals rest on
  assumed figures. The new `rgmii_rxc` paths of seeds 2 to 4 start at the
  `IDDRX1F` outputs.
- The model-check of the host protocol (`make model`) and the
  out-of-context runs are not part of the release run; their records are
  `runs/model-check.md` and `runs/*-ooc.md` (`rx_analyzer` and
  `otn_tx_core` were timed again at 7bae39d).
- The testbench's timing assertions run in simulation only; they are off
  in the netlist build.
