Floorplan
=========

The design is placed by nextpnr with its static placer. The I/O sides are
fixed by the pin plan, and a pre-place script, ``fpga/floorplan.py``, binds
the 64 block RAMs that caused routing congestion and the one clock gate whose
enable route nextpnr cannot time, holds the twelve analyzer-side RAMs in the
second EBR row, and holds the MAC, the receive line, the measurement unit
and the analyzer with the defect monitor in regions that do not keep other
logic out (sections below). Every other
cell is placed freely. The script runs as ``--pre-place`` in
``scripts/run_pnr.sh``, so every ``make pnr`` and ``make pnr-seeds`` run uses
it, and router2 routes with timing-driven rip-up (``--tmg-ripup``).

Coordinates are those of the nextpnr grid of the LFE5U-85F: *x* is the
column, from 0 at the left edge to 126 at the right, and *y* the row, from 0
at the top to 95 at the bottom. The die has four EBR rows, at *y* = 22, 46,
70 and 82, each with 52 DP16KD sites at *x* = 4 to 120.

Interfaces
----------

Each interface sits on the side that its I/O standard and its clock pin
dictate. The banks and sites are those of the pin and bank plan, and the
positions below are the PIO tiles of those sites in the Trellis database.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 28 32

   * - Interface
     - Bank
     - Side
     - PIO tiles
     - Reason
   * - line receive
     - 6
     - left
     - *x* = 0, *y* = 47 to 92, clock at 47
     - LVDS inputs with termination, PCLK input
   * - line transmit data
     - 3
     - right
     - *x* = 126, *y* = 47 to 92
     - true LVDS outputs, the bank's 12 A/B pairs
   * - line transmit clock
     - 2
     - right
     - *x* = 126, *y* = 38
     - true LVDS output on its own edge clock
   * - oscillator
     - 2
     - right
     - *x* = 126, *y* = 11
     - PLL input URC_GPLL0T_IN
   * - Ethernet PHY (RGMII, MDC, MDIO, PHY reset)
     - 1
     - top
     - *y* = 0, *x* = 71 to 98
     - 2.5 V, PCLK input for RXC
   * - button and LEDs
     - 0
     - top
     - *y* = 0, *x* = 6 to 11
     - 3.3 V

Only the left and right banks carry LVDS, so the two line directions face
each other across the die. The logic of the line units is not constrained,
and the MAC and the bridge are held beside bank 1 (see *Ethernet MAC*). In
the ``make pnr`` run of seed 1 at commit b06b6b6, before the MAC region, the
placer put the central 80 % of each unit's logic cells here:

======================================= ================ ================
Unit                                    *x*              *y*
======================================= ================ ================
line receiver (``receive``)             27 to 57         62 to 86
line transmitter (``transmit``)         117 to 124       67 to 77
MAC and bridge (``bridge``)             54 to 78         3 to 16
======================================= ================ ================

Block RAM rows
--------------

================================ ===== ================ ==========================================
Memory                           EBRs  Row              Sites
================================ ===== ================ ==========================================
trace ring, 12 banks of 4        48    top, *y* = 22    *x* = 8 to 116, every site but the two at
                                                        each end
decoder symbol buffers           16    second, *y* = 46 spread over all 52 sites, lane *j* at
                                                        site round(3.4 *j*)
analyzer, trail trace and PM     12    second, *y* = 46 any free site of the row, chosen by the
ring                                                    placer
every other EBR                  34    any              chosen by the placer
================================ ===== ================ ==========================================

The counts of the last two rows are those of commit 972f1ae, where the
design has 110 EBRs.

The trace EBRs are bound in the order of their names, bank by bank and
within a bank by column, so the banks run from left to right in the order of
the write chain and each chain hop is one register from a bank to its
neighbour. Bank 6 spans the gap in the row between *x* = 64 and 69.

