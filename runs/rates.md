# Line and core rates at the top level

The rates were measured in the Verilator model of the complete FPGA top level,
with transmit looped into receive through the line model. The far end had the
wander and stalls of the soak: 2 UI at 250 ppm plus 0.6 UI at 150 ppm, and a
stall of 2 to 9 UI every two frames, caught up at 2,000 ppm. The random
symbol errors and line errors of the soak were left out, because they change
no rate. The harness samples the probes before every core clock edge and
counts between consecutive frame starts, at the tap for the receive side and
at the transmit pins for the transmit side.

```
make -C tb/top build
build/tb_top/ethernet/tb_top_sim rates --seed 1
```

At commit d1188b9, seed 1 measured 1,099 frames on each side (20.4 ms simulated, 42 s of wall
time) and checked 1,104 frames at the tap against the model. Seeds 2 and 3
gave the same figures, except 150.00000 MHz and 2,720.000 line words a frame
at `rx_sclk` and the occupancy counts. The scenario is part of
`make -C tb/top long`.

## Results

| Quantity | Measured, seed 1 | Specified |
|---|---|---|
| Frame period at the transmit pins | 18.133333 us in every frame | 18.133 us |
| Line words a frame at `tx_sclk` | 2,720.000 | 2,720 |
| Core words a frame into the transmit gearbox | 1,020.000 | 1,020 |
| Core clocks a frame on the transmit side | 1,088.000 (18.133333 us) | 1,088 |
| `tx_valid` words a frame | 1,020.000, from 1,018 to 1,025 in single frames | 1,020 |
| `tx_ready` duty | 0.937498, from 0.936 to 0.942 in single frames | 15 clocks in 16 |
| Transmit FIFO level, write side | 25 to 32 words | high mark 32, far below 512 |
| `rx_sclk` | 150.00005 MHz | 150 MHz |
| Line words a frame at `rx_sclk` | 2,720.001, from 2,719 to 2,721 in single frames | 2,720 |
| Frame period at the receive pins | 18.133333 us | 18.133 us |
| Core words a frame out of the receive gearbox | 1,020.000 | 1,020 |
| `rx_valid` words a frame | 1,020 in every frame | 1,020 |
| Core words a frame at the tap | 1,020 in every frame | 1,020 |
| Core clocks a frame on the receive side | 1,088 in every frame (18.133333 us) | 1,088 |
| Receive FIFO occupancy | 3 to 5 words | a few words |
| Far-end margin | 6.667 % | 6.7 % |

