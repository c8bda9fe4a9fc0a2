# OTU4 framer and GFEC prototype

FPGA prototype of the OTU4 framer and GFEC subsystem of an OTN test-set
ASIC, on an LFE5U-85F-8 in the CABGA554 package. The core (`rtl/core`,
module `otn_core`) is the tape-out RTL: frame aligner, descrambler, overhead
extract, sixteen RS(255,239) decoder lanes, analyzer (counters, trail
traces of eight trails, the defects of ITU-T G.798 and one-second
performance records), frame generator with the ODU maintenance signals,
sixteen encoders, error injector and scrambler. It reaches memories, clock
gates and dividers only through the cells of `rtl/cells`, which have an ASIC
model (`rtl/cells/asic`) and an ECP5 implementation (`rtl/cells/fpga`). The
FPGA shell (`rtl/shell`, top `otn_fpga_top`) adds the 600 Mb/s LVDS line
link on twelve pairs each way, the gearboxes and FIFOs, the clock-loss
monitor, the RGMII Ethernet register bridge and the trace capture.

The lab program `otnctl` (`host/`) reaches every register of the
prototype through the bridge with raw Ethernet frames. It is a Python 3
package that uses the standard library alone, with a register table
(`host/otnctl/regmap.json`) as its single copy of the register map, and it
runs against a board on a Linux interface or against the top-level
testbench built as a simulation server.

The documents are in `doc/`: the specification (`spec.rst`, which includes
the host protocol of `host_protocol.rst`), interfaces and registers (`interface.rst`),
the user guide of `otnctl` (`host_program.rst`), the pin and bank plan with
the timing budgets of the line link, RGMII and MDIO (`pins.rst`), the clock
and reset plan (`clocks.rst`), the floorplan (`floorplan.rst`) and the
design review table (`design_review.rst`). Run records are in `runs/`.

## Build and test

    make test