==== =========== ==== ===========
Bank Sites *x*   Bank Sites *x*
==== =========== ==== ===========
0    8 to 15     6    62 to 71
1    17 to 24    7    73 to 80
2    26 to 33    8    82 to 89
3    35 to 42    9    91 to 98
4    44 to 51    10   100 to 107
5    53 to 60    11   109 to 116
==== =========== ==== ===========

The decoder buffers take these sites of the second row:

==== ===== ==== ===== ==== ===== ==== =====
Lane *x*   Lane *x*   Lane *x*   Lane *x*
==== ===== ==== ===== ==== ===== ==== =====
0    4     4    35    8    64    12   98
1    10    5    42    9    75    13   105
2    19    6    49    10   82    14   114
3    26    7    58    11   89    15   120
==== ===== ==== ===== ==== ===== ==== =====

Only the EBR of each lane is bound. The placer then draws the lane's logic
around it, so the sixteen lanes spread over the width of the die instead of
crowding around one RAM row. The other EBRs (FIFOs, analyzer, trail trace
capture, template, masks, packet FIFO and response cache) went to the
second row (8), to *y* = 70 (23) and to *y* = 82 (9) in the seed 1 run at
b06b6b6.

The seven EBRs of the analyzer and the trail trace capture (counter memory,
snapshot copy, accounting table, trail trace memory) also stay with the
placer, although it spreads the three counter memory tiles along the second
row. Binding all seven to the free second-row sites between decoder lanes 5
and 8, or between lanes 2 and 5, gained 0.7 to 2.0 ns on ``core_clk`` in
seven of the eight runs at commit 84a4b24. It also pulled the analyzer
logic down to that row and pushed decoder logic up into the MAC region.
With the first binding ``mac_clk`` or ``tx_sclk`` fell under 0.3 ns of slack
on three of the four seeds, and with the second ``mac_clk`` and ``rx_sclk``
each failed on one seed (``runs/pnr-full.md``).

With the defects and the PM ring the analyzer side has twelve EBRs (counter
memory, snapshot copy, accounting table, the trail trace memory, the TCM
trace memory, the expected-TTI memory and the record ring). They are now
held in the second row by a region, but not bound to sites. In the seed 2
run at commit fcc31b9 the placer had put the trail trace memory on one of the
two free sites at the left end of the top row, and the trail trace logic
spread between it and its other memories in the second row, across the
buses of the trace banks. The router heatmap put the overuse at *x* = 39 to
58, *y* = 17 to 31, and router2 never cleared it (142 overused wires at
iteration 35, then more each iteration). In the seeds that routed, every one
of the twelve was in the second row. The run summary fails a run in which
one of them is placed elsewhere (``runs/closure-1.3.md``).

The reasons come from the records of the first place and route and of the
complete design (``runs/pnr-first.md``, ``runs/pnr-full.md``). Without the
script the placer filled exactly the two lower rows, *y* = 70
and 82 (104 sites), with the 103 EBRs of the design at commit d19b41e, and
the logic of every EBR user crowded around them while the rows at *y* = 22
and 46 stayed empty. The router heatmap put the congestion in a band over
those two rows, and router2 stalled at about 4,500 overused wires on seeds 3
and 4. Binding the trace and the decoder buffers moved their logic into the
empty rows. Every run below used the static placer and router2.

============================================= ==========================================
Run                                           Router result
============================================= ==========================================
d19b41e, no floorplan, seeds 3 and 4          stalled at about 4,500 overused wires
d19b41e, EBRs bound, seeds 1, 3 and 4         zero overuse after 261 to 296 s of routing
9c8a3f0, EBRs and gate bound, seeds 1 to 4    zero overuse after 110 to 142 s of routing
b06b6b6 (104 EBRs), seed 1                    zero overuse after 194 s of routing
============================================= ==========================================

An earlier attempt, on the netlist of commit 79f575d, constrained every
trace cell (4,798 of them) to the band
*y* = 76 to 94 around the bottom EBR row. It was worse than no constraint
(14,715 overused wires at iteration 7 against about 5,300), because it
concentrated the write chain and the read tree instead of spreading them. The
script therefore binds the RAMs alone and leaves their logic to the placer.

