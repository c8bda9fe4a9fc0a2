# Line fabric, out-of-context timing at 200 MHz

The fabric part of the line link was synthesized alone and placed out of
context with `fpga/ooc/shell/run.sh SEED` (`synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 200`).
The top `fpga/ooc/shell/line_fabric.v` holds `line_rx` and `line_tx`: the
per-lane deskew and PRBS-7 training, both gearboxes, both async FIFOs and the
training handshake. The I/O logic (`DELAYF`, `IDDRX2F`, `ODDRX2F`) cannot be
placed out of context and is not in it, so the paths between I/O logic and
fabric were timed only in the placed run of the whole shell below, where
nextpnr uses placeholder delays for them. `fpga/ooc/shell/summary.py` prints
the figures from the nextpnr report and fails when the report, a cell count
or a clock is missing, or when a clock is below 200 MHz. The script also
fails when ABC reports a failure in the yosys log.

Final figures, all three clocks at the 200 MHz target on every seed:

| Seed | `rx_sclk` (MHz) | `tx_sclk` (MHz) | `core_clk` (MHz) |
|---|---|---|---|
| 1 | 218.5 | 213.4 | 218.3 |
| 2 | 221.0 | 219.1 | 230.4 |
| 3 | 224.5 | 203.0 | 216.8 |

The fabric takes 2,810 LUT4 (`TRELLIS_COMB`, carry cells included), 1,917 FF
and 8 EBRs, within the plan's 3,000 LUTs and 8 RAMs for the line unit.

## What limited it

The first placed run of the whole shell (stand-in core, seed 1) failed at the
real rates, with `tx_sclk` at 140.2 MHz and `rx_sclk` at 148.6 MHz. The transmit FIFO's read data went from the EBR, whose
clock-to-output without the output register is 4.26 ns in nextpnr's model,
through four LUTs of gearbox multiplexer. The receive line reset reached
every deskew flop through one LUT placed across the die. A fabric register
after the EBR and the removal of resets from the pure datapath flops (deskew,
history, gearbox words) fixed both (194.0 and 159.1 MHz).

Out of context at 200 MHz the first run missed on all three clocks. The
causes, in order of the fixes:

- `core_clk`: the transmit FIFO's full flag was a 10-bit Gray compare in
  front of the EBR write enables. Full and empty are now registered against
  the synchronized pointer of the same clock, which can only make them
  pessimistic by one clock.
- `rx_sclk`: the lag search compared an 8-to-1 slice of lane 0's history,
  routed to all eleven other lanes, and acted on it in the same clock. The
  compare is registered and the clock after a change of lag is skipped.
  Then the error count added the per-clock mismatch count and tested
  saturation in one clock, so that count is registered as well.
- `tx_sclk`: with the fabric register, the path was the EBR clock-to-output
  and one route into it (5.3 to 5.9 ns), which no logic change can shorten.
  The transmit FIFO now uses the EBR output register (`OUTPUT_REGISTER` of
  `async_fifo`, PDPW16KD `REGMODE` `OUTREG`), and the read data arrives one
  clock later, with `word_valid`. The gearbox takes a word at most every
  second clock, so the read ahead of the gearbox still keeps up. The core's
  memories keep the one-clock cell.
- `rx_sclk`, seed 3: the registered full flag waited on the pointer
  increment and its Gray conversion. The write side now keeps the pointer
  after the next write in its own registers.

| Step | `rx_sclk` | `tx_sclk` | `core_clk` |
|---|---|---|---|
| first out-of-context run, seed 1 | 180.5 | 169.3 | 198.4 |
| full and empty registered, lag compare registered | 184.3 | 187.2 | 213.4 |
| error count registered | 213.5 | 185.8 | 210.1 |
| EBR output register on the transmit FIFO | 219.8 | 202.2 | 208.2 |
| same, seed 3 | 197.9 | 202.0 | 209.9 |
| next write pointer in registers (final), seed 3 | 224.5 | 203.0 | 216.8 |

The same change applied to the read side made ABC abort in `&mfs` with
`Assertion 'Lit >= 0' failed` on the receive half, reproducibly. Yosys then
read the mapping that ABC had written before the abort, so the netlist was
complete, but the run was discarded and the read side keeps the plain
increment. The read side runs on `core_clk` for the receive FIFO and was not
critical on `tx_sclk`.

## One-pass lane training

The lag search now covers -7 to +7 UI against lane 0 in one pass, and the
shell derives the skew behind the earliest lane in `core_clk`.

`fpga/ooc/shell/run.sh` no longer completes on the committed sources. ABC
aborts in `&mfs` with the assertion recorded above, on the receive half, at
the commit before this change as well as after it:

```
ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
FAIL: ABC failed during synthesis, see build/shell/ooc-1/yosys.log
```

The abort follows the change that keeps the FIFO read pointer after the
next read in registers (commit 06f917b). With `async_fifo.v` as it was before
that commit, both the old and the new receive logic map without an abort.
That commit changed only the read side, which is `core_clk` in the receive
FIFO, so the `rx_sclk` figures below were taken with the older FIFO and the
same commands as the script:

```
yosys -p "read_verilog <fabric files, async_fifo.v of 025ec58>; synth_ecp5 -nowidelut -top line_fabric; stat -width; write_json line_fabric.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 200 --seed N --json line_fabric.json --report report.json
```

The first version compared a 4-bit window chosen from 18 UI of lane 0's
history by the lag plus 7, in one registered stage. It missed on all three
seeds (180.3, 188.1 and 184.0 MHz, a run of the committed script in which ABC
happened to complete). The worst path ran from the lag through the offset
adder and the 15-to-1 selection into the compare, six LUTs and 4.1 ns of
routing. Registering the selected window took it to 192.6 and 203.4 MHz, but
the 12 selectors of 4 bits added 595 LUT4 and put the line unit over the
plan's 3,000. The search now compares one bit a clock. At a wrong lag the
compared sum is again PRBS-7, so a wrong lag still fails within seven
compares, and each lane needs a single 15-to-1 selection. The candidate is
held as the selection offset itself, so no adder is in the path.

| Line fabric, older FIFO | `rx_sclk` seed 1 | seed 2 | seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| search of -4 to +3 UI (before) | 237.5 | 222.3 | 234.0 | 2,902 | 1,917 |
| 4-bit window, registered selection | 192.6 | 203.4 | not run | 3,497 | 2,040 |
| 1 bit a clock, registered selection (final) | 219.6 | 214.0 | 232.7 | 2,902 | 1,968 |

LUT4 is `TRELLIS_COMB` from the nextpnr report. The worst `rx_sclk` path of
the final seed 2 run is the unchanged PRBS-7 error count (4.67 ns, from a
deskewed flop across the die into `bit_errors`), not the search.

`shell_regs` is not in the line fabric. It was placed alone at 80 MHz with
`synth_ecp5 -nowidelut -top shell_regs` and `nextpnr-ecp5 --out-of-context
--freq 80`. The first version took the minimum and maximum of the twelve lag
codes in a loop, a chain of twelve compare-and-select steps behind the
copy multiplexer, and reached 46.4 MHz, below the 60 MHz core clock. Every
lane is now read from the copy, the two extremes come from a balanced tree
into registers, and the read of lane 0 waits two clocks for them.

| `shell_regs` alone | Fmax (MHz) | LUT4 | FF |
|---|---|---|---|
| before | 278.7 | 488 | 213 |
| extremes in a chain, seed 1 | 46.4 | 786 | 448 |
| extremes registered, seeds 1 and 2 (final) | 124.2, 123.0 | 685 | 475 |

Not covered: `tx_sclk` and `core_clk` of the line fabric with the committed
FIFO, because the script stops at the abort, and the final table at the top
of this record dates from before commit 06f917b. The shell was not placed
whole.

## Whole shell, placed

The shell was synthesized with a stand-in `otn_core` (the ports of the core
top level around a little loop logic) and the bridge stub, then packed and
placed with the LPF:

```
yosys -p "read_verilog <shell files> rtl/cells/fpga/*.v otn_core_stand_in.v; synth_ecp5 -nowidelut -top otn_fpga_top -json top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json top.json --lpf fpga/otn_fpga_top.lpf --pack-only
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json top.json --lpf fpga/otn_fpga_top.lpf --seed 1
```

Neither the packer nor the placed run gave a warning. From the log of seed 1:

```
Info: Promoted 'tx_eclk90' to bank 2 ECLK0.
Info: Promoted 'tx_eclk' to bank 3 ECLK0.
Info: Promoted 'rx_eclk' to bank 6 ECLK0.
Info: Max frequency for clock '$glbnet$tx_sclk': 215.19 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$rx_sclk': 255.75 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$core_clk': 137.25 MHz (PASS at 60.00 MHz)
```

`python3 scripts/check_pins.py --json top.json` passed on that netlist (48
ports, 10 clocks).

The packer accepted PDPW16KD (8 of them became DP16KD tiles), the 12
`DELAYF` with `IDDRX2F`, the 13 `ODDRX2F`, three `ECLKSYNCB`, two `CLKDIVF`
and two `EHXPLLL` at the sites of the LPF, with the receive clock as an LVDS
input on a C pin (PCLKT6_0).

## Clock net names in the project flow

`fpga/synth.tcl` maps with `-noflatten`, then flattens and runs
`opt_clean -purge`, which leaves one name per net. On the whole design (real
core, bridge and trace) seven of the ten FREQUENCY lines then named nets that
no longer existed, because each clock net kept the name of a submodule port
(`bridge.core_clk`, `tx_divider.clk_in`), and the packer only warned:

```
Warning: net 'core_clk' does not exist in design, ignoring clock constraint
```

The constrained clock wires of `otn_fpga_top` now carry `(* keep *)`. With
the same script and the same sources the packer constrained all ten clocks
with no warning, and `scripts/check_pins.py --json` passed on that netlist.
The whole design packed to 64,889 LUT4, 38,033 FF, 103 DP16KD and 7 DCCA.

