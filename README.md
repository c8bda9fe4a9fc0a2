# OTU4 framer and GFEC prototype

FPGA prototype of the OTU4 framer and GFEC subsystem of an OTN test-set
ASIC, on an LFE5U-85F-8 in the CABGA554 package. The core (`rtl/core`,
module `otn_core`) is the tape-out RTL: frame aligner, descrambler, overhead
extract, sixteen RS(255,239) decoder lanes, analyzer, frame generator,
sixteen encoders, error injector and scrambler. It reaches memories, clock
gates and dividers only through the cells of `rtl/cells`, which have an ASIC
model (`rtl/cells/asic`) and an ECP5 implementation (`rtl/cells/fpga`). The
FPGA shell (`rtl/shell`, top `otn_fpga_top`) adds the 600 Mb/s LVDS line
link on twelve pairs each way, the gearboxes and FIFOs, the clock-loss
monitor, the RGMII Ethernet register bridge and the trace capture.

The documents are in `doc/`: the specification (`spec.rst`, which includes
the host protocol), interfaces and registers (`interface.rst`), the pin and
bank plan with the timing budgets of the line link, RGMII and MDIO
(`pins.rst`), the clock and reset plan (`clocks.rst`), the floorplan
(`floorplan.rst`) and the design review table (`design_review.rst`). Run
records are in `runs/`.

## Build and test

    make test

runs every CI stage: lint, the model's unit tests, the decoder lane, bridge,
trace, clock gate, trail trace and cell testbenches, the top-level
testbench on the FPGA cells and on the ASIC cell models, a four-state Icarus
run of the top level after reset, synthesis of the whole design, nextpnr's
packer with the constraints, the pin and clock check, the crossing check
(every crossing of the netlist must be listed), the netlist reset check and
the planted faults. `.ci/run` runs the same stages in chains side by side
(`make ci-chains`), keeps each stage's log in `build/ci`, reports each
stage on its own and ends with `N passed, M failed`. It needs Verilator,
Yosys, nextpnr-ecp5 with the Trellis database, Icarus Verilog, g++ and
Python 3, and installs the Debian packages of any that are missing. A clean
run from a fresh clone, with an empty HOME, took 10 min 42 s on the
development machine at commit f2bdd12 (16 stages; the longest, the
top-level testbench, 432 s, planted faults 421 s, flattened synthesis
218 s).

Other targets, outside CI:

