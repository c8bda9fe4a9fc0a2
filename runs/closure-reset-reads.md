# Trace and analyzer read paths, receive reset beside its DCCA

Three changes were made against the paths that failed `core_clk` and the
`rx_reset_global` crossing at d551385 (`runs/closure-measurements.md`). None
of the four place and route runs below met every clock on the committed
seed 2, so the closure of this image is still open.

## Changes

Each of the twelve trace banks now loads its own copy of the ring read
request, the bank hit and the 9-bit entry address from the register port,
in the clock that loaded the shared `ring_pending` and `ring_entry` before
(a04347c). At d551385 the shared entry flops fanned out along the top EBR
row into the read enables (8.31 ns and 6.00 ns routes on seed 1).

The analyzer's sequencer takes the histogram slot of a lane (3 for a failed
lane, else 4 plus its error count) into a register in the lane's third step
and uses it in the fourth, so that the decode of the held decoder report is
no longer on the read address of the delta memory (e841c95). A fourth step
always follows the third with the same held report, because a new report
restarts the steps at 0.

The receive reset `DCCA` is bound to the left end of the second EBR row
(x = 3, y = 46), and the inverter into it, the two flops of the crossing's
synchronizer and their reset gate are held in a region of 10 by 9 tiles
beside it (d49611e, described in the floorplan document, section Receive
reset). Two other forms were tried. A region of 7 by 5 tiles, which also
held `rx_root_sync` (9ee1231), left seed 2 in the strict legalizer of the
static placer for 31 minutes. Binding the cells to slices (3586756) left the
flop that the packer pairs with the inverter (`rx_reset_crossing.seen_sync.meta`)
unplaced, and all four seeds stopped in the global router with
`Assertion failure: bel != BelId()` after 588 to 756 s. With that flop bound
beside the inverter (65fec80), router2 diverged on all four seeds.

## Synthesis

`make synth` of the branch: 54,805 LUT4, 2,760 CCU2C (60,325 LUTs), 46,819
flops, 113 EBRs, 62,114 `TRELLIS_COMB` placed (74 %). That is 446 LUTs and
122 flops more than at d551385. In this synthesis the ABC9 run aborted in
`&mfs` (`Assertion 'Lit >= 0' failed`, return code 134) after `&if` had
written its mapping, which yosys read back. The netlist is therefore mapped
without the `&mfs` pass, which probably accounts for most of the LUT growth.
Whether the synthesis of d551385 aborted the same way was not checked.

## Runs

`make pnr-seeds` with four seeds side by side, other workers' jobs on the
machine. Achieved MHz with the setup slack in ns:

| clock | target | d551385 seed 1 | d551385 seed 2 | d551385 seed 3 | 9ee1231 seed 1 | 9ee1231 seed 3 | d49611e seed 1 |
|---|---|---|---|---|---|---|---|
| `core_clk` | 60 | 57.84 (-0.623) | 58.73 (-0.362) | 60.38 (0.104) | 63.23 (0.850) | 59.27 (-0.205) | 48.73 (-3.855) |
| `mac_clk` | 125 | 133.07 (0.485) | 138.12 (0.760) | 140.92 (0.904) | 138.54 (0.782) | 147.43 | 126.60 (0.101) |
| `rgmii_rxc` | 125 | 196.35 | 180.93 | 172.83 | 197.08 (2.926) | 200.60 | 193.16 (2.823) |
| `rx_sclk` | 150 | 199.28 (1.648) | 195.01 (1.538) | 186.46 (1.303) | 198.49 (1.628) | 200.48 | 169.23 (0.757) |
| `tx_sclk` | 150 | 202.84 (1.736) | 205.00 (1.788) | 216.12 (2.039) | 227.38 (2.268) | 214.41 | 198.37 (1.625) |

The seeds missing from the table did not finish:

| seed | d551385 | 9ee1231 | 3586756 | 65fec80 | d49611e |
|---|---|---|---|---|---|
| 1 | routed | routed, every clock met | global router assertion | 676 overused at iteration 603, stopped | routed in 370 iterations |
| 2 | routed | strict legalizer, stopped after 1,893 s | global router assertion | 4,225 at 102, stopped | 5,254 at 131, stopped |
| 3 | routed | routed, `core_clk` missed | global router assertion | 4,130 at 125, stopped | 4,629 at 106, stopped |
| 4 | 502 at 350, stopped | 4,188 at 192, stopped | global router assertion | 4,242 at 130, stopped | 5,714 at 142, stopped |

(overused wires at the router2 iteration where the run was stopped.) The
slacks of seed 3 at 9ee1231 other than `core_clk` were not kept, because
the next run removed its folder.

Seed 1 at 9ee1231 met every clock with 0 hold violations and nextpnr's exit
0, and `ecppack` wrote the bitstream. Its worst `core_clk` path no longer
passes the trace ring or the delta memory. It runs from the receive line
control's `line_down` through the defect monitor and the APS/PCC change
detection into the disruption monitor (15.82 ns, 3.46 ns on one route). The
receive reset crossing was 1.209 ns of route on seed 1 and 1.201 ns on seed
3 (2.209 and 2.201 ns with the flop allowance, bound 3.33). With
`rx_root_sync` held beside the `DCCA`, the root reset route into it was
4.628 ns on seed 1 (5.628 ns against 6.67).

Seed 3 at 9ee1231 missed `core_clk` by 0.205 ns in `rx_registers`, from a
request flop through the local register read multiplexer to `reg_rdata`,
twelve LUT levels placed among the trail trace logic:

```
clk-to-q  0.40  0.40 Source core.analyzer.read_high_TRELLIS_FF_Q.Q
routing   3.12  3.52 Net core.counter_high (52,33) -> (60,20)
routing   4.34  9.29 Net core.decoder.ready_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_B[3] (59,11) -> (61,31)
setup     0.00 16.87 ...
```

(the cell names are those that synthesis gave the flops, the source at
`rtl/core/rx_registers.v:138`, the sink at line 380).

At the d49611e seed 1 routed only after 370 iterations, and its
`core_clk` path took four routes of 4.4 to 5.2 ns in one column pair
(x = 66 to 68, y = 26 to 27), from the defect monitor's accepted trail
state into the disruption monitor. Every one of the 34 crossings of that
seed is within its bound, `rx_reset_global` at 1.259 ns of route (2.259 ns),
`root_reset` at 1.303 ns.

## Checks on the branch

| check | result |
|---|---|
| `make lint` | clean |
| `make trace-tb` | 39 of 39 scenarios on each of the three builds, 32 of 32 four-state checks |
| top-level set, `make -C tb/top -j1 build asic-build` then `test TEST_JOBS=1` | 137 passed, 0 failed, power-up contents differ between the runs |
| `make crossings`, `make resets`, `make pins` with their self-tests | passed (34 crossings, 556 sink cells) |

The analyzer change was also run in lockstep against the d551385 analyzer
in Icarus, with random reports, commands and host reads: 60,000 clocks,
8,417 reports, 7,945 uses of the slot, no difference on any output, on the
delta memory read address and enable or on the issue index. The same bench
with the slot set to 5 plus the error count showed 972 differences in 4,000
clocks. That bench is not committed.

## Open

No run meets the closure bar. The image at 74 % no longer routes reliably.
Router2 diverged on 8 of the 11 seed runs of this branch that reached it,
and on seed 4 at d551385. The congestion was
not located (no router heatmap was written). The seed 3 miss at 9ee1231 is
in `rx_registers`, which this branch does not change. The worst paths of the
seeds that routed pass through the defect monitor and the measurement
unit's APS/PCC and disruption logic, which a register between the defect
monitor's per-trail state and the change detection would shorten.