| Whole design, project synthesis script | FREQUENCY lines applied | Packer warnings |
|---|---|---|
| clock wires without `keep` | 3 of 10 | 7 |
| clock wires kept | 10 of 10 | 0 |

## Not covered

The real core and bridge were not in the placed run. `mac_clk`, `mac_clk90`
and `rgmii_rxc` had no load there, so their constraints were not exercised.
No routed delay of any crossing was extracted. The bounds are listed in the
clock and reset plan and need the crossing script. The I/O logic timing is
nextpnr's placeholder and the line link budget is a calculation.

## The ABC abort, and the line fabric after the transmit gearbox change

`fpga/ooc/shell/run.sh` now maps the line fabric with ABC9's default
script without its last step, `&mfs`, and runs the rest of `synth_ecp5
-nowidelut` as before (`-run :map_luts`, then `abc9 -W 300 -maxlut 4
-script` with the shortened script, then `-run map_cells:`). Yosys 0.69
has no `-noabc9` option. Its `synth_ecp5` always maps through ABC9.

Each half of the line fabric, its FIFO and a few variants were
synthesized alone with the stock `synth_ecp5 -nowidelut` at commit
2daeb74 to find where the abort comes from:

| netlist | ABC9 `&mfs` |
|---|---|
| `line_tx` alone | maps |
| `async_fifo` alone (either output register setting, read enable from a port or tied to 1) | maps |
| `line_rx` alone | aborts |
| `line_rx` with `async_fifo.v` of 025ec58 (before 06f917b) | maps |
| `line_rx` with the training result capture tied to zero | maps |
| `line_rx`, Gray code of the next read pointer computed from its binary register | aborts |
| `line_rx`, empty compare on the selected pointer | aborts |
| `line_rx`, `synth_ecp5 -dff` | aborts |
| `line_rx`, `synth_ecp5 -noccu2` | maps |
| `line_rx`, default script without `&mfs` | maps |

The abort needs carry cells, and no single construct of the RTL causes it.
It matches a known fault of `&mfs` in ABC, which is described in the
upstream change "&mfs: Don't take black-box-driven internal nodes for CI
buffers". In that fault, a 4-input LUT that has among its inputs the
output of a carry cell fed by a flop is reduced by `&mfs` to a buffer of the
flop's output, and the reinsertion of the mapping reads literal -1. Whether
such a LUT forms depends on the whole mapping. Commit 06f917b added flop-fed
carry chains (the next read pointer plus one) to the receive FIFO, and
removing unrelated logic also makes the abort go away. The ABC inside the
installed yosys still aborts. `-noccu2` avoids the abort as well, but it
maps every carry chain into LUTs, so it was not used.

Leaving out `&mfs` changes little on this design. `line_tx` of 2daeb74
alone gives 545 LUT4, 17 CCU2C and 361 flops with the stock `synth_ecp5`,
with the split flow and the full default script, and with the split flow
without `&mfs`. The grep for an ABC failure in `run.sh` stays, and it failed the
old script (`FAIL: ABC failed during synthesis`). Note that the full design
is still mapped with `&mfs` by `fpga/synth.tcl`, where ABC does not abort,
so the line fabric is mapped slightly differently here than in the full
runs.

Results of `fpga/ooc/shell/run.sh 1 2 3`, before and after the transmit
gearbox change of the full place-and-route record (`runs/pnr-full.md`,
"Transmit gearbox selects decoded a clock ahead"). The "before" run used
the RTL of commit 2daeb74 with the new script:

| seed | `rx_sclk` before / after | `tx_sclk` before / after | `core_clk` before / after |
|---|---|---|---|
| 1 | 218.4 / 226.7 | 225.6 / 275.3 | 230.3 / 226.1 |
| 2 | 229.2 / 226.1 | 234.3 / 278.8 | 230.1 / 247.9 |
| 3 | 224.6 / 218.2 | 230.0 / 272.1 | 238.0 / 227.2 |

Every clock meets 200 MHz on every seed. The fabric takes 2,838 LUT4
(`TRELLIS_COMB`), 2,039 flops and 8 EBRs after the change, against 2,909
LUT4 and 2,029 flops before. The worst `tx_sclk` path now starts at the EBR
output register of the transmit FIFO (0.72 ns clock to output) and goes
through the output multiplexer of the gearbox (3.6 ns in all). The worst
`core_clk` path is the level of the transmit FIFO (`wr_level`, a 10-bit
subtract) into the `tx_ready` compare. The worst `rx_sclk` paths are the
per-lane error count and lock, as before.

`fpga/ooc/shell/summary.py` was seen to fail on a folder without a report
(`FAIL: no nextpnr report in ...`) and on a copy of the seed 3 report with
the `tx_sclk` figure set to 190 MHz (`tx_sclk 190.0 MHz below target`,
`FAIL: a clock is below 200 MHz`), both with exit code 1.

Not covered: the I/O logic, as in every run of this record, and
`shell_regs`. The older `rx_sclk` figures above, made with the FIFO of
025ec58, are superseded by this table.
