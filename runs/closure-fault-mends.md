# Place and route after the aligner, register map, packet FIFO and APS/PCC mends

The four mends (the aligner's search after a line down, the 32-word record
ring at the 400 MHz layout, the receive packet FIFO's pointer handshake and
the APS/PCC run restart) change the FPGA image by a few hundred LUTs. The
image before them did not close `core_clk` on the committed seed 2
(`runs/closure-measurements.md`), and the trace and analyzer changes of
`runs/closure-reset-reads.md` were tried again on top of the mends. Three
runs of `make pnr-seeds` were made. None meets the closure bar, because the
committed seed misses `core_clk` or does not route. Seed 1 of the third run,
whose RTL is the landed tree, meets every clock with hold and every crossing.

## Synthesis

| tree | LUTs flat | flops | EBRs | note |
|---|---|---|---|---|
| d551385 | 59,879 | 46,697 | 113 | `runs/closure-measurements.md` |
| 60277a6 (mends) | 59,876 | 46,663 | 113 | |
| 60277a6 + trace read copies + analyzer slot | 60,449 | 46,785 | 113 | ABC aborted in `&mfs` |
| 60277a6 + trace read copies | 60,503 | 46,781 | 113 | ABC aborted in `&mfs` |
| 60277a6 + analyzer slot (landed) | 59,956 | 46,667 | 113 | |

With the per-bank trace read copies, ABC's `&mfs` pass stops on an
assertion and yosys carries on with the mapping that ABC wrote before it:

```
ABC: + &mfs
ABC: yosys-abc: .../abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
ABC: Aborted
Warning: ABC: execution of command ""/usr/local/bin/yosys-abc" -s -f .../abc.script 2>&1" failed: return code 134.
```

Nothing else marked that netlist, which is 627 LUTs larger than the same
design fully mapped. The synthesis check now searches the yosys log and
fails on such a line (`scripts/check_synth.py --log`, with a self-test on
`tests/cases/synth_log`), so the trace read copies were taken out again and
the analyzer slot register, which maps without an abort, was kept.

## Runs

Four seeds side by side with `--placer static` and router2, achieved MHz
with the setup slack in ns. "Diverged" is a run stopped while router2's
overused wires were rising, given as overused wires at an iteration.

Run A, the mends alone (60277a6):

| seed | `core_clk` 60 | `mac_clk` 125 | `rgmii_rxc` 125 | `rx_sclk` 150 | `tx_sclk` 150 | routing |
|---|---|---|---|---|---|---|
| 1 | | | | | | diverged, 5,328 at 117 |
| 2 | | | | | | diverged, 1,871 at 579 |
| 3 | 55.31 (-1.414) | 138.06 | 182.22 | 178.86 | 246.24 | 140 iterations |
| 4 | | | | | | diverged, 5,873 at 96 |

Run B, with the trace read copies and the analyzer slot (aborted mapping):

| seed | `core_clk` 60 | `mac_clk` 125 | `rgmii_rxc` 125 | `rx_sclk` 150 | `tx_sclk` 150 | routing |
|---|---|---|---|---|---|---|
| 1 | | | | | | diverged, 2,061 at 388 |
| 2 | 58.81 (-0.337) | 130.60 | 205.30 | 180.47 | 216.73 | 180 iterations |
| 3 | | | | | | stopped by mistake at 1,775 s, 2,304 at 126 |
| 4 | | | | | | stopped by mistake at 1,775 s, 4,244 at 71 |

Run C, with the analyzer slot alone, the landed RTL:

| seed | `core_clk` 60 | `mac_clk` 125 | `rgmii_rxc` 125 | `rx_sclk` 150 | `tx_sclk` 150 | routing |
|---|---|---|---|---|---|---|
| 1 | 60.51 (0.139) | 138.58 (0.784) | 195.50 (2.885) | 186.60 (1.307) | 214.64 (2.007) | 120 iterations, exit 0 |
| 2 | | | | | | diverged, 1,739 at 506 (24 at 58, 75 at 444) |
| 3 | 55.75 (-1.272) | 153.42 (1.482) | 178.28 (2.391) | 170.53 (0.802) | 210.04 (1.905) | 128 iterations |
| 4 | 56.53 (-1.024) | 158.45 (1.689) | 181.85 (2.501) | 157.88 (0.332) | 217.77 (2.074) | 144 iterations |

Seed 1 of run C has no hold violation, nextpnr exits 0, `ecppack` writes
the bitstream, the gated injector branch reaches 144.80 MHz and passes the
gate checks, the twelve analyzer, trail trace and PM memories are in the
decoder buffer row, and every one of the 35 crossings is within its bound.
The two new crossings of the packet FIFO handshake come to 2.149 ns
(`bridge_packet_handshake`, bound 8.0) and 2.013 ns
(`bridge_packet_pointer`, bound 16.0) with the flop allowance, and
`rx_reset_global` to 2.399 ns (3.33).

## Failing paths

The trace ring and the delta memory address of d551385 are no longer on
the worst path of any routed seed. Two families remain, both almost all
route. On seeds 4 of run C and 2 of run B the request address flop of
`rx_registers` (`request_addr[0]`, named `core.counter_high` after one of
its loads) fans out across the die into the local read decode and its
multiplexer to `reg_rdata`:

```
clk-to-q  0.40  0.40 Source core.analyzer.read_high_TRELLIS_FF_Q.Q
routing   4.76  5.15 Net core.counter_high (54,18) -> (47,59)
routing   3.99 10.68 Net ... (46,59) -> (48,32)
...
3.06 ns logic, 13.94 ns routing
```

On seed 3 of run C the receive line control's `rx_line_down`, which the
shell decodes in the bottom left corner, crosses to the defect monitor and
on through the delay measurement's ending into the disruption monitor:

```
routing   4.07  6.86 Net rx_line_down (45,60) -> (64,25)
routing   1.67 16.16 Net ... (71,44) -> (93,42)
2.56 ns logic, 15.38 ns routing
```

Router2 diverged on three seeds of run A and on at least one of run B,
where it routed three of four seeds of d551385 and all four of ff0f85b
(67 % of the device). At 74 % the committed seed has routed in one run of
the three.

## Not checked

Router heat maps were not written, so where the congestion lies is not
known. Run B's seeds 3 and 4 were stopped while they routed, so that run
has two seeds reported. The next steps would be a decode of the local read
select taken from `reg_addr` in the request clock, as the measurement and
trail trace selects already are, a register on `rx_line_down` at the core
boundary with the latencies of the specification moved by the clock it
adds, and a look at router2's congestion with heat maps before another
floorplan.
