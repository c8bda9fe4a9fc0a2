# APS/PCC run restart after a hold

`rx_aps` set the run of a level to 0 only when a frame of that level was
decided without qualifying. The frame periods of a line down are decided at
level 7, as their fill words give it, so levels 0 to 6 came back from a line
down with the runs they had before it. A level that had taken two frames of
a new value then accepted it with its first frame after re-acquisition, not
its third. A short SM TSF or PM dAIS did the same at the levels that had no
frame in it. The model's `ApsMonitor` kept the same runs, so the comparison
with the model could not show it.

## Change

A hold, and a frame period received out of frame, now set the run of every
level to 0 (commit 688ccb1, in `rx_aps`, the model and the specification,
section APS/PCC). The runs are set to 0 in the decision clock of a frame
period that was out of frame or has SM TSF or PM dAIS, dOCI or dLCK after
its step, and in the first clock of the live hold of `APS_STATUS`, before a
frame decided in that clock counts. Only the start of the live hold acts,
because it ends two clocks after the step that ends it and the frame of that
step must still count. A frame whose own PM STAT alone is a maintenance
signal still restarts only its own level.

## Tests

| Test | Where | What it places |
|---|---|---|
| `aps_runs_after_hold` | `model/model_test.cpp` | two frames of a new value at every level, then a line down of 1, 3 or 9 periods at level 7, SM TSF over two frames, PM dAIS over three, SM TSF between two decisions |
| `aps_accept_after_three` | same | a single frame period out of frame, now expected to restart every level |
| `aps` parts `holds`, `random` | `tb/measure/aps_tb.cpp` | `rx_aps` against the model in every clock, with line downs of 650, 15,066 and 10,092 clocks after 0 to 7 further frames, SM TSF in frame and between decisions, PM dAIS, and 6,000 random decisions |
| `aps_line_down` | `tb/top/scenarios_aps.cpp` | cable pulls of 150 us and until LOS once frame *f0* + 15 + *s* has been generated, *s* 0, 1, 3, 6, 7 |
| `aps_ais_hold` | same | STAT 111 written by the far end into three or four frames from *f0* + 8 |

The unit and top-level tests also check each level's acceptance against
the specification's rule kept apart from the model (`after-hold`,
`aps-after-hold`), which is what fails when the model shares the fault. The
top-level follower now gives a decided frame the defect words of its own
step, which `DEFECTS` shows 2 clocks after the decision. Before that the
model took the frame that ends PM dAIS as held, which the RTL does not, and
`aps_ais_hold` showed it as an `event-log` error against the old RTL and
model alike.

## Results

| Run | Tests at 34c88f7 on the RTL and model of 6f8eada | 688ccb1 and 6db3bef |
|---|---|---|
| `make -C model test` | 60 passed, 2 failed | 62 passed, 0 failed |
| `make -C tb/measure test` | 5 passed, 1 failed (aps holds, 133 errors) | 6 passed, 0 failed |
| `make -C tb/top measure` | 19 passed, 2 failed | 21 passed, 0 failed |

```
ERROR clock 71908: after-hold: line down of 650 clocks, s 0: level 0 accepted 5b000100 in clock 53411, its third frame after the hold is in clock 70819
ERROR   2169.408 us: aps-after-hold: line down after frame f0 + 15, pull of 150 us: level 0 accepted 5b000100 in clock 88743, its third qualifying frame (MFAS 96) is in clock 106151
ERROR   1971.092 us: aps-after-hold: PM dAIS from 3 frames of STAT 111: level 5 accepted 5b000105 in clock 76775, its third qualifying frame (MFAS 77) is in clock 85479
```

After the change `aps_line_down` notes 8, 6, 3, 8 and 2 levels that took
their third frame after the hold began (the others had accepted before the
pull), the line down lasting 16,127 clocks for the pulls of 150 us and
7,251 for the pulls until LOS. `aps_ais_hold` notes 8 levels in both runs.
`make -C model test-bad` fails all 62 tests, `make -C tb/measure bad` fails
all 21 runs after their note, and the recipe of `make -C tb/top
measure-bad`, run two at a time at 6db3bef, fails all 112 runs on their
wrong expectation, the six of the two new scenarios included. At 6db3bef, `make -C tb/top
build asic-build` and `make -C tb/top test TEST_JOBS=2` passed 139 of 139
runs in 15 min 26 s, and `make lint` is clean.

`rx_aps` alone (`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --freq 80 --placer static --seed 1`):

| `rx_aps` | Fmax (MHz) | LUT4 | FF |
|---|---|---|---|
| 6f8eada | 202.5 | 719 | 544 |
| 688ccb1 | 210.4 | 731 | 545 |

## Not run or not kept

An SM TSF without a line down was tried at the top level through the TIM
action on a trace that does not match, and was not kept. The follower places
a dTIM change from a `TIM_CTRL` write in the clock of the write, while the
RTL shows it 19 clocks after the request with SAPI and 4 with the mode off,
as the specification gives, so the defect entries of the log differed by
those clocks. On the router port two writes a clock apart gave no TSF in the
RTL at all. SM TSF in frame and between two decisions is run in the model
test and the unit testbench instead. The place and route of the whole
device was not run.