Every figure agrees with the rates table of the specification. The
single-frame spread on the transmit side comes from the words between the
core and the pins, which move with the FIFO level, so the transmit core still
sends exactly 1,020 words in 1,088 clocks on average. The scenario fails if a
mean leaves the specified value by more than its tolerance or a range leaves
its bound. Each of its 29 checks (25 figures, and no frame lost, 1,000 frames
on each side and no FIFO overflow or underflow) was seen to fail with
`--bad-expectation`, which moves every expected value (35 errors in that
run, the other 6 from the harness's own wrong expectations).

```
20210.308 us: tx_ready duty                                      0.937498, specified 0.937500 within 0.000500
20210.308 us: receive FIFO occupancy (words)                    3.000 to 5.000, bound 0.000 to 8.000
20210.308 us: receive FIFO occupancy, words:clocks 3:224539 4:971742 5:519
20210.308 us: far-end margin from the means (%)                  6.666667, specified 6.666667 within 0.010000
```

The receive FIFO held 4 words on 81.2 % of the core clocks, 3 on 18.8 % and
5 on 0.04 %. These are the words that the pointer synchronizers and the
registered empty flag hold back. Seeds 2 and 3, which start the far end at
other phases, gave the same split within 0.01 %.

## Far-end margin

The core takes a word on every clock on which the receive FIFO offers one.
It keeps up while the far end delivers fewer words than there are core
clocks, and a frame of 1,020 words took 1,088 clocks. The far end can
therefore run 1,088 / 1,020 - 1 = 6.67 % fast. Every measured frame took
exactly 1,088 clocks, so the worst frame leaves the same margin. The soak's
far end runs at most 363 ppm off in its wander and 2,364 ppm fast at the
peak of a stall's catch-up, which use 0.5 % and 3.5 % of the margin.

The FIFO adds no lasting margin beyond this. At the highest level seen, 507
of its 512 words are free. A far end 7 % fast delivers 56.25 x 1.07 - 60 =
0.19 words a microsecond more than the core takes, and it would overflow the
FIFO after 2.7 ms (`LINE_STATUS` bit 4).

A slow far end has no rate limit, because every receive unit is driven by
`valid` and a slower stream only leaves more clocks without a word. The
lower bound comes from the clock-loss monitor. The line is released only
after the clock-presence count has changed with no gap of 8 core clocks, so
`rx_sclk` must stay above 60 / 8 = 7.5 MHz, which is 95 % slow.

## Not measured

* The far end was not run at a lasting frequency offset. The line model
  re-sends the transmitted stream through an elastic buffer of 1 to 88 UI,
  so its average rate is the transmit rate. The margin above is computed
  from the measured words and clocks.
* The stall comes every two frame periods exactly, so it falls at the same
  place of every other frame and is caught up within one frame. No frame of
  1,087 or 1,089 clocks was therefore seen. The wander alone moves a frame
  start by at most 363 ppm of 18.13 us, which is 6.6 ns or 0.4 core clocks.
* The frame period at the receive pins is the mean `rx_sclk` period times
  the line words a frame, not a timing of the FAS at the pins. The single
  frame counts carry one `rx_sclk` cycle of sampling, since the probes are
  read on core clock edges.
* The routed timing of the `rx_sclk` logic at a fast far end (160 MHz at
  the 6.67 % limit) is not part of this run.

# Far end at a frequency offset

The line model was given a steady far-end offset on top of its wander,
which moves the forwarded clock, `rx_eclk`, `rx_sclk` and the bit rate
together. A fast far end starts with a lead of transmitted UI that it uses
up during the run. The runs were made in the worktree at commit 2daeb74 with
the offset model, the offset scenarios, the receive FIFO overflow count
(`RX_OVERFLOW`, `LINE_STATUS` bit 4 re-armed) and the accounting read model
uncommitted on top, seed 1:

```
make -C tb/top build
build/tb_top/ethernet/tb_top_sim offset_200ppm_long --seed 1
build/tb_top/ethernet/tb_top_sim offset_fast_limit --seed 1
build/tb_top/ethernet/tb_top_sim offset_beyond_margin --seed 1
```

Every phase kept the wander of the soak (363 ppm peak). The 200 ppm runs
also carried random injection at 4 symbols a codeword. Every word at the
core's `rx_data` port was placed in the line stream, and every counter was
compared exactly with the model at the row that its snapshot names, 20 times
in the long run and in every phase of the others.

| Run, phase | `rx_sclk` | Offset measured | `rx_valid` share of core clocks (expected) | Receive FIFO | Words dropped |
|---|---|---|---|---|---|
| `offset_200ppm_long`, +200 ppm, 19.9 ms | 150.030013 MHz | +200.1 ppm (within 1.1) | 0.937688 (0.937688) | 3 to 5 words | 0 |
| `offset_200ppm_long`, -200 ppm, 19.9 ms | 149.969982 MHz | -200.1 ppm (within 1.1) | 0.937313 (0.937313) | 3 to 5 words | 0 |
| `offset_fast_limit`, +6.5 %, 0.90 ms | 159.749432 MHz | +64,996 ppm (within 24) | 0.998429 (0.998438) | 3 to 5 words | 0 |
| `offset_beyond_margin`, +6.5 % | 159.747774 MHz | +64,985 ppm (within 61) | 0.998424 | 3 to 5 words | 0 |
| the same, +8 %, first episode | 162.000280 MHz | +80,002 ppm | 1.000000 | 4 to 511 words | 298 |
| the same, back at +6.5 % | 159.750317 MHz | +65,002 ppm | 1.000000 | 471 to 511 words | 0 |
| the same, +8 %, second episode | 161.999339 MHz | +79,996 ppm | 1.000000 | 471 to 511 words | 300 |
| the same, back at +6.5 % | 159.749518 MHz | +64,997 ppm | 1.000000 | 469 to 511 words | 0 |
| the same, nominal, 0.40 ms | 150.002527 MHz | +17 ppm | 0.957122 | 469 down to 3 words | 0 |

The long run checked 2,205 frames at the tap (1,099 at each sign) in 112 s of
wall time. At 6.5 % fast the core took a word on all but 0.157 % of its
clocks, and the FIFO held the same 3 to 5 words as at the nominal rate, so
the margin is as the specification derives it. The far-end buffer held 2,634
to 5,067 UI in the long run, 21,701 to 63,671 UI in the fast run.

Beyond the margin the FIFO dropped its first word 675.5 us after the far end
went to 8 % fast, against 0.68 ms computed (512 words at 0.75 words a
microsecond). The tap lost frame once in each episode. `RX_OVERFLOW` rose by
243 events for the 298 words of the first episode, where some drops came
within 8 `rx_sclk` cycles of each other, and by 300 for the 300 words of the
second. Every gap at `rx_data` was a single missing word (598 gaps, 598
words, equal to the drops counted at the FIFO's write side), and no word was
repeated or out of order. The rows with gaps gave 592 uncorrectable
codewords, which the model counted too. Back at 6.5 % the tap was in frame
54.6 and 61.2 us after the rate change, with no reset, no LOS and no further
event, and the FIFO stayed near full until the nominal phase drained it.

```
  1465.308 us: 8 % fast, episode 1: first word dropped 675.5 us after the far end went beyond the margin
  1862.792 us: 8 % fast, episode 1: RX_OVERFLOW 243, 298 words dropped, 1 lof_tag
  1917.408 us: 6.5 % fast after episode 1: in frame at the tap 54.6 us after the far end came back inside
  3593.458 us: rx_data: 190014 words, 598 gaps of 598 words in all, 598 words dropped at the FIFO write side, 1 locks
```

The RTL before this change kept `LINE_STATUS` bit 4 set from the first drop
until a receive line reset, so a host could not see a second overload without
resetting the line. The overflow indication now falls 8 `rx_sclk` cycles
after the last drop, and each rise is counted.

The before column comes from a scratch build whose indication is held as
the old flag was, with the new count behind it.

| `offset_beyond_margin`, seed 1 | Indication held (as before) | Indication re-armed |
|---|---|---|
| `RX_OVERFLOW` after the first episode (298 words) | 1 | 243 |
| `RX_OVERFLOW` after the second episode (300 words) | 1, second overload not seen | 543 |
| Result | fails, 2 checks | passes, 35 checks |

Seeds 2 to 4 passed the three CI offset scenarios as well. Each check of the
offset scenarios failed with `--bad-expectation` (19 of 19, 13 of 13, 35 of
35), and planted faults (FIFO writing when full, the indication never
lowered) made `offset_beyond_margin` fail.

Not measured or not checked:

* The routed timing of the receive line at 8 % fast (162 MHz `rx_sclk`) was
  not run. The clock constraint stays at 150 MHz.
* The far end between 6.67 and 6.76 % fast, where the aligner can come back
  in frame between gaps, was not run.
* The offset is a step. A far-end oscillator that sweeps through the margin,
  or jitter beyond the wander, was not modelled.
* The offset runs do not pull the cable, and the receive line is reset only
  by the check at rest at the end.
