# MAC and bridge, out-of-context timing at 167 MHz

`host_bridge` was synthesized alone with `tb/bridge/ooc.sh SEED`
(`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --freq 167 --placer static`). nextpnr cannot
place IOLOGIC out of context ("ODDRX1F 'transmit.data_out_3' Q output must
be connected only to a top level output"), and it rejects the MDIO
tri-state. The script therefore builds copies of `mac_rx.v` and `mac_tx.v`
that use the fabric DDR models of `tb/bridge` and a copy of `mac_mdio.v`
that drives MDIO high when released. The paths between the RGMII pins,
IOLOGIC and fabric are timed only in the full placed run and in the RGMII
budget, not here. `tb/bridge/ooc_summary.py` prints the figures from the
nextpnr report and fails if the report is missing, lacks one of the three
clocks, or shows a clock under 167 MHz.

The figures are from the run after the engine was restructured (see below).

| Seed | `mac_clk` (MHz) | `rgmii_rxc` (MHz) | `core_clk` (MHz) |
|---|---|---|---|
| 1 | 184.8 | 193.7 | 256.7 |
| 2 | 179.7 | 196.6 | 272.6 |
| 3 | 188.8 | 185.5 | 256.9 |

The unit takes 1,954 LUT4 (carry cells included), 1,580 FF and 2 EBRs (the
2,048-byte receive FIFO and the 256 x 32 response cache), against the plan's
estimate of 2,500 LUTs and 4 EBRs.

## Runs that decided something

The first run (seed 1) gave 116.7 MHz on `mac_clk` and 124.1 MHz on
`rgmii_rxc`. Four paths were cut, each by one register stage:

| Path | Before | Fix |
|---|---|---|
| FIFO RAM output (4.26 ns clock-to-out) through the header parser | `mac_clk` 116.7 MHz | register the FIFO output in `mac_rx` |
| free-space subtract and compare in the receive writer | `rgmii_rxc` 124.1 MHz | compute free space and the room flag a clock early, one byte pessimistic |
| frame checks (20-bit address sum, length and count compares) into the decision | `mac_clk` 132.6 MHz | register them in a check state before the decision |
| position compares, byte multiplexer and CRC tree in the transmitter | `mac_clk` 129.3 MHz | choose the byte one clock before the CRC takes it |

The word address and the remaining word count of a burst became registers
instead of a sum and a compare, at the same time as the third fix.

## Engine restructured for 167 MHz

Before this work `mac_clk` missed 167 MHz on every seed.

| Seed | `mac_clk` before (MHz) | `rgmii_rxc` before (MHz) | `core_clk` before (MHz) |
|---|---|---|---|
| 1 | 145.3 | 172.5 | 235.8 |
| 2 | 141.5 | 170.3 | 233.8 |
| 3 | 151.8 | 172.3 | 240.7 |

The nextpnr names of the flattened netlist hide the registers, so the worst
paths were traced in a diagnostic copy of the run under `build/bridge/diag`
that skips `autoname` and maps each cell back to its `src` attribute. The
seed 1 path started at `received` and ran through the `received + 1` carry
chain and six LUTs into a clock enable:

    clk-to-q  0.40  0.40 Source $auto$ff.cc:337:slice$4272.Q      (received[0])
       logic  0.29  1.71 Source ...replace_alu$3760...COMB1.F     (received + 1, bit 1)
     routing  1.17  2.87 Net ... (57,49) -> (72,49)               (fans out to 13 LUTs)
     routing  0.29  7.13 Sink $auto$ff.cc:337:slice$7212.CE
    2.12 ns logic, 5.01 ns routing

The engine was one always block with a binary state, which yosys left
unrecoded ("users of register don't seem to benefit from recoding"). Every
header field had its own range compare on `received`, and every register
shared the decode of state, `byte_valid` and the core side reset override,
so the enables came out of one deep mux tree.

**Attempt 1, one-hot state and a header shift register.** The state became
ten one-hot bits with a parallel case. The 26 header bytes now shift through
one chain of fields (destination, requester, EtherType, opcode, status,
sequence, epoch, count, address) on `header_byte` alone, so `received` is
only compared with the last byte, and the destination is compared with
`station` as a whole in the check state instead of byte by byte. The
datapath registers moved out of the control block into small always blocks
with one enable each, and the core side reset override now reaches only the
control and session registers, exactly the ones it reached before. The cache
compare (`cache_hit`) is registered in the check state. That is safe because
the cache can change between the check and the decision only by a core side
reset, which closes the session in the same clock, and the decision tests
the session first. Result: seed 1 157.3 MHz, seed 2 158.5 MHz. The worst
paths moved to the header checks (opcode through `is_write`, the length sum
and compare into `header_ok`) and, on seed 2, to the transmitter's position
compares and 26-way header byte multiplexer. On seed 1 `rgmii_rxc` fell to
166.5 MHz with no change to its logic.

    Source opcode_TRELLIS_FF_Q_1.Q -> is_write_LUT4_Z.F -> well_formed ... CCU2C ... well_formed_LUT4_Z.F
    setup  0.00  6.36 Source well_formed_TRELLIS_FF_DI.DI
    1.98 ns logic, 4.38 ns routing

**Attempt 2, split checks and transmitter flags.** The check state now
registers four results (`check_match`, `check_opcode`, `check_address`,
`check_length`) and `header_ok` is their AND. In `mac_tx`, `in_header`,
`in_data` and `in_fcs` are registered one byte ahead, and the header register
shifts out from its top instead of being indexed by `position`. Result: seed
1 168.4 MHz, seed 2 168.5 MHz, seed 3 158.0 MHz. Seed 2 was limited by the
21-bit address sum and its compare (5.93 ns), seeds 1 and 3 by
`frame_ready` (the committed pointer compare) into the start of the engine.

    Source address_TRELLIS_FF_Q_30.Q -> address_fits ... CCU2C ... address_fits_LUT4_Z.F
    setup  0.00  5.93 Source length_fits_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    1.98 ns logic, 3.95 ns routing

**Attempt 3, narrower check arithmetic.** Both checks are only needed for a
count of at most 256, because `check_opcode` refuses a larger one. A burst
can then run past 0xFFFFF only from the last 256-word block, so the address
check adds the low address byte to the count in 9 bits. The frame length
less the 30 header bytes (`data_bytes`) is registered while the header is
read, so the length check is one compare of four times the count. Result:
all three seeds meet 167 MHz.

| Seed | `mac_clk` (MHz) | worst path | length |
|---|---|---|---|
| 1 | 184.8 | `word_address` through the local register decode into `cache_write_data` | 5.41 ns |
| 2 | 179.7 | committed pointer synchronizer through `frame_ready` into the state enable | 5.57 ns |
| 3 | 188.8 | `word_address` through the local register decode into `release_frame` | 5.30 ns |

    Source receive.g_pointer_sync[1].committed_sync.meta_TRELLIS_FF_DI_Q_LUT4_Z_C_TRELLIS_FF_Q_1.Q
    Source state_TRELLIS_FF_Q_CE_LUT4_Z.F
    setup  0.00  5.57 Source state_TRELLIS_FF_Q.CE
    1.48 ns logic, 4.09 ns routing

No attempt moved an action by a clock. Every register takes the same value
on the same edge as before for every reachable input (the header fields
hold other values while the header is being read, when nothing reads them,
because the transmitter latches its header only at its start), so the
pipeline model describes the engine as before. `make -C modelcheck pipeline`
was rerun on the unchanged model and passed. `make -C tb/bridge test` passed
89 checks with both `IDDRX1F` pairings after every attempt, and `make lint`
was clean. The testbench was seen to fail on the new engine with
`cache_hit` forced to 0 in a copy under `build/bridge/faults-ooc` (84
passed, 5 failed, all replay checks). The equivalence was argued by reading,
not checked formally. `make -C tb/top test` was started once and did not
run, because the C++ compiler crashed (a segmentation fault in `cc1plus`)
while building the Verilator model, so the top-level testbench was not run
on the new engine.

## Open

`frame_ready` from the synchronized committed pointer into the engine start
is now the worst path on seed 2 with 0.6 ns to spare. If it becomes
critical, registering `frame_ready` in `mac_rx` with a clear on
`release_frame` cuts it, at the cost of seeing a new frame a clock later,
which the pipeline model covers as a later arrival. That change was not
made. `BRIDGE_FRAMES` is incremented in the respond state even when a core
side reset drops the response in that clock, as before this work. Only seeds
1 to 3 were run.

## After the MAC rewrite for closure

The MAC rewrite of `runs/mac-closure.md` (commit 232e058) cut the MAC's
deepest paths in the flat netlist from 11 to 7 LUT levels, and commit
11f7c8f divided MDC by 52. The unit was run again with the unchanged
`tb/bridge/ooc.sh 1 2 3` at commit 2daeb74 (nextpnr-ecp5 0.11.1, 32 to 41 s
a seed):

| Seed | `mac_clk` (MHz) | `rgmii_rxc` (MHz) | `core_clk` (MHz) | `mac_clk` before the rewrite |
|---|---|---|---|---|
| 1 | 175.3 | 183.7 | 207.6 | 184.8 |
| 2 | 181.2 | 202.4 | 210.5 | 179.7 |
| 3 | 175.1 | 191.0 | 232.5 | 188.8 |

Every clock meets 167 MHz on every seed, `mac_clk` by 0.28 to 0.47 ns. The
unit now takes 2,070 LUT4 (carry cells included), 1,646 flops and 2 EBRs
(1,954 and 1,580 before), still within the plan's 2,500 LUTs and 4 EBRs.
The flops and LUTs that the rewrite added (the registered decodes and
`space_needed`) shorten paths in the full design, where the MAC is held in
its region beside bank 1, but alone the unit lost 10 to 14 MHz on seeds 1
and 3. The worst `mac_clk` paths are all in the transmitter, 5.5 to 5.7 ns:

| Seed | worst `mac_clk` path | ns |
|---|---|---|
| 1 | a `mac_tx` state flop through five LUTs into the read address of the response cache EBR | 5.70 |
| 2 | a `mac_tx` state flop through six LUTs back into `mac_tx` | 5.52 |
| 3 | the `data_length` carry chain and `padded_length` of `mac_tx` into the FCS byte | 5.71 |

```
Info:    routing  1.28  3.96 Net transmit.fcs_byte_..._Z (67,60) -> (62,48)
Info:    routing  0.66  5.53 Net cache_read_address[4] (62,47) -> (62,46)
Info:                          Sink response_data.g_row[0].g_column[0].g_pdpw.tile.ebr.ADB9
Info: 1.47 ns logic, 4.23 ns routing
```

`tb/bridge/ooc_summary.py` was seen to fail on a folder without a report
and on a copy of the seed 1 report with `mac_clk` set to 160 MHz
(`mac_clk: 160.0 MHz, FAILS 167 MHz`, exit code 1). As before, the RGMII
pins, their IOLOGIC and MDIO are not in this run. The paths between them
and the fabric are covered by the RGMII budget and the full runs.

## After the packet FIFO handshake

The committed and released pointers of the receive packet FIFO now cross by
a toggle handshake on a held binary value instead of twelve Gray-coded
synchronizers each. The unit was run with the unchanged `tb/bridge/ooc.sh`
on seeds 1 to 3, once on an export of commit 6f8eada and once at the commit
that made the change (nextpnr-ecp5 0.11.1, Yosys 0.69):

| Seed | `mac_clk` before | `mac_clk` after | `rgmii_rxc` before | `rgmii_rxc` after | `core_clk` before | `core_clk` after |
|---|---|---|---|---|---|---|
| 1 | 184.8 | 183.2 | 239.2 | 225.6 | 248.9 | 255.8 |
| 2 | 194.6 | 182.5 | 244.1 | 225.1 | 221.6 | 236.1 |
| 3 | 189.3 | 186.1 | 230.4 | 238.3 | 247.4 | 245.7 |

All figures are in MHz. Every clock meets 167 MHz on every seed. The worst
paths after the change lie outside the handshake, in `mac_tx` into the read
address of the response cache on `mac_clk` and in the write state machine of
`mac_rx` on `rgmii_rxc` (seed 2):

```
Info:    routing  0.81  5.30 Net cache_read_address[2] (62,45) -> (62,46)
Info:                          Sink response_data.g_row[0].g_column[0].g_pdpw.tile.ebr.ADB7
Info: 1.47 ns logic, 4.01 ns routing
```

The unit takes 2,119 LUT cells and 1,649 flops, against 2,147 and 1,684
before, because the 24 bit synchronizers and the three Gray registers are gone.
Seed 4 was not run.