Clock gate
----------

The DCCA of every clock gate (cells named ``*clock_gate.gate``, today only
``core.transmit.injector.clock_gate``) is bound to the top centre group of
twelve DCCA sites at *x* = 67, *y* = 0, where nextpnr also places the global
buffer of ``core_clk``, starting from the highest free site. Its falling-edge
enable flop (``clock_gate.enable_falling``) is constrained to the region
``gate_enable``, *x* = 61 to 73 and *y* = 1 to 3, in the slices just below the
DCCA. The enable logic in front of the flop is not constrained.

The route from the enable flop to the DCCA CE pin is not timed by nextpnr.
The crossing check bounds it at a quarter period, 4.17 ns, with a 1.0 ns
allowance for the flop (entry ``injector_gate_enable``, Clock and reset
plan, "Clock gates"). When the flop was placed freely (commit 16b9965) it sat
67 rows from its DCCA and the route took 3.76 to 4.16 ns against the 3.17 ns
that the allowance leaves, so the run summary failed. With the region the
route is 0.811 ns on seed 1 of commit 9c8a3f0. The path into the flop is
timed by nextpnr from the rising to the falling edge of ``core_clk`` and has
half a period. It is the limiting ``core_clk`` path of that seed (7.08 ns of
8.33 ns), from the word index of the transmit core, which the placer put in
the lower half of the die, to the flop at the top edge.

The core, receive and transmit reset buffers are DCCAs too, but they are
not clock gates and the script leaves them to nextpnr.

Ethernet MAC
------------

Bank 1 on the top side holds every RGMII and MDIO pin, at x = 71 to 98 of
the top I/O row. The MAC and the register bridge are held in a region from
six columns left of the leftmost of those pins to six columns right of the
rightmost, and from y = 1 down to the top EBR row (y = 22), so x = 65 to
104. The region takes every flop clocked by ``mac_clk`` or ``rgmii_rxc``
(found at the clock pins of the RGMII I/O registers), every carry chain that
holds such a flop, and the logic whose outputs feed only cells already in
the region. It does not keep other logic out. The MAC (1,982 LUT cells in
the release run) fills 32 % of its LUT sites, and the script stops the run
if the MAC would fill more than half.

The two MAC EBRs, the receive packet FIFO and the response cache, are bound
to the two top-row sites nearest the centre of the pins (x = 82 and 84).
The two trace EBRs that those sites held move to the two free sites at the
right end of the row, and the other 46 trace EBRs keep their sites.

Before the region, the top row was full of trace EBRs, so nextpnr put the
two MAC EBRs in the second row, 46 rows below the pins, and spread the MAC
logic between them. Single routes of 2 to 4 ns limited ``mac_clk`` to
116.8 to 126.0 MHz at commit 9c8a3f0, and to 100.1 MHz at commit 3f7c762.
With the region and a rewrite of the MAC's deepest decodes, every seed
meets ``mac_clk``, by 0.254 ns on seed 3 and by 0.539 to 0.633 ns on the
others (``runs/mac-closure.md``,
``runs/pnr-full.md``). Keeping other logic out of the region left the router
with 600 to 1,380 overused wires, so the region admits other logic.

Receive line
------------

Every flop clocked by ``rx_sclk``, every carry chain that holds one, and the
logic whose outputs feed only such cells are held in a region at x = 1 to
72 and y = 47 to 94, the lower left quarter beside bank 6 (2,211 LUT cells
at commit 5bc5040). The flops of the receive reset crossing and of the
receive root reset synchronizer (``rx_reset_crossing``, ``rx_root_sync``)
stay outside it, because their output goes to the ``DCCA`` of the receive
reset within half an ``rx_sclk`` period (the ``rx_reset_global`` entry of
the crossing list), and inside the region they were placed 2.74 to 3.12 ns
of route from it.