| command | what it does |
|---|---|
| `make release` | every CI stage from a clean `build/`, the long runs, the netlist smoke test, coverage, the per-unit resources and four place-and-route seeds, with the release bars in `build/release/summary.md` |
| `make -C tb/top tcm` | the tandem-connection scenarios alone |
| `make long` | more than 1,000 frames in the top-level testbench, the LOF alarm, the rate record and the CI scenarios on three more seeds |
| `make coverage` | line coverage of the RTL over the top-level set and the unit testbenches, merged, against the 90 % bar |
| `make netlist` | smoke test of the synthesized netlist in Verilator, a clean loop checked at the pins and registers, about 15 minutes after synthesis, part of `make release` (`make netlist-bad` runs it with wrong expectations and must fail) |
| `make icarus-bad` | the four-state run with an unreset router state planted, which must fail |
| `make model` | the Murphi models of the host protocol (installs Debian's `rumur`), about 10 minutes |
| `make pnr` | place and route on the committed seed 2 with `ecppack`, figures in `build/pnr-2/summary.md` |
| `make unit-stat` | resources of every unit from a synthesis that keeps the hierarchy |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make -C model miscorrection` | miscorrection rates of the decoder model (`miscorrection-burst` for bursts) |

Results of long runs are kept under `build/`, which may be a link to a
cache folder. Synthesis is redone only when the content of its inputs
changes.

## Status

This is release 1.1, at commit f2bdd12. The release run (`make release`
from a fresh clone with an empty `build/`, record in `runs/release-1.1.md`)
gave the figures below unless an item names another record. Release 1.0
was commit c73decb (`runs/release-1.0.md`).

Met:

- **Closure.** nextpnr meets every clock, hold included, on the committed
  seed 2 and on each of seeds 1, 3 and 4, all four reported, with no
  allow-fail or allow-unconstrained option, and every clock keeps 0.3 ns
  or more on all four seeds (`runs/release-1.1.md`). On seed 2, `core_clk`
  reaches 68.05 MHz (60), `mac_clk` 142.41 MHz (125), `rgmii_rxc`
  130.01 MHz (125, 0.308 ns, the least of any clock on any seed), `rx_sclk`
  188.32 and `tx_sclk` 180.80 MHz (150) and the gated injector branch
  149.23 MHz (60). `tx_sclk` is 175.53 to 214.96 MHz on seeds 1 to 4 since
  the transmit gearbox phase became one-hot with its selects loaded a clock
  ahead. The MAC and bridge are held in a region beside bank 1
  (`runs/mac-closure.md`, `doc/floorplan.rst`). nextpnr reports no hold
  violation, every seed's nextpnr exits 0, and `ecppack` writes the
  bitstream of every seed. After the release the write side of `mac_rx`
  was restructured (commit d1707b4, `runs/mac-rx-margin.md`): every clock
  then kept 0.590 ns or more on all four seeds, `rgmii_rxc` 185.01 to
  202.35 MHz.
- **Crossings.** The crossing check finds every crossing between clock
  families in the netlist and fails on one that `fpga/crossings.txt` lacks
  (33 crossings, 555 sinks). After routing every listed sink is found
  and within its bound on every seed, and the paths between `core_clk` and
  the gated injector branch pass the run summary's setup and hold checks.
- **Pins and budgets.** Every port has its site, bank and I/O standard,
  checked against the pin and clock plans and the Trellis database (`make
  pins`, planted bad constraint files caught). The pin and bank plan
  budgets the line link, RGMII receive and transmit, and MDIO, with each
  assumed figure marked.
- **Tandem connection monitoring.** BIP-8 generation at all six TCM levels
  with a level select, per-level masks, continuous and counted injection
  (exactly N frames from the next frame start); per-level monitoring with
  BIP-8 bit errors, errored frames, BEI as G.798 reads it and BIAE frames in
  the counter SRAM, BDI and STAT per level; the applied masks in the
  accounting table with their row's report. Specified in `doc/spec.rst` and
  `doc/interface.rst`, design review rows TC-1 to TC-4. Ten top-level
  scenarios (`make -C tb/top tcm`), four of them on the ASIC cell build too:
  every level clean, distinct masks counted and continuous, a level
  monitored but not generated, BEI and BIAE values 0 to 15, BDI and STAT, counted
  injection after a core reset, across a cable pull and with a clear in
  mid-injection with the BIP balance exact at every snapshot, a snapshot in
  rows 1 to 3, a miscorrection seen as a BIP mismatch, a level select
  changed in traffic. Analyzer with accounting +102 LUTs (+3.0 %), transmit
  core +245 (+2.7 %) against release 1.0 (`make unit-stat`).
- **Rates.** More than 1,000 frames at the top level: 2,720 line words and
  1,020 valid core words a frame in 1,088 core clocks, 18.133 us a frame.
  The far end runs at a steady offset on top of its wander: +200 and
  -200 ppm over 19.9 ms each and +6.5 % (the fast limit) over 0.90 ms,
  checked word for word with every counter exact, the receive FIFO at 3 to
  5 words in each; beyond the margin the receive FIFO drops words, counts
  them in `RX_OVERFLOW`, the aligner goes out of frame and recovers without
  a reset once the rate is back (`runs/rates.md`).
- **Model.** The bit-exact C++ model and its 26 unit tests, each seen to
  fail on a bad input, TCM generation, masks, monitoring and BIP
  accounting included. Miscorrection rates of random errors and of bursts
  from the model alone (`runs/model-miscorrection.md`).
- **Host protocol.** Model-checked before the bridge was written, 18 planted
  faults caught (`runs/model-check.md`).
- **Top-level testbench.** 54 runs pass in CI on the FPGA cells and 34 on
  the ASIC cell models (SRAM contents drawn per seed, the ICG latch model on
  the injector's branch), and the long set passes (156 runs). Every counter
  read in traffic, the payload bit error and MFAS error counters and the
  per-lane counters 13 to 15 included, is compared exactly with the model
  at the row its snapshot stamp names. A lost response and its retried
  request return the cached answer and execute once (`bridge_replay`), and
  the packet FIFO is filled to its last byte and one past
  (`bridge_fifo_full`). The trail trace takes a byte's position from the
  locked multiframe counter and keeps its stable indication across one
  bad MFAS (`tti_bad_mfas`); a host read in the clock that replaces the
  accepted TTI is placed (`tti_read_placement`). Eight timing assertions
  hold the ordering that the zeroing sequencers and the report placement
  rely on, each with its margin in clocks.
- **Netlist smoke test.** The synthesized netlist of the whole top level
  runs a clean loop in Verilator with yosys's ECP5 cell models, checked at
  the pins and through the registers against the model (`make netlist`, in
  the release target).
- **Four-state run.** In Icarus, the watched control signals of the top
  level stay known from the release of their own domain's reset (`make
  icarus`).
- **Coverage.** 99.6 % of the RTL's lines (3,321 of 3,334), Verilator line
  coverage over the top-level set and the unit testbenches merged, every
  exclusion listed with its reason (`runs/coverage.md`).
- **Units.** Every unit met its out-of-context target, a third above its
  clock, when it was last run (`runs/*-ooc.md`). After the tandem-connection
  change the analyzer reaches 106.95 and 109.37 MHz on seeds 1 and 2, and
  the transmit core 97.61 to 110.90 MHz on seeds 1 to 4, against 80 MHz
  (commit 7bae39d). The line fabric meets
  200 MHz with the current RTL when ABC9 runs without `&mfs` (known issue
  15), and the bridge after the MAC rewrite reaches 175.1 to 181.2 MHz
  against 166.7 (`runs/shell-ooc.md`, `runs/bridge-ooc.md`).
- **Planted faults.** 13 live faults, one in the constraints, each caught
  by its check (`tests/faults.tsv`, `make faults`); F17 was shown
  equivalent and stays listed.
- **CI.** `.ci/run` from a fresh clone with an empty HOME took 10 min 42 s
  on the development machine at commit f2bdd12, 16 stages passed.

Known issues:

1. **Least margin.** In the release run `rgmii_rxc` on the committed seed
   2 left 0.308 ns, on the write state machine of `mac_rx`. With its
   decisions taken from flops loaded a clock ahead (commit d1707b4,
   `runs/mac-rx-margin.md`) `rgmii_rxc` keeps 2.595 ns or more on all four
   seeds, and the least margin is `rx_sclk` on seed 3, 0.590 ns, on the
   training checker of a receive lane, whose logic did not change. The new
   `rgmii_rxc` paths start at the `IDDRX1F` outputs, which nextpnr models
   with placeholder delays (issue 2).
2. nextpnr gives global routes no delay and models IOLOGIC with placeholder
   delays. Clock skew, the insertion delay of the core and receive reset
   globals, the 0.5 ns skew allowance between `core_clk` and the gated
   branch and the line I/O timing are assumptions. The line link, RGMII and
   MDIO budgets of the pin and bank plan rest on figures marked as assumed
   (DELAYF step, sampling windows, board skews). The RGMII receive budget
   needs the PHY's internal receive delay on, and takes the `IDDRX1F`
   capture window as an assumed 0.52 ns either side, since no data sheet
   figure was at hand. If the data sheet window holds only with a DELAYG,
   the receive hold margin is lost.
3. The hold figures of the gate checks are model-based lower bounds (fixed
   clock to output, minimum pip delays, no hold time of the capturing flop).
4. The design is smaller than the plan's estimate: 50,032 LUTs flat and
   105 EBRs (plan 50,900 and 128), from the release synthesis. Each
   decoder lane is about 1,670 LUT4 (plan 1,900) and uses 1 EBR.
5. The four-state run (`make icarus`) shortens the power-on and LOS counts,
   forces the PLL clocks, which the Icarus ECP5 models do not drive, and
   watches control signals and outputs only, not the data buses. The
   netlist smoke test runs the clean loop only (no errors, injection, pulls
   or resets) and takes about 15 minutes, so it is in `make release` and not
   in CI. Line coverage counts statements and branch arms only (continuous
   assignments carry no point), merged over instances and cell libraries.
6. The cell builds of the top-level testbench draw only the SRAM contents
   at random; flops start at 0 as on the FPGA, so a core flop that the reset
   leaves undefined is found only by the four-state run. The ASIC and FPGA
   gate cells are compared clock by clock on the transmit core alone
   (`make gate-tb`), and at the top level as pass or fail.
7. **TCM limits.** `TCM_STATUS` is compared with the model only while the
   line is held steady; masks A and B are never aimed at TCM bytes; the
   transmit write timing is checked for `TX_TCM_SELECT` and
   `TX_BIP_FRAMES` only. The G.709 byte positions of the six fields were
   typed from the standard's figure, not from a machine-readable source.
   The BIP balance of the accounting holds by construction of the model and
   is compared, not proven.
8. What the `ODDRX2F` outputs do while `tx_sclk` is stopped by the
   edge-clock sequence is taken from the testbench's own model: the data
   lanes repeat their last word and the forwarded clock pauses for about
   160 UI (267 ns).
9. Training finds a lane's lag only within 7 UI of lane 0, so a spread
   beyond 7 UI with lane 0 at one end sets no bit 20; the training
   procedure reads a locked lane without bit 21 as that case (CR-8). Lane 0
   finds lag 0 against itself whatever it receives.
10. The bridge's settle time after a reset (model-checked) cannot be reached
    by its RTL testbench, and the Ethernet build of the testbench shortens
    the PHY reset (the full 2^21 cycles are checked after power-on only). A
    bridge reset also resets the PHY, so the link is down for about 17 ms.
    The MAC rewrite for closure was shown equal by simulation only
    (identical pin traces). A fault in the replay term of the opcode decode,
    planted outside the fault table, still passes `bridge_replay`: the
    opcode flags are next read after the next header, which loads them again, so no request tells
    it apart (`tb/top/README.rst`). The packet FIFO space fault one byte off
    is caught by `bridge_fifo_full`, which also found a space check in
    `mac_rx` that judged a frame by the previous frame's need, now fixed.
11. The trace ring does not store the per-word `in_frame` and `lof_tag`
    bits (they would need two more EBRs); frame starts are given by
    `TRACE_FRAME`.
12. The testbench does not compare the data of fill words, and its payload
    checker reads the specification's "never locks out of frame" as no
    PRBS lock decision taken while the aligner is out of frame.
13. The aligner examines one candidate alignment at a time, so a copy of
    the FAS in the payload can delay acquisition by a frame.
14. While the multiframe counter is not locked, the trail trace capture
    takes a byte's position from the received MFAS; two bad MFAS in a row
    break the multiframe lock and restart the acceptance.
15. The line fabric's out-of-context run maps with ABC9 without `&mfs`,
    since ABC aborts in `&mfs` on `line_rx` (yosys 0.69); the full runs map
    with the default script, so the two are mapped slightly differently
    (`runs/shell-ooc.md`).
16. The far-end offsets are steps. A far-end oscillator that sweeps through
    the margin, an offset run with a cable pull and routed timing of
    `rx_sclk` above 150 MHz were not run, and offsets between 6.67 % and
    6.76 % fast were not run. `RX_OVERFLOW` counts drop events, and drops
    within 8 clocks of each other count once.
17. `make -C tb/decoder schedule` cuts a codeword short after an even
    number of symbols only; the blocked lookup of an odd cut is reached by
    `make -C tb/decoder edge`.
18. The zeroing sequencers of the counter tables and the report placement
    rely on the order of events (a frame start at least 255 clocks after
    the last-row report, and similar); this is held by the testbench's
    timing assertions in simulation only, off in the netlist build, not by
    a proof.
19. One nextpnr run was seen to exit 1 with a complete report during the
    closure work, with no cause found; the closure checks now count a
    non-zero exit as a failed seed.

## Layout

| folder | contents |
|---|---|
| `rtl/core` | tape-out core |
| `rtl/cells` | SRAM, clock gate and divider cells, ASIC models and ECP5 implementations |
| `rtl/shell` | FPGA shell and top level |
| `model` | bit-exact C++ model, its unit tests and front end |
| `modelcheck` | Murphi models of the host protocol |
| `tb` | testbenches and behavioural models of the ECP5 primitives |
| `fpga` | constraints, pin and clock plans, synthesis script, out-of-context runs |
| `scripts` | flow, pin, reset, crossing and fault-planting scripts |
| `tests` | planted-fault table and test inputs |
| `doc` | specification and plans |
| `runs` | records of the runs that decided something |