runs every CI stage: lint, the host program's unit tests and its register
table check, the self-test of the release summary, the model's unit tests,
the decoder lane, bridge, trace, clock gate, trail trace, cell, PM record
and measurement unit testbenches (lint and the PM record testbench also at
the longest PM period of a 400 MHz core clock, `PM_PERIOD_LONGEST`
400,000,000), the frame aligner's line-down testbench and the register map
testbench, both on `otn_core` at its ports (the register map at the
prototype's clock counts and at those of a 400 MHz core clock), the proof of the receive MAC's write side with its planted
faults, the induction proofs of the flops kept equal to a decode of other
state (the receive line control's `line_down`, the event log's first pending
source) with a planted fault each, the top-level testbench on the FPGA
cells and on the ASIC cell models (after a stage that builds its six
simulators side by side), the end-to-end tests of `otnctl` on the
simulated top level, a four-state Icarus run of the top level after reset,
synthesis of the whole design (which fails when its log shows an ABC abort,
a failed tool command or an error), nextpnr's packer with the constraints, the
pin and clock check, the crossing check (every crossing of the netlist must
be listed), the netlist reset check and the planted faults. `.ci/run` runs
the same stages in chains side by side (`make ci-chains`), keeps each
stage's log in `build/ci`, reports each stage on its own and ends with `N
passed, M failed`. It needs Verilator, Yosys, nextpnr-ecp5 with the Trellis
database, Icarus Verilog, g++, Python 3 and ccache, and installs the Debian
packages of any that are missing. The top-level simulators compile through
ccache in `build/ccache`, which the copies of the planted faults share.
The raw transport test of `host-test` makes a veth
pair in a network namespace, so it needs `CAP_NET_RAW` (and
`CAP_SYS_ADMIN` for the namespace) and fails without them. A clean
run from a fresh clone, with an empty HOME, took 12 min 51 s at commit
78ffbc8 (20 stages) on the development machine with little other load,
against 18 min 45 s for commit 33e9148. Its longest chain is the synthesis
and the checks after it (717 s and 53 s). While other jobs ran about eight
processes beside it, the run took 20 min 12 s at b49b9b9 against 25 min
21 s for 33e9148 (`runs/ci-time.md`). With the defect and PM work, a
clean run at fcc31b9 (21 stages, 31 planted faults) took 18 min 44 s while
four place-and-route seeds and other jobs shared the machine
(`runs/defects-pm.md`).

`make mac-rx-equiv` proves the receive MAC's write side equal to its
earlier form by induction in yosys and then runs three planted faults,
each of which must fail the proof (about 11 s). The stage fails when yosys
is missing, when the proof does not close or when a fault is not caught.

Other targets, outside CI:

| command | what it does |
|---|---|
| `make release` | every CI stage from a clean `build/`, every end-to-end test and every one with a wrong expectation, the long runs, the netlist scenarios, coverage, the per-unit resources and four place-and-route seeds, with the release bars in `build/release/summary.md` |
| `make host-e2e-all` | every end-to-end test of `otnctl` on the simulated top level, then each with a wrong expectation, which must fail (`host/e2e/README.rst`) |
| `make -C tb/top tcm` | the tandem-connection scenarios alone |
| `make -C tb/top pm` | the defect, PM record and maintenance signal scenarios alone (`pm-bad` gives each named check a wrong expectation) |
| `make -C tb/top measure` | the delay, disruption, APS/PCC, event log and frequency scenarios alone (`measure-bad` gives each named check a wrong expectation) |
| `make -C tb/top server-smoke` | the simulation server with a small client: session open, a read, a dropped answer and its replay |
| `make long` | more than 1,000 frames in the top-level testbench, the LOF alarm, the rate record, a cable pull of 3.5 ms under the LOF and TSF disruption sources, the CI scenarios on three more seeds and a disruption of more than 2^32 clocks in the unit testbench (about 7 minutes) |
| `make coverage` | line coverage of the RTL over the top-level set and the unit testbenches, merged, against the 90 % bar |
| `make netlist` | the synthesized netlist in Verilator: a clean loop, a cable pull with re-acquisition, counted injection, a core reset in traffic and ODU-AIS read back as PM defects, each first on the RTL and then on the netlist, checked at the pins and registers (`make netlist-bad` runs them with wrong expectations and must fail) |
| `make icarus-bad` | the four-state run with an unreset router state planted, which must fail |
| `make model` | the Murphi models of the host protocol (installs Debian's `rumur`), about 10 minutes |
| `make pnr` | place and route on the committed seed 4 with `ecppack`, figures in `build/pnr-4/summary.md` |
| `make unit-stat` | resources of every unit from a synthesis that keeps the hierarchy |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make -C model miscorrection` | miscorrection rates of the decoder model (`miscorrection-burst` for bursts) |

The release summary (`scripts/release_summary.py`) makes each seed's run
summary again from its `report.json`, `nextpnr.log` and routed crossing
delays. A seed that misses a clock (listed with its slack), has a hold
violation, a crossing over its bound or a failed gate check, whose nextpnr
exits non-zero or which wrote no bitstream is listed as not met. The
closure bar is met when the committed seed (`SEED` in the Makefile) and at
least one other seed meet everything and all four are reported, so a seed
whose report is missing or cannot be read fails it. `make pnr-seeds` exits
non-zero whenever one seed misses, and that exit fails the release only
when every seed is met. The last line names each bar that is not met, or
the seeds whose misses are listed. `make release-summary-test` runs the
summary on the synthetic runs of `tests/cases/release_summary`.

Results of long runs are kept under `build/`, which may be a link to a
cache folder. Synthesis is redone only when the content of its inputs
changes.

## Host program

    host/bin/otnctl --interface eth1 status
    host/bin/otnctl --interface eth1 counters
    host/bin/otnctl --sim SOCKET train

`otnctl` follows the host rules of the host protocol exactly, takes an
exclusive lock for its whole run so that one PC runs one instance against a
prototype, and prints text or, with `--json`, one JSON object. Its commands
are status and alarms, counter snapshots and clears, injection, BIP-8 and
tandem-connection set-up, lane training, the trail traces of all eight
trails, defects (live and latched), expected traces and TIM modes, DEGTHR
and DEGM, maintenance signals, `pm` (ES, SES, BBE and UAS near and far end
per trail from the one-second records, and `--follow` into a log), `delay`
(the round trip of the DM bit, and the line's own for a loop), `sdt`
(service disruption time), `aps` (APS/PCC sent and received per level),
`events` (the event log, read or followed into a file), `frequency` (receive
rate and offset), MDIO,
register reads and writes by name, field or address, the trace (arm, wait,
download and decode) and the bridge address. The raw transport needs
`CAP_NET_RAW`. The user guide (`doc/host_program.rst`) covers set-up, the
PHY straps that the RGMII budget needs, every command, exit codes and file
formats. No board was used: the program was run against the simulated top
level (`tb_top_sim server`), against a protocol fake, and over a veth pair
against the fake bridge.

## Status

The last release is 1.3, at commit 7b72eca (tag `v1.3`). The release run
(`make release` from a fresh clone with an empty `build/` and an empty
HOME, record in `runs/release-1.3.md`) gave the figures of the list "Met in
release 1.3" unless an item names another record. Release 1.2 was commit
cfe93c1 (`runs/release-1.2.md`), release 1.1 commit f2bdd12
(`runs/release-1.1.md`) and release 1.0 commit c73decb
(`runs/release-1.0.md`).

Since release 1.3, at ff0f85b (`runs/closure-four-seeds.md`), `make
pnr-seeds` meets every clock, hold included, on all four seeds with every
crossing within its bound, least slack 0.158 ns (`mac_clk`, seed 4); on
seed 2 `core_clk` reaches 68.00 MHz, `mac_clk` 145.29, `rgmii_rxc` 190.95,
`rx_sclk` 180.25 and `tx_sclk` 206.10 MHz. `PM_PERIOD` and the interval
record fields take their widths from the core parameter
`PM_PERIOD_LONGEST` (`runs/pm-widths.md`), and the release summary judges
the closure bar as the specification states it.

Since release 1.3, and not yet released: the delay measurement of ITU-T
G.709 (DMp and DMt1 to DMt6, originator and responder), service disruption
time, APS/PCC at all eight levels in both directions, the time-stamped
event log and the receive frequency count, with the `otnctl` commands
`delay`, `sdt`, `aps`, `events` and `frequency`, specified in
`doc/spec.rst` and `doc/interface.rst` with review rows DM-1 to DM-4, SD-1,
SD-2, FQ-1 and BU-1. At 01032c7 the 19 measurement scenarios of the
top-level testbench, the measurement unit testbenches (with the full 2^26
gate and a disruption longer than 2^32 clocks), 61 model tests, the host
program's unit tests and two of its six new end-to-end tests pass (the other
four fail in the server's transmit check, known issue 30), and the planted faults F44 to F54
are 9 live rows caught and 2 shown equivalent. The image did not close
then; it does at d112e01 (below).

Since then, at 2a757a5: the aligner takes no FAS from before a line down
as a candidate after it (`make aligner-tb`, 52 cases, 46 of which failed
before), the 32-word record ring of a 400 MHz core keeps slots 32 to 63 at
0x01C00 to 0x01FFF, off the measurement registers (`make regmap-tb`, every
core address at both clock counts), the receive packet FIFO's committed and
released pointers cross by a toggle handshake on held binary values, with a
bridge testbench whose synchronizer model takes rising bits a clock late
(98 of 98, 3 failing before), and a hold or a frame period out of frame
restarts the APS/PCC run of every level (`runs/aps-restart.md`, 21
measurement scenarios, 62 model tests). The analyzer's histogram slot is
registered a step ahead, and the synthesis check fails on an ABC abort,
which the per-bank trace read copies caused and which is why they were
taken out again. On this RTL the top-level set passes 139 of 139, the four-state
run, the crossing (35 crossings, 560 sinks), reset and pin checks pass, and
the five netlist scenarios pass on the RTL and on the netlist. `make
pnr-seeds` meets every clock, hold included, with every crossing within its
bound on seed 1 (`core_clk` 60.51 MHz), but seeds 3 and 4 miss `core_clk`
(55.75 and 56.53 MHz) and the committed seed 2 did not route (router2 diverged)
(`runs/closure-fault-mends.md`), so the closure bar is not met.

Since then, at 44212a4 (`runs/closure-request-decode.md`): `rx_registers`
decodes each request into flops of each consumer, `line_down` leaves a flop
of the receive line control, the event log takes its entry select and its
merge count from flops (the three flops proved equal to the decode they
replace by `make flop-invariants`), the measurement unit is held in a
floorplan region below the top EBR row, and router2 runs with timing-driven
rip-up. On this RTL the top-level set passes 139 of 139, the register map,
aligner and measurement testbenches, the four-state run, the planted pin
fault and the crossing (35 crossings, 560 sinks), reset and pin checks
pass. `make pnr-seeds` meets every clock, hold included, with every
crossing within its bound on the committed seed 2 (`core_clk` 62.39 MHz,
`mac_clk` 137.55, `rgmii_rxc` 185.98, `rx_sclk` 201.21, `tx_sclk` 187.37)
and on seed 3 (`core_clk` 60.41 MHz); seed 1 misses `core_clk` (59.64 MHz)
and seed 4 did not route. The five netlist scenarios pass on the RTL and on
the netlist, the planted faults are 40 of 40 caught, and a clean `.ci/run`
passed 27 of 27 stages in 17 min 42 s.

At d112e01 (same netlist as 44212a4) the analyzer and the defect monitor
are also held below the top EBR row, where a heat map of seed 4 had put its
congestion, and the committed seed is 4. `make pnr-seeds` meets the
closure bar: on all four seeds nextpnr exits 0 and meets every clock, hold
included, with all 35 crossings within their bounds and the bitstream
packed (`runs/closure-request-decode.md`, run G). On the committed seed 4
`core_clk` reaches 60.80 MHz (60), `mac_clk` 140.33 (125), `rgmii_rxc`
208.42 (125), `rx_sclk` 195.05 and `tx_sclk` 193.99 (150) and the gated
injector branch 150.85 MHz (60); the least slack of any seed is 0.014 ns
(`core_clk`, seed 2) and the tightest crossing `rx_reset_global`, 3.097 ns
with the flop allowance against 3.33 (seed 1).

Met in release 1.3:

- **Closure.** nextpnr meets every clock, hold included, on the committed
  seed 2 and on seed 4, all four seeds reported, with no allow-fail or
  allow-unconstrained option. Seeds 1 and 3 miss `rx_sclk` (141.04 and
  142.49 MHz against 150, known issue 25). On seed 2, `core_clk` reaches
  70.12 MHz (60), `mac_clk` 140.59 MHz (125), `rgmii_rxc` 193.12 MHz
  (125), `rx_sclk` 168.01 and `tx_sclk` 166.81 MHz (150) and the gated
  injector branch 136.46 MHz (60), with 0.671 ns the least slack. Seed 4
  keeps 0.172 ns (`rx_sclk`). The trail trace read select is taken from
  flops, the analyzer, trail trace and PM memories are held in the EBR row
  of the decoder buffers, and three shell paths are pipelined
  (`runs/closure-1.3.md`). The MAC and bridge are held beside bank 1
  (`runs/mac-closure.md`, `doc/floorplan.rst`), and `make mac-rx-equiv`
  proves the receive MAC's write side equal to its earlier form
  (`runs/mac-rx-margin.md`). nextpnr reports no hold violation, the nextpnr
  of both passing seeds exits 0, and `ecppack` writes the bitstream of
  every seed.
- **Defects and performance monitoring.** The defects of ITU-T G.798 on
  SM, PM and TCM1 to TCM6 (STAT acceptance with dAIS, dOCI, dLCK, dLTC and
  dIAE, SM dIAE, dBDI and dBIAE held clear under TSF, dTIM with four modes
  and the hold under a maintenance signal, dDEG by the burst rule, dLOM,
  dLOS and dLOF), TSF per trail, live and latched defect registers, the
  trail traces of the six TCM levels, the expected-TTI memory, one-second
  primitives in a ring of 64 records with `PM_PERIOD` a core parameter,
  and ODU-AIS, ODU-OCI and ODU-LCK on the transmit side with the BIP-8
  taken after the multiplexer and the accounting entries flagged. DP-1 to
  DP-5 of the design review each name their test. 16 top-level scenarios
  compare every record and every polled defect word with the model (45
  named checks seen failing), and the PM unit testbench runs the full
  60,000,000-clock period with a host close in each clock of a record
  write (`runs/defects-pm.md`).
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
- **Host program.** `otnctl` with transport, session, register and
  procedure layers, its register table of 77 registers, and the user
  guide. `defects`, `tim`, `deg`, `maint` and `pm` (the read rule, ES, SES,
  BBE and UAS near and far end per trail, suspect and lost seconds,
  `--follow` into a log) join the commands of release 1.2, and `tti` covers
  eight traces. `scripts/check_regmap.py` compares the table both ways with
  the register, bit and counter tables of the documents (41 of 41 planted
  table and document faults caught). 108 unit tests run the session and
  register layers against a protocol fake that loses, duplicates and delays
  frames, the raw transport over a veth pair and the PM evaluation, each
  seen failing on a wrong expectation (`host/tests/README.rst`); the G.8201
  evaluation agrees with an independent implementation on 25 crafted and
  3,000 random sequences. 25 end-to-end tests run every command against the
  simulated top level, and all 25 fail on a wrong expectation
  (`host/e2e/README.rst`).
- **Tandem connection monitoring.** BIP-8 generation at all six TCM levels
  with a level select, per-level masks, continuous and counted injection;
  per-level monitoring with BIP-8 bit errors, errored frames, BEI and BIAE
  frames, BDI and STAT per level; the applied masks in the accounting
  table. Thirteen top-level scenarios (`make -C tb/top tcm`), among them
  `TCM_STATUS` compared with the model across a cable pull and
  re-acquisition and at every read while the selects and the template's
  status bytes change in traffic, and masks A and B aimed at the six TCM
  BIP-8 codewords within correction and beyond it.
- **Rates.** More than 1,000 frames at the top level: 2,720 line words and
  1,020 valid core words a frame in 1,088 core clocks, 18.133 us a frame.
  The far end runs at a steady offset on top of its wander: +200 and
  -200 ppm over 19.9 ms each and +6.5 % (the fast limit) over 0.90 ms,
  checked word for word with every counter exact; a cable pull and
  re-acquisition at +200 and at -200 ppm keep the counters exact
  (`offset_cable_pull`); beyond the margin the receive FIFO drops words,
  counts them in `RX_OVERFLOW`, the aligner goes out of frame and recovers
  without a reset once the rate is back (`runs/rates.md`).
- **Model.** The bit-exact C++ model and its 41 unit tests, each seen to
  fail on a bad input. Miscorrection rates of random errors and of bursts
  from the model alone (`runs/model-miscorrection.md`).
- **Host protocol.** Model-checked before the bridge was written, 18 planted
  faults caught (`runs/model-check.md`).
- **Top-level testbench.** 76 runs pass in CI on the FPGA cells and 40 on
  the ASIC cell models, and the long set passes (226 runs). Every counter
  read in traffic is compared exactly with the model at the row its
  snapshot stamp names. The testbench also runs as the simulation server
  of the host program (`tb/top/README.rst`, "Simulation server").
- **Netlist.** The synthesized netlist of the whole top level runs five
  scenarios in Verilator with yosys's ECP5 cell models: a clean loop, a
  cable pull with re-acquisition and the counters kept, counted injection
  with the accounting exact, a core reset in traffic, and an ODU-AIS sent
  and its defect read back through the registers, each checked at the pins
  and through the registers against a model of its frame windows and seen
  failing on wrong expectations; on the RTL build the tap scoreboard must
  agree (`make netlist`, in the release target).
- **Four-state run.** In Icarus, the watched control signals of the top
  level stay known from the release of their own domain's reset (`make
  icarus`).
- **Coverage.** 99.6 % (3,900 of 3,916) of the RTL's lines, Verilator line coverage
  over the top-level set and the unit testbenches merged, every exclusion
  listed with its reason (`runs/coverage.md`).
- **Units.** Every unit met its out-of-context target, a third above its
  clock, when it was last run (`runs/*-ooc.md`). With the defect and PM
  work `rx_analyzer` reaches 108.8 and 97.8 MHz, `rx_trail_trace` 105.3
  and 96.8 MHz (`runs/closure-1.3.md`) and `otn_tx_core` 105.25 to
  108.93 MHz against 80 (`runs/defects-pm.md`). The line fabric meets
  200 MHz when ABC9 runs without `&mfs` (known issue 13), and the bridge
  reaches 175.1 to 181.2 MHz against 166.7 (`runs/shell-ooc.md`,
  `runs/bridge-ooc.md`).
- **Planted faults.** 32 live faults, one in the constraints and 13 in
  the host program, each caught by its check (`tests/faults.tsv`, `make
  faults`). The nine equivalent rows are each shown equivalent by a yosys
  induction proof (`plant_faults.py equiv`) and a sentence in
  `runs/faults.md`.
- **CI.** `.ci/run` from a fresh clone with an empty HOME passes its 21
  stages in 13 min 46 s at 1882dee, the release commit's RTL, with little
  other load, and in 18 min 44 s at fcc31b9 beside four place-and-route
  runs (`runs/ci-time.md`).

Known issues:

1. nextpnr gives global routes no delay and models IOLOGIC with placeholder
   delays. Clock skew, the insertion delay of the core and receive reset
   globals, the 0.5 ns skew allowance between `core_clk` and the gated
   branch and the line I/O timing are assumptions. The line link, RGMII and
   MDIO budgets of the pin and bank plan rest on figures marked as assumed
   (DELAYF step, sampling windows, board skews). The RGMII receive budget
   needs the PHY's internal receive delay on, and takes the `IDDRX1F`
   capture window as an assumed 0.52 ns either side, since no data sheet
   figure was at hand. If the data sheet window holds only with a DELAYG,
   the receive hold margin is lost. The worst `rgmii_rxc` paths of seeds 2
   to 4 now start at the `IDDRX1F` outputs.
2. The hold figures of the gate checks are model-based lower bounds (fixed
   clock to output, minimum pip delays, no hold time of the capturing flop).
3. The release 1.2 design was smaller than the plan's estimate: 50,051
   LUTs flat and 105 EBRs (plan 50,900 and 128). Release 1.3 is 54,688
   LUTs flat, 56,301 `TRELLIS_COMB` placed and 110 EBRs, and its growth
   (+4,905 `TRELLIS_COMB` placed, +5 EBRs) is above the plan's estimate of
   about 2,500 LUTs and 4 EBRs, mostly in `rx_pm` (1,868 LUT4 out of
   context), `rx_registers` and the expected-TTI memory, which takes 2 EBRs
   for its two ports (`runs/defects-pm.md`, `runs/release-1.3.md`). Each
   decoder lane is about 1,670 LUT4 (plan 1,900) and uses 1 EBR.
4. The four-state run (`make icarus`) shortens the power-on and LOS counts,
   forces the PLL clocks, which the Icarus ECP5 models do not drive, and
   watches control signals and outputs only, not the data buses. The
   netlist scenarios are two-state with flops starting at 0, have the
   timing assertions off and no TCM level selected, place their errors in
   rows 2 to 4 only, and find a snapshot's row in traffic by trying the rows
   of a window (exact only at rest); they take about 50 minutes in a
   release run, most of it the Verilator build, so they are not in CI. Line
   coverage counts statements and branch arms only (continuous assignments
   carry no point), merged over instances and cell libraries.
5. The cell builds of the top-level testbench draw only the SRAM contents
   at random; flops start at 0 as on the FPGA, so a core flop that the reset
   leaves undefined is found only by the four-state run. The ASIC and FPGA
   gate cells are compared clock by clock on the transmit core alone
   (`make gate-tb`), and at the top level as pass or fail.
6. **TCM limits.** The transmit write timing is checked for
   `TX_TCM_SELECT` and `TX_BIP_FRAMES` only. Masks A and B never aim at the
   TTI or status bytes of a TCM field, and their uncorrectable codewords
   never touch the BIP-8 area. The G.709 byte positions of the six fields
   were typed from the standard's figure, not from a machine-readable
   source. The BIP balance of the accounting holds by construction of the
   model and is compared, not proven. The placed `TCM_STATUS` reads rely on
   the decoder bank reporting 3 clocks after its input word, which the
   interface document does not state.
7. What the `ODDRX2F` outputs do while `tx_sclk` is stopped by the
   edge-clock sequence is taken from the testbench's own model: the data
   lanes repeat their last word and the forwarded clock pauses for about
   160 UI (267 ns).
8. Training finds a lane's lag only within 7 UI of lane 0, so a spread
   beyond 7 UI with lane 0 at one end sets no bit 20; the training
   procedure reads a locked lane without bit 21 as that case (CR-8). Lane 0
   finds lag 0 against itself whatever it receives.
9. The bridge's settle time after a reset (model-checked) cannot be reached
   by its RTL testbench, and the Ethernet build of the testbench shortens
   the PHY reset (the full 2^21 cycles are checked after power-on only). A
   bridge reset also resets the PHY, so the link is down for about 17 ms.
   The receive MAC rewrites were shown equal by simulation. For the last
   one, the write side is also proved equal to the old one (`make
   mac-rx-equiv`, a CI stage), with the pointer half assumed never to be
   reset without the writer. A fault in the replay term of the opcode
   decode, planted outside the fault table, still passes `bridge_replay`:
   the opcode flags are next read after the next header, which loads them
   again, so no request tells it apart
   (`tb/top/README.rst`).
10. The trace ring does not store the per-word `in_frame` and `lof_tag`
    bits (they would need two more EBRs); frame starts are given by
    `TRACE_FRAME`.
11. The testbench does not compare the data of fill words, and its payload
    checker reads the specification's "never locks out of frame" as no
    PRBS lock decision taken while the aligner is out of frame.
12. The aligner examines one candidate alignment at a time, so a copy of
    the FAS in the payload can delay acquisition by a frame. While the
    multiframe counter is not locked, the trail trace capture takes a
    byte's position from the received MFAS; two bad MFAS in a row break the
    multiframe lock and restart the acceptance.
13. The line fabric's out-of-context run maps with ABC9 without `&mfs`,
    since ABC aborts in `&mfs` on `line_rx` (yosys 0.69); the full runs map
    with the default script, so the two are mapped slightly differently
    (`runs/shell-ooc.md`).
14. The far-end offsets are steps. A far-end oscillator that sweeps through
    the margin, an offset that changes while the cable is out and routed
    timing of `rx_sclk` above 150 MHz were not run, and offsets between
    6.67 % and 6.76 % fast were not run. `offset_cable_pull` pulls once per
    offset for 8 us. `RX_OVERFLOW` counts drop events, and drops within 8
    clocks of each other count once.
15. `make -C tb/decoder schedule` cuts a codeword short after an even
    number of symbols only; the blocked lookup of an odd cut is reached by
    `make -C tb/decoder edge`.
16. The zeroing sequencers of the counter tables and the report placement
    rely on the order of events (a frame start at least 255 clocks after
    the last-row report, and similar); this is held by the testbench's
    timing assertions in simulation only, off in the netlist build, not by
    a proof.
17. One nextpnr run was seen to exit 1 with a complete report during the
    closure work of release 1.1, with no cause found; the closure checks
    count a non-zero exit as a failed seed.
18. **Host program on a board.** No board or real PHY was used. The raw
    transport ran only over a veth pair and the loopback interface against
    the fake bridge. Two hosts on different PCs, or two programs that name
    one board by two addresses (before and after `bridge-address`), are not
    excluded by the lock, so only one PC may be cabled to a prototype. The
    session tag is built from the time in seconds and the process number
    and repeats after about 18 hours. When the first open of a command is
    answered only at the default address, the command runs there with a
    warning, which another board at the default address on the same switch
    would also answer.
19. **Host program procedures.** `tti set` and mask loads
    write and read back the whole template or mask (4,096 or 4,080 words).
    A TCM level monitored from the same command that starts its generation
    counts BIP-8 errors for the first frames (the guide says to generate
    first). A field write of an action register gives the register's other
    action fields 0.
20. **Simulation server limits.** The server's `reset core` forces the
    bridge's `core_clk` reset from the testbench, which the board cannot
    produce alone. Its model does not follow injector registers written
    after `INJ_CTRL` and before the next frame start, and takes template or
    mask words written while in use at a frame start, so `tti set` with the
    template in use is not run end to end. A host trigger of the trace is
    placed within 6 tap words. The counter check must come within about
    18 ms of its snapshot and the trace check within about 37 ms of the
    capture. The memories with reset value X (template, masks, trace ring)
    are read by the register scenario but not compared.
21. **Register table check.** Fields whose bit positions the documents do
    not give (`RX_MFAS`, `ID`, `SCRATCH`, the overhead captures, the trail
    traces, the memories) are not compared, and the masks and the trace
    ring have no register table row, so their access and reset come from
    the prose. The field classes are matched against fixed phrases of the
    documents, so a reworded sentence fails the check until it is updated.
22. **Release summary.** Fixed after release 1.3. The summary of the
    release 1.3 run reported a failed stage although every release bar was
    met, because `make pnr-seeds` exits non-zero when any seed misses a
    clock (seeds 1 and 3 miss `rx_sclk`, known issue 25). The summary now
    judges the closure bar from the seeds' own reports and counts that exit
    as a failure only when every seed is met. Run at cb47b20 on a copy of
    `build/release` and `build/pnr-1` to `pnr-4` of the 7b72eca release
    run, it ends with `release: every bar met (seeds 1 and 3 miss rx_sclk,
    listed)`.
23. **Citations.** The G.709 clauses of the status bytes, the BIP-8 and
    BEI fields, the TTI and the maintenance signals were checked against a
    public copy of its 06/2016 text. G.798 is cited at the level of its
    clauses on defects (6.2), consequent actions (6.3), TTI processing
    (8.6) and STAT acceptance (8.8), whose titles were checked in its
    tables of contents; its text was not found in a searchable form, so no
    per-defect sub-clause and no filter length was checked against it. The
    G.8201 clause numbers of the user guide are those of the table of
    contents of its 09/2003 edition. The 15 % SES threshold, the 10-second
    entry and exit rules and the DEG burst rule of G.806 come from
    secondary sources and were not checked against the Recommendations.
24. **Defects and records.** The top-level scenarios compare defect
    states about once a frame, so a state shorter than a frame (a short
    LOS) is compared only through `DEFECT_LATCH`, and the model takes dLOM
    from the testbench's own copy of the multiframe counter. A frame whose
    last row is reported in the two clocks before a close can put its
    far-end block and its defect second in different records, as the rule
    "in any clock of the interval" gives. An `EXP_TTI` write during a dTIM
    evaluation may or may not be seen by it (the interfaces manual states
    this order as free). By the host read rule record *n1* - 64 is never
    intact, so `pm` reads at most the 63 most recent records.
25. **Closure margins.** At 5bc5040 (release 1.3) seeds 1 and 3 missed
    `rx_sclk`, on receive synchronizers placed beside their `core_clk`
    sources (`runs/closure-1.3.md`). At ff0f85b, with the receive line held
    in a region that leaves out its reset crossing, per-lane snapshot
    enables, the transmit line reset on a `DCCA` and two pipelined shell
    decodes, all four seeds meet every clock, hold included, with every
    crossing within its bound (`runs/closure-four-seeds.md`). The least
    slack is 0.158 ns, `mac_clk` of seed 4 in the MDIO master's edge
    decode; the next closest is 0.762 ns. The placed image is 56,345
    `TRELLIS_COMB` (67 %).
26. **Closure margins.** At d112e01 all four seeds meet every clock and
    crossing (`runs/closure-request-decode.md`), but with little room: the
    least `core_clk` slack is 0.014 to 0.405 ns, the device is 73 % full,
    and `rx_reset_global` comes to 2.501 to 3.097 ns against 3.33. Seed 2
    placed differently in two runs of the same netlist and floorplan (it
    diverged in one and met every clock in the other), for a reason not
    found, so a seed's result is not assured to repeat. The paths that
    limit `core_clk` run from the received APS/PCC bytes through the
    change detection into the event log, almost all route. The earlier
    attempts are in `runs/closure-measurements.md`,
    `runs/closure-reset-reads.md` and `runs/closure-fault-mends.md`.
27. **Release 1.4.** `make release` has not been run on the measurement
    function, so its coverage, the long runs, the netlist scenarios (one of
    which is to measure the loop delay and an SDT on a cable pull) and the
    growth table of a release record are not there yet, and there is no
    tag `v1.4`.
28. **Transmit line break.** `tx_line_break` is the OR of the transmit
    line's in-reset bit and the shell's underflow flag, which stays set
    until the next transmit line reset, so after one underflow every delay
    measurement ends invalid until the host resets the transmit line.
29. **Measurements in simulation only.** The far-end originator, a far end
    that does not loop, received AIS and payload errors are made by a line
    model hook that rewrites overhead bits and the codeword parity. The
    measured loop delays agree with the specification's counted latencies,
    whose `IDDRX2F` and `ODDRX2F` parts are assumed figures, and no board
    was used.
30. **End-to-end measurement tests.** `e2e_delay_loop`,
    `e2e_delay_refusals`, `e2e_aps` and `e2e_events` fail at 01032c7 in
    the simulation server's continuous transmit check, which does not
    follow `DM_MODE`, `APS_TX` and `APS_TX_ENABLE` writes, at the DM and
    APS/PCC bytes and the parity after them. Their own expectations held on
    a scratch build of the branch RTL. They are in the `all` set of
    `make host-e2e-all`, out of the CI set, until the server follows those
    registers (`host/e2e/README.rst`).
31. **Maintenance signals in the measurement scenarios.** The far-end
    helper of `tb/top/scenarios_measure.cpp` that forces a PM STAT writes
    the line bits without the scrambler mask, so `dm_ais` and
    `sdt_ais_bursts` send STAT 110 (ODU-OCI) where their names say AIS.
    Both still end a measurement or start a disruption as a maintenance
    signal must, but a received ODU-AIS is tested there only through
    `aps_ais_hold`, whose helper applies the mask.
32. **Measurement follower and dTIM.** The measurement follower of the
    top-level testbench places a dTIM change from a `TIM_CTRL` write in the
    clock of the write, where the RTL shows it 4, 19 or 35 clocks after the
    request as the specification states. An SM TSF hold made through dTIM
    is therefore not among the top-level APS/PCC scenarios; the unit
    testbench of `rx_aps` and the model test cover SM TSF holds.
33. **In-frame allowance of the top-level testbench.** The top-level
    harness allows 45 us between the model's in-frame declaration and the
    RTL's, about two and a half frames, so it cannot see an in-frame that
    comes one frame late. The frame aligner's line-down testbench checks
    the frame number exactly.
34. **Frames without a preamble.** Whether the MAC keeps a frame whose SFD
    is its first byte depends on how `IDDRX1F` pairs the nibbles (host
    protocol, "Frames that are dropped"). Both pairings were simulated
    with the testbench models of `IDDRX1F`; the pairing of the board's
    PHY and input delay was not measured.

## Layout

| folder | contents |
|---|---|
| `rtl/core` | tape-out core |
| `rtl/cells` | SRAM, clock gate and divider cells, ASIC models and ECP5 implementations |
| `rtl/shell` | FPGA shell and top level |
| `host` | the host program `otnctl`, its register table, unit tests and end-to-end tests |
| `model` | bit-exact C++ model, its unit tests and front end |
| `modelcheck` | Murphi models of the host protocol |
| `tb` | testbenches and behavioural models of the ECP5 primitives |
| `fpga` | constraints, pin and clock plans, synthesis script, out-of-context runs |
| `scripts` | flow, pin, reset, crossing and fault-planting scripts |
| `tests` | planted-fault table and test inputs |
| `doc` | specification and plans |
| `runs` | records of the runs that decided something |