Without the region, the placer drew the receive synchronizers and the
training handshake up to their ``core_clk`` neighbours at the top of the
die, and routes of 4.2 to 4.8 ns from there down to the lanes failed
``rx_sclk`` on seeds 1 and 3 of the release 1.3 run. An earlier region,
only 19 columns wide (x = 1 to 19), was dropped because the legalizer had
to force into it logic that the global stage of the placer had solved at a
median x of 48 (``runs/mac-closure.md``). The present region is wide enough
to take the lanes where the placer puts them. The records are
``runs/closure-1.3.md`` and ``runs/closure-four-seeds.md``.

Measurement unit
----------------

Every carry chain and cell whose name lies under ``core.measure`` (7,239
cells at commit 9e8f0f6) is held in a region at x = 40 to 112 and y = 24
to 60, from two rows below the top EBR row to fourteen rows below the second,
where the event log's three memories are. The region does not keep other
logic out. Synthesis names some cells of the unit after nets of other units,
so a few of its cells stay free.

Without the region, router2 diverged on six of eight seeds at commits
d78fa47 and 9e8f0f6. A router heat map of seed 1 at d78fa47 put the overuse
at x = 64 to 88 and y = 8 to 32, charged mostly to the event log and the
disruption monitor, which the placer had drawn up between the trace EBRs of
the top row and the MAC region. With the region, the same netlist of
9e8f0f6 routed on seeds 1, 3 and 4 without overuse in 101 to 164
iterations (``runs/closure-request-decode.md``). The script stops the run if
it finds fewer than 5,000 cells of the unit.

Analyzer and defect monitor
---------------------------

Every carry chain and cell whose name lies under ``core.analyzer`` or
``core.defect_monitor`` and none under ``core.measure`` (9,208 cells at
commit 44212a4) is held in a region at x = 1 to 125 and y = 24 to 94, below
the top EBR row. The region does not keep other logic out, and the
analyzer's memories stay held in the second row.

With the measurement unit in its region, seed 4 at commit 44212a4 still
diverged. Its router heat map put the overuse on the trace capture's write
chain and read data along the top EBR row at x = 32 to 64, where the
analyzer and the defect monitor spread across the row from y = 16, while the
measurement unit that takes their wide outputs sits below it. With both
units held below the row, seeds 1, 3 and 4 of the same netlist routed and
met every clock, and seed 2 diverged (``runs/closure-request-decode.md``).
The script stops the run if it finds fewer than 5,000 cells of the two
units.

Checks
------

The script stops the run before placement, with a message naming the
count, if the device does not have four EBR rows, if it finds other than 48
trace EBRs (``trace.g_bank[b].ring.g_row[r].g_column[c]``) and 16 decoder
EBRs (``core.decoder.g_lane[j].lane.buffer``), or if the number of gate DCCAs
differs from the number of enable flops. A renamed instance therefore stops
the run instead of leaving its RAMs unbound. The script prints two lines
into the console output of nextpnr (``build/pnr-SEED/stdout.txt``), at
commit b06b6b6::

   floorplan.py: 48 trace EBRs in row y=22, 16 decoder EBRs along row y=46
   floorplan.py: 1 clock gates at x=67 y=0, enable flops within 6 columns and 3 rows

Placement
---------

.. image:: ../runs/pnr-full-placement.png
   :alt: placement of seed 4 at commit d112e01

The picture is seed 4, the committed seed, of ``make pnr-seeds`` at commit
d112e01, which meets every clock (``runs/closure-request-decode.md``), drawn
by ``scripts/placement_png.py`` from the post-route placement with 4 pixels a
tile. The colours are red for the decoder lanes, green for the transmit
core, yellow for the aligner, blue for the analyzer, orange for the trace,
purple for the line receiver, cyan for the line transmitter, magenta for the
MAC and bridge and grey for the rest. The orange dotted line near the top is
the bound trace row, and the magenta block at the top right is the MAC
region beside bank 1. The purple block at the lower left is the receive
line region, the grey block in the middle under the trace row is mostly
the measurement unit in its region, and the blue analyzer lies below the
trace row. The ``TRAIN_RESULT`` copy of the shell registers, whose cells
carry receive names after synthesis, stays near the register router at the
top.
