OTU4 framer and GFEC prototype
==============================

The prototype carries the OTU4 frame structure of ITU-T G.709 at 7.2 Gb/s
through an LFE5U-85F, speed grade 8, in the CABGA554 package. Its core
(``otn_core``) is the tape-out RTL of the framer and GFEC subsystem. It
aligns and descrambles received frames, decodes the 64 RS(255,239) codewords
of each frame, counts every correction and checks the SM, PM and
tandem-connection BIP-8. It decides the defects of every trail and keeps a
record of each one-second interval. On the transmit side it builds frames
from an overhead template and a PRBS-31 payload or sends an ODU maintenance
signal, encodes them, injects symbol errors and scrambles them. The FPGA
shell around the core provides the LVDS line link with its gearboxes, the
Ethernet register bridge and the trace capture.

The core reaches memories, clock gates and clock dividers only through the
cells of ``rtl/cells``, which have one implementation for the ASIC model and
one for the FPGA. The core therefore runs unchanged in both. Ports, bit
numbering and registers are defined in *Interfaces and registers*, and the
pin and clock plans in *Pin and bank plan* and *Clock and reset plan*.

::

   receive   12 LVDS lanes -> IDDRX2F -> deskew -> gearbox 48:128 -> FIFO
             -> aligner -> descrambler -> overhead extract -> 16 decoder lanes
             -> overhead extract, analyzer, trace tap

   transmit  frame generator -> BIP-8 -> 16 encoders -> injector -> scrambler
             -> FIFO -> gearbox 128:48 -> ODDRX2F -> 12 LVDS lanes

Rates
-----

============================ =================== =====================================
Quantity                     Value               Derivation
============================ =================== =====================================
Line rate                    7,200 Mb/s          12 lanes at 600 Mb/s
Line word                    48 bits at 150 MHz  12 lanes x 4 UI per ``*_sclk`` cycle
Frame                        130,560 bits        4 rows x 4,080 bytes
Frame period                 18.133 us           130,560 / 7.2 Gb/s, 55,147 frames/s
Line words per frame         2,720               130,560 / 48
Core words per frame         1,020               130,560 / 128, 255 per row
Core clocks per frame        1,088               18.133 us x 60 MHz
Core word rate               56.25 MHz average   7.2 Gb/s / 128, 15 valid clocks in 16
Far-end margin               6.7 %               60 MHz / 56.25 MHz = 1.0667
Gearbox group                384 bits            8 line words = 3 core words
============================ =================== =====================================

A frame is exactly 1,020 core words and 340 gearbox groups, so the frame
keeps its bit offset within the core word from one frame to the next. The
offset changes only when the receive line restarts.

The receive side accepts a word on any clock and never stalls. It therefore
keeps up with any far end whose word rate stays below the 60 MHz core clock,
which is 6.7 % above the nominal 56.25 MHz. Two free-running oscillators of
100 ppm each are 200 ppm apart at most, which uses 0.3 % of this margin. A
slow far end has no such limit, because every receive unit is driven by
``valid``, down to an ``rx_sclk`` of 7.5 MHz, below which the clock-loss
monitor does not release the line. A far end beyond the fast margin
overflows the receive FIFO (see *Far end beyond the margin*).

The transmit side is paced by the transmit FIFO. ``tx_sclk`` and
``core_clk`` come from the same PLL (VCO 600 MHz), so the gearbox drains
exactly 48 x 150 / (128 x 60) = 15/16 of a core word per core clock. The
generator advances on every clock with ``tx_ready`` asserted, and the FIFO's
high mark keeps ``tx_ready`` low on one clock in 16 on average.

The rate figures of the requirements agree with each other. Twelve lanes at
600 Mb/s, 48 bits at 150 MHz and 128 bits at 60 MHz on 15 clocks in 16 all
give 7.2 Gb/s. The unit estimates add up to 50,900 LUTs, which is 60.9 % of
83,640, and to 128 of the 208 EBRs.

One figure is a time that a frame count could be mistaken for. LOF follows
OOF after 3 ms, which at this prototype's rate is 165.4 frames but at the
OTU4 rate of ITU-T G.709 (frame period 1.168 us) is about 2,570 frames. The
time is the external figure and is kept, so the LOF timer counts 180,000
core clocks and never frames.

Frame format
------------

The frame has 4 rows of 4,080 byte columns, sent row by row with the most
significant bit of each byte first. The overhead fields are placed as in the
clauses of ITU-T G.709 given in the table. All 64 overhead bytes (columns 1
to 16 of every row) come from the transmit overhead template except where
the table says that they are generated. The template byte of row *r* and
column *c* is ``16(r-1) + c - 1``, and ``OH_PRE`` and ``OH_POST`` use the
same index.

=========================== ======= ============= ============ ====================================
Field                       Row     Columns       Clause       Use in the prototype
=========================== ======= ============= ============ ====================================
FAS (F6 F6 F6 28 28 28)     1       1 to 6        15.6.2.1     generated, searched by the aligner
MFAS                        1       7             15.6.2.2     generated, indexes the template
                                                               and the accounting table
SM (TTI, BIP-8, status)     1       8 to 10       15.7.2.1     BIP-8 in column 9 generated and
                                                               checked
GCC0                        1       11 to 12      15.7.2.2     template
OTU reserved                1       13 to 14      15.7.2.3     template
ODU overhead                2 to 4  1 to 14       15.8.2       template, except the PM BIP-8,
                                                               or a maintenance signal
TCM6                        2       5 to 7        15.8.2.2     BIP-8 in column 6 generated and
                                                               checked when selected
TCM5                        2       8 to 10       15.8.2.2     BIP-8 in column 9, as TCM6
TCM4                        2       11 to 13      15.8.2.2     BIP-8 in column 12, as TCM6
TCM3                        3       1 to 3        15.8.2.2     BIP-8 in column 2, as TCM6
TCM2                        3       4 to 6        15.8.2.2     BIP-8 in column 5, as TCM6
TCM1                        3       7 to 9        15.8.2.2     BIP-8 in column 8, as TCM6
PM (TTI, BIP-8, status)     3       10 to 12      15.8.2.1     BIP-8 in column 11 generated and
                                                               checked
OPU overhead                1 to 4  15 to 16      \-           template, inside the BIP-8 area
OPU payload                 1 to 4  17 to 3824    \-           PRBS-31, zeros or a
                                                               maintenance signal
FEC parity                  1 to 4  3825 to 4080  Annex A      RS(255,239) parity
=========================== ======= ============= ============ ====================================

The TTI and status bytes of the tandem-connection fields come from the
template and are captured like every other overhead byte. Their BIP-8 bytes
are generated and checked level by level, as *Tandem connection monitoring*
describes.

Scrambling
~~~~~~~~~~

The frame-synchronous scrambler of ITU-T G.709, clause 11.2, uses the
polynomial 1 + x + x^3 + x^12 + x^16. It is reset to FFFF on the most
significant bit of the MFAS byte, which is bit 79 of frame word 0, and runs
to the end of the frame, parity included. The six FAS bytes are not
scrambled. Scrambling is applied after the parity is inserted, so the
receiver descrambles before it decodes.

Forward error correction
~~~~~~~~~~~~~~~~~~~~~~~~

Each row holds 16 byte-interleaved RS(255,239) codewords (ITU-T G.709,
Annex A). Counting the bytes of a row from 0, codeword *j* is made of bytes
*j* + 16\ *i* for *i* = 0 to 254, so it lives entirely in byte *j* of the
core words of the row. The code is over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1, its generator is the product of (x - a^i) for
i = 0 to 15, and the first byte sent is the coefficient of x^254. Bytes 240 to
255 of each codeword, which are core words 239 to 254 of the row, hold the
parity. A codeword with up to 8 symbol errors is corrected.

BIP-8
~~~~~

The SM BIP-8 (ITU-T G.709, clause 15.7.2.1.2) and the PM BIP-8 (clause
15.8.2.1.2) of frame *i* are the bitwise XOR of every byte in columns 15 to 3824
of all four rows of frame *i*. They are placed in frame *i* + 2, in row 1
column 9 and row 3 column 11. The transmitter computes them after overhead
insertion and before encoding. The receiver computes them on the decoded
frame and compares them with the bytes received in frame *i* + 2. The error
count of a frame is the number of differing bits, 0 to 8 for each BIP.

Tandem connection monitoring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the six tandem-connection fields of ITU-T G.709, clause 15.8.2.2,
holds three bytes: a TTI byte, a BIP-8 byte and a status byte whose bits 1
to 4 carry BEI or BIAE, bit 5 BDI and bits 6 to 8 STAT (bit 1 is the most
significant). All six fields sit in word 0 of rows 2 and 3, so they arrive
on frame words 255 and 510.

===== ============ ========================== ========================
Level Frame word   Bytes of the word          Status byte bits
===== ============ ========================== ========================
TCM6  255          4 TTI, 5 BIP-8, 6 status   7:4 BEI/BIAE, 3 BDI,
                                              2:0 STAT
TCM5  255          7, 8, 9                    as TCM6
TCM4  255          10, 11, 12                 as TCM6
TCM3  510          0, 1, 2                    as TCM6
TCM2  510          3, 4, 5                    as TCM6
TCM1  510          6, 7, 8                    as TCM6
===== ============ ========================== ========================

Byte *b* of a word is bits ``[127-8b : 120-8b]``. The BIP-8 of every level
covers the same bits as the PM BIP-8, columns 15 to 3824 of frame *i*, and
is placed in frame *i* + 2. The generator and the analyzer therefore reuse
the one BIP-8 that they compute for SM and PM. The tandem-connection fields
lie outside the BIP-8 area, so a level that is generated, masked or
corrupted never changes the BIP-8 of another level.

The transmitter writes the computed BIP-8 of frame *i* - 2 into every level
selected by ``TX_TCM_SELECT``, XORed with the level's mask. A level that is
not selected carries its template byte, or zero with the template off, so a
fixed or wrong byte can still be sent. The TTI and status bytes always come
from the template frame selected by MFAS, which lets the host send BEI
values, BIAE, BDI and STAT patterns over up to 256 frames. A mask applies to
a generated level only.

The eight BIP masks (SM, PM and TCM1 to TCM6) apply either continuously or
to exactly *N* frames. With ``TX_BIP_CTRL`` bit 0 clear every frame carries
the masks, as in release 1.0. With it set, a write of *N* to
``TX_BIP_FRAMES`` starts a counted run, and only the *N* frames of the run
carry them. The masks, the level select, the mode and the run are sampled on
word 0 of each frame and hold for the whole frame. BIP injection is applied
ahead of the encoders, so the FEC cannot remove it. Masks A and B of the
injector act after the encoders and can still reach the tandem-connection
bytes as symbol errors.

The receiver compares, for every level selected by ``RX_TCM_SELECT``, the
BIP-8 computed over frame *i* with the level's BIP-8 byte of frame *i* + 2,
under the rule of the PM BIP-8 (frames *i* to *i* + 2 all in frame). The
select is sampled when word 0 of frame *i* + 2 leaves the decoder bank. A
level that is not selected counts nothing, because a far end that does not
generate it would add up to 8 errors a frame. Per level, four 48-bit
counters take the BIP-8 bit errors, the errored frames (at least one
differing bit), the remote BEI and the BIAE frames. As ITU-T G.798 reads
the BEI/BIAE bits, values 1 to 8 add their value to the BEI counter, 0 and
9 to 15 add nothing, and 1011 counts one BIAE frame. BEI and BIAE are
counted for every frame received in frame on all its rows, with no
condition on the frames before it. BDI and STAT of the last such frame are
status bits per level, kept for every level whether selected or not.

Word format and line striping
-----------------------------

The core moves the stream 128 bits at a time, and byte *j* of every word is
the symbol of decoder lane *j*. With the frame aligned, word *w* of row *r*
carries columns 16\ *w* + 1 to 16\ *w* + 16, so word 0 of each row is the
overhead, words 1 to 238 are payload and words 239 to 254 are parity. For
example the SM BIP-8 is byte 8 of frame word 0 and the PM BIP-8 is byte 10
of frame word 510.

On the line the stream is striped bit by bit over the 12 LVDS lanes, so the
eight bits of one byte travel on eight different lanes. A line word carries
4 UI of each lane. Skew between lanes therefore shifts bits within the word
and is removed before the gearbox, by a whole-UI delay per lane and a
DELAYF tap. The gearboxes have no notion of frames, and the aligner finds
the frame at any of the 128 bit offsets of the core word. The exact bit
numbering is given in *Interfaces and registers*, "Bit and byte order".

Receive path
------------

Line receive
~~~~~~~~~~~~

The far end forwards a 300 MHz clock, centred in the data eye, on a PCLK pair
of bank 6. An ECLKSYNCB and a CLKDIVF derive ``rx_eclk`` and the 150 MHz
``rx_sclk`` from it. Each of the 12 data lanes passes a DELAYF, whose tap is
``RX_LANE_DELAY`` bits 14:8, and an IDDRX2F that delivers 4 bits per
``rx_sclk`` cycle. A delay of 0 to 7 UI per lane (``RX_LANE_DELAY`` bits 2:0)
follows in ``rx_sclk`` logic, and the 12 lanes are then merged into 48-bit
line words.

Deskew is static and is found by training. With ``LINE_CTRL`` bit 2 set,
every transmit lane sends PRBS-7 from a common start. With bit 3 set, every
receive lane checks PRBS-7 and searches its lag against lane 0 over -7 to
+7 UI, so every skew spread that the delay of 0 to 7 UI can correct is found
in one pass. ``TRAIN_RESULT`` reports the error count, the lag and the skew
behind the earliest lane. The taps and UI delays of ``RX_LANE_DELAY`` are
loaded only while the receive line is in reset, so a change takes effect at
the next release. The training procedure and the eye budget that it serves
are given in the pin and bank plan.

Each lane compares its deskewed bit of seven UI earlier with one bit of the
last 15 UI of lane 0, chosen by the candidate lag, and tries the lags in the
order 0, +1 to +7, -7 to -1. The selected bit and the compare are each
registered, and the two clocks after each change of lag are skipped. One
bit a clock is enough. At a wrong lag the lane compares PRBS-7 with a
shifted copy of itself, and the sum of the two, taken every fourth bit, is
again a phase of PRBS-7, whose longest run of zeros is six bits. A wrong lag
is therefore rejected within 9 clocks (2 skipped and at most 7 compares).
The right lag is accepted 34 clocks after it is set (2 skipped and 32
matching compares). Counted from the first ``rx_sclk`` clock in which the
deskewed output of every lane carries the pattern, the 15 UI of history
reach every lane, through a register of its own, after 5 clocks, and a
right lag that the older data rejected costs 2 clocks more. Every lane has
therefore found its lag within 5 + 2 + 14 x 9 + 34 = 167 clocks (1.11 us). The toggle handshake brings a
change of the lanes into the shell within 10 ``core_clk`` clocks (0.17 us),
one handshake period and its delivery, so the results are complete 1.28 us
after the pattern arrives.

The skews behind the earliest lane, and the flags for a spread within or
beyond 7 UI, are derived in ``core_clk`` in the shell registers from the
twelve lags of one capture. The line side passes each lag as a 4-bit code
(the lag plus 8, or 0 while the lane is searching), so the 252 bits of the
handshake are unchanged. The earliest and the latest code of the copy are
registered before the read of lane 0 that takes the copy is answered.

The 48-to-128 gearbox turns 8 line words into 3 core words. The receive FIFO
(512 words of 128 bits in 4 EBRs) carries them into ``core_clk``. The core
takes a word on every clock on which the FIFO offers one, so the FIFO holds
only the words in its pointer synchronizers, a few at most, and its depth is
set by the EBR and not by the traffic. This holds at any far-end rate inside
the margin.

Far end beyond the margin
~~~~~~~~~~~~~~~~~~~~~~~~~

A far end more than 6.67 % fast delivers more words than the core can take,
and the FIFO fills at the difference. At 8 % fast the line delivers 60.75 M
words/s, so the FIFO is full 0.68 ms after the overload starts. A full FIFO
drops every word that arrives while it is full. The full flag is derived
from the read pointer as the write side last saw it, so a drop never
overwrites an unread word. Every word that reaches the core is therefore a
line word in line order, never a stale or repeated one, and each dropped
word leaves a gap of one word.

The gap moves the FAS off the position that the aligner expects. The aligner
counts a miss in every following frame and goes out of frame after
``OOF_THRESHOLD`` frames. At 8 % fast every frame loses about 14 words, so
the aligner never finds two FAS exactly 1,020 words apart while the overload
lasts. A far end less than 6.76 % fast loses fewer than one word a frame,
and the aligner can then come back in frame between gaps, until the next gap
costs another ``OOF_THRESHOLD`` frames. The rows that are decoded in frame
before the loss contain the gaps and are counted as the decoders find them,
mostly as uncorrectable codewords.

The host is told of every gap. A dropped word raises an overflow indication
that stays up until 8 ``rx_sclk`` cycles pass with no drop. Its rise sets
``LINE_STATUS`` bit 4 until the next receive line reset and adds one to the
``RX_OVERFLOW`` count, which only the shell reset clears.

When the far end is back inside the margin nothing is reset. The FIFO then
drains slowly, and while its level is within a few words of full, a burst
of the gearbox (3 words in 8 ``rx_sclk`` cycles) can still meet a full FIFO
and drop a word. Once the level is 16 words below full no word is dropped.
The last gap leaves the FIFO at most 8.5 us later, and the aligner takes the
next FAS as its candidate and is in frame at the one after it. The counters keep counting, and LOS is not declared, because the
far-end clock never stopped. The FIFO drains at the difference between 60 M
words/s and the far end's word rate. At 6.5 % fast that is 0.09 words a
microsecond, so the FIFO stays nearly full, and the receive latency about
8.5 us longer, for about 5.4 ms. At the nominal rate it drains in 0.14 ms.

Clock-loss monitor
~~~~~~~~~~~~~~~~~~

A 4-bit Gray counter runs on ``rx_sclk`` and is reset only at power-on, so it
keeps counting whatever the receive line's own reset does. A monitor in
``core_clk`` samples it through two flops.

* When the count has not changed for 2 us (120 core clocks), the monitor
  declares LOS, holds the deskew, gearbox and receive FIFO in reset and
  asserts ``rx_line_down``. ``LOS_COUNT`` counts the declarations.
* When the count has kept changing, with no gap of 8 samples, for 100 us
  (6,000 core clocks), the monitor loads the DELAYF taps, runs the
  edge-clock synchronization sequence (stop the ECLKSYNCB, reset the
  CLKDIVF, restart it) while it ignores the gap that the sequence makes in
  the count, lets the line settle for 64 clocks and then releases the line
  reset and ``rx_line_down``. The line is up about 119 us after the far-end
  clock starts. The states are listed in the clock and reset plan.

While the host holds the receive line in reset with ``LINE_CTRL`` bit 0, LOS
is neither declared nor counted. Towards the core the host-held reset acts
exactly as LOS does, because ``rx_line_down`` is asserted for either.

Frame aligner
~~~~~~~~~~~~~

The aligner compares the 48-bit FAS with the stream at all 128 bit offsets of
each word, lowest offset (bit 127) first. A match makes that offset a
candidate. A second match at the same offset exactly 1,020 words later
declares in frame, and the frame that starts with the second match is the
first one marked in frame. If the second check fails, the search resumes on
the same word. Every bit of the FAS must match.

In frame, the FAS is checked only at the expected position. A FAS with any
of its 48 bits in error is a miss. Each frame whose FAS misses adds one to a
miss count and a match clears it. The frame with the *N*-th consecutive miss
is already out of frame (OOF), its first word carries ``lof_tag``, and the
search restarts on that word. *N* is ``OOF_THRESHOLD``, 5 after reset, and
the host can load 1 to 15. Loss of frame, as the trigger and ``OOF_COUNT``
use it, is this in-frame to OOF transition.

The aligner shifts every word so that a frame starts on word 0, byte 0. Its
output keeps its own row count, and a ``row_start`` appears on every 255th
output word whatever happens at the input. When a new alignment is found,
the aligner drops input words (which are out-of-frame data) until the new
frame start falls on its own frame start, so no row is ever cut short.
``in_frame`` then rises on that ``frame_start``.

LOF is declared when OOF has lasted 3 ms (180,000 core clocks) and cleared
when in frame has lasted 3 ms. The core is OOF from reset, so LOF is declared
3 ms after a reset if no frame is found. LOF is an alarm and changes nothing
in the data path.

Line down
~~~~~~~~~

When ``rx_line_down`` rises, the aligner goes OOF on the next output word
(with ``lof_tag`` if it was in frame) and ignores ``rx_valid``. It then
sends fill words, all zero with ``in_frame`` low, on 15 of every 16 clocks,
with ``row_start`` and ``frame_start`` continuing from its own count. Every
later unit keeps moving, so the decoders drain the 765 words that they hold
within 13.6 us and the trace completes its post-trigger count. When
``rx_line_down`` falls, the aligner searches the received words again and
re-acquires as above, with no reset. Words received before the line down
take no part in that search, so the first candidate is the first FAS that
arrives whole after ``rx_line_down`` falls. No counter is cleared by a
line-down event.

Descrambler and overhead extract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descrambler is ``otn_scrambler`` with ``in_frame_start`` driven by the
aligner's ``frame_start``. The 64 overhead bytes of each frame are captured
before the decoders (``OH_PRE``) and after them (``OH_POST``). A capture is
kept only from a frame that was in frame on every word. Both captures are
latched with the counters by the snapshot command, so each shows the bytes
of one whole frame. ``OH_POST`` holds the last complete in-frame frame to
have left the decoders by the snapshot's boundary, and ``OH_PRE`` the last
one to have entered them by then, which in traffic is often the frame after
it (*Interfaces and registers*, "Receive registers").

Decoder lane
~~~~~~~~~~~~

Byte *j* of every word goes to lane *j*, so lane *j* decodes codeword *j* of
each row. A lane is a four-stage pipeline at codeword granularity. The
syndromes S0 to S15 (S\ *i* = r(a^i)) are computed as the symbols arrive.
The key equation is then solved by Berlekamp-Massey, folded onto a few GF
multipliers, which gives the error locator Lambda, the evaluator Omega and
the register length *L*. A Chien search evaluates the locator at one symbol
position a clock, and every root passes through a Forney pipeline that gives
its error value. The output pass applies the values as the symbols leave the
buffer. Symbol *p* of a codeword (0 first) is in error when
Lambda(a^(p+1)) = 0, and its error value is Omega(x) / (x Lambda'(x)) at
x = a^(p+1).

A codeword is corrected only when the locator degree equals *L*, equals the
number of roots found, and is at most 8, and every error value is non-zero.
Any other codeword is uncorrectable. It passes unchanged and is reported
with 0 corrected symbols, 0 ones, 0 zeros and the uncorrectable flag. A test
of the degree against the roots alone is not enough, because the top
coefficient of the locator can cancel (design review DR-3).

Every codeword has the same latency, D = 765 words, whatever its errors.
``out_valid`` of a lane is ``in_valid`` delayed by P = 2 clocks. The bank
registers the inputs of every lane once more, because its feed spans the
die, so the bank's delay is 3 clocks, and its ``ready`` is the registered
AND of the lanes' ``ready``.

Schedule
^^^^^^^^

The key equation starts on ``last``, the clock that takes symbol 254, and
asserts ``done`` a fixed 198 clocks later. The Chien search of the codeword
starts in the clock of ``done``. It evaluates position 254 first, then
positions 0 to 253, one a clock, so that the locator terms start from the
coefficients themselves and need no step before the first position. Position
255 does not exist and is never evaluated. The output pass latches the
corrections of the codeword on the ``last`` of the codeword two after it,
as the codeword starts to leave the buffer. Every stage counts clocks, not
words, so the worst case is a valid word on every clock, where ``last``
comes every 255 clocks. The table gives that case for codeword *n*, with
its ``last`` in clock 0.

======== ===================================================================
Clock    Event
======== ===================================================================
0        ``last`` of *n*, the key equation of *n* starts
198      ``done``, the search of *n* starts
199      position 254 evaluated
200-453  positions 0 to 253 evaluated
453      ``done`` of *n* + 1, the search of *n* + 1 starts in the same clock
456      position 253 of *n* in the tally stage, the last root list entry
457      position 254 of *n* + 1 in the tally stage, the results of *n* are
         moved to the result registers
510      ``last`` of *n* + 2, the output pass latches the results of *n*
======== ===================================================================

The search takes exactly the 255 clocks between two ``done`` pulses, so a
new start is taken in the clock that evaluates position 253. The results of
a codeword are complete 5 clocks after the next search starts, in clock
198 + 255 + 5 = 458, and are latched in clock 510. The margin is
250 - 198 = 52 clocks. Stalls only widen the gaps between ``last`` pulses
and so widen the margin. The run of the key equation, the back-to-back
starts, the margin and the lookups are measured by
``make -C tb/decoder schedule``, which drives 28 codewords with a valid word
on every clock. It reports a key-equation run of 198 clocks and a margin of
52 clocks on each of the 13 codewords that it times.

Forney pipeline
^^^^^^^^^^^^^^^

For every position the search registers Lambda(x), its odd-term sum
x Lambda'(x) and Omega(x). The next stage inverts x Lambda'(x), the one after it
multiplies the inverse by Omega(x), and the tally stage writes the root and
its value into the root list and adds its corrected ones and zeros. A root
is therefore finished three clocks after its position is evaluated, and the
pipeline takes one root a clock. The tail of codeword *n* (the pipeline, the
last lookups and the list writes) overlaps the first clocks of the search of
*n* + 1, so the lane holds three root lists: the list being built, the
results of the codeword before it, and the output pass's copy of the
codeword leaving.

The inverter is combinational. It maps its input from the polynomial basis
of the code field, modulo x^8 + x^4 + x^3 + x^2 + 1 (ITU-T G.709, Annex A),
into GF((2^4)^2), inverts there with one GF(16) inversion and three GF(16)
products, and maps the result back. The inverse of 0 is 0, so a root with
x Lambda'(x) = 0 gets the error value 0 and its codeword is uncorrectable.
``make -C tb/decoder inverse`` checks the inverter against a^254 and against
a a^-1 = 1 for all 256 inputs. The lane holds no GF table and no memory
besides the symbol buffer.

Symbol buffer and lookups
^^^^^^^^^^^^^^^^^^^^^^^^^

The symbol buffer holds four codewords in one EBR (512 x 18, two 9-bit
symbols a word, pairs 0 to 126 of each slot) with the sideband bit as the
ninth bit of each symbol. Symbol 254 bypasses the buffer. The lane keeps it
for the last three codewords in registers, from which the output pass and
the tally of position 254 take it. The tally of position 254 of codeword *n*
comes in clock 202 of the schedule, before the ``last`` of *n* + 1 replaces
the register in clock 255. The output pass reads a pair on symbols
0, 2 and so on to 252, so it never holds the read port on two clocks in a
row.

The ones and zeros counts need the received symbol at every root. The search
reads the pair of positions 2*q* and 2*q* + 1 in the clock that evaluates
2*q*, or in the next clock if the output pass has the port. The pair is then
in place when position 2*q* reaches the tally stage. The search reads only
for codewords with *L* from 1 to 8, because any other codeword is either
free of errors or uncorrectable. Writes, output reads and lookups each work
in their own slot, so no address is ever read and written in one clock. The
search runs past the ``last`` of the next codeword, at which the write slot
moves on, so it latches its own slot at its start.

Misaligned start
^^^^^^^^^^^^^^^^

The aligner never cuts a row short, so ``in_start`` comes on every 255th
valid symbol. If one came early, the lane would start a new codeword there
and drop every codeword that it holds, so the 765 words before the early
start would leave as zero. They are the rest of the codeword that is
leaving, the two codewords behind it and the cut codeword. The codeword that
is leaving has already been reported on its first word with its full
correction count, and as many of its words have left corrected as the cut
codeword received. Only such a start lets the output pass read on two clocks
in a row, which it does when it directly follows an odd number of symbols,
and a lookup that it blocks belongs to a dropped codeword.

The words that leave the lane before the first codeword has passed through
its buffer after reset are zero, with the sideband bit zero, so no unknown
value reaches the analyzer in the ASIC model.

``make -C tb/decoder schedule`` cuts one codeword short after 100 symbols and checks that the 765
words before the early start leave as zero and that the codewords after it
are corrected. ``make -C tb/decoder edge`` makes such a start after 1, 100,
101, 253 and 254 symbols among codewords with roots at positions 246 to 254,
with *L* = 0 and with 9 errors, under three pacings, checks every word that
leaves, and requires the starts after 1 and 101 symbols with a valid word on
every clock to block a lookup.

Analyzer
~~~~~~~~

The analyzer works on the decoded stream. It ignores the first 765 words
that leave the decoder bank after reset, which belong to no codeword, and
the trace tap stays low for them too. It counts, per lane and in total,
the corrected symbols, the corrected ones and zeros, the uncorrectable
codewords and the codewords by corrected count from 0 to 8. A codeword is
counted only when its row was in frame on all 255 words. The counters are
48 bits, live in SRAM and wrap at 2^48. The fastest of them, the total of
corrected bits, can grow by at most 1,024 a row (16 lanes x 8 symbols x 8
bits), which is 2.3 x 10^8 a second, so it wraps after 14 days at the worst.

The SM and PM BIP-8 are checked as described above. A comparison is made
for frame *i* + 2 only when frames *i* to *i* + 2 were all received in
frame. ``FRAME_COUNT`` counts the frames received in frame at the decoder
input and counter 15 at its output. The selected tandem-connection levels
are monitored with the same rule, and their counters are kept in the
counter memory beside the others. Every counter of a frame, the BIP-8,
BEI and BIAE counts of every level included, is counted with the report of
the frame's last row.
The analyzer also keeps a multiframe counter locked to the received MFAS,
which selects the frame of the accounting table, and checks the PRBS-31
payload after correction. Their error counts and the rules by which they
lock are given with the accounting counters in *Interfaces and registers*.

A snapshot command latches every counter at the same row boundary into the
copy that the host reads. The same boundary latches the snapshot position,
the number of row reports taken and of injector rows reported since the
core reset, by which a testbench matches a snapshot in traffic with its own
record of the stream. The clear command zeroes the counters at a row
boundary and leaves the position counts alone. The outcome of each command
against counting is given in *Interfaces and registers*, "Requests that
meet".

Trail trace identifiers
^^^^^^^^^^^^^^^^^^^^^^^

The analyzer captures the trail trace identifiers of ITU-T G.709, clause
15.2, of SM, PM and the six tandem-connection levels. Each TTI is 64 bytes
(16 bytes of SAPI, 16 of DAPI and 32 operator specific) carried one byte a
frame, the SM byte in row 1 column 8, the PM byte in row 3 column 10, the
TCM6, TCM5 and TCM4 bytes in row 2 columns 5, 8 and 11 and the TCM3, TCM2
and TCM1 bytes in row 3 columns 1, 4 and 7. Byte *k* travels in the frames
whose MFAS modulo 64 is *k*. Every tandem-connection byte is on word 0 of
its row, so a frame brings all eight bytes by the end of its third row. The
bytes are taken from the decoded stream at the decoder bank output, and only
from frames that were in frame on every word. The position of a byte is the
analyzer's multiframe counter modulo 64. In lock the counter replaces a
single wrong MFAS by the expected value, so one corrupted MFAS byte neither
moves a byte nor ends the multiframe. While the counter is unlocked it
follows the received MFAS. A restart of the far-end MFAS therefore has the
bytes of its first frame placed at the expected position, and the multiframe
ends at the second frame. A jump of the MFAS by a multiple of 64 keeps the
positions and does not end it.

A TTI is accepted when three consecutive complete multiframes have carried
the same 64 bytes. The accepted TTI is replaced only at the end of a
multiframe and is kept through OOF and loss of signal. A missed frame or a
byte that differs from the last multiframe clears the stable indication, and
a new acceptance then needs three more complete multiframes.

Each trace has three banks of 64 bytes in one 512 x 8 ``cell_sram_dp``. They
hold the accepted copy, the candidate (the last complete multiframe) and a
spare bank, which is the one that is neither of the other two and receives
the multiframe in progress. For every frame, between its PM byte and its
last word, the candidate and accepted bytes at its position are read and the
new byte is written to the spare bank. At the end of a complete multiframe
the spare bank becomes the candidate, and on an acceptance the accepted copy
as well. A copy is therefore replaced in one clock with no bytes moved, and
the host reads the accepted bank on the second port. The registers and the
rules by which they change are given in *Interfaces and registers*, "Trail
trace identifiers".

The six tandem-connection traces follow exactly these rules and share one
multiframe sequence with SM and PM. Their 18 banks (1,152 bytes) sit in one
2,048 x 8 ``cell_sram_dp``, and one acceptance sequencer serves the six
traces in turn, reading the candidate and accepted bytes of each and writing
its new byte. It takes the three traces of row 2 in the 9 clocks after word
0 of that row and the three of row 3 in the 9 clocks after word 0 of row 3,
long before the last word of the frame period, so all eight traces change in
the same clock, as SM and PM do. Each acceptance of a trace starts an
evaluation of its dTIM (see "Trace identifier mismatch").

The expected TTIs of the eight trails (512 bytes) are a memory that the
host writes, 128 words of 32 bits in an SRAM cell, read by the evaluation
of dTIM and by the host.

The transmitter can send both TTIs from the overhead template. With
``TX_CTRL`` bit 2 set, ``tx_frame_generator`` and the model take every
overhead byte except the FAS, the MFAS and the two BIP-8 bytes from the
template frame selected by MFAS, template bytes 7 (SM TTI) and 41 (PM TTI)
included. Byte *k* of a TTI is therefore written into the four template
frames *m* with *m* mod 64 = *k*, at bits 7:0 of ``OH_TEMPLATE`` word
16\ *m* + 1 for SM and bits 23:16 of word 16\ *m* + 10 for PM.

Transmit path
-------------

Frame generator
~~~~~~~~~~~~~~~

The generator produces one word on each clock with ``tx_ready`` asserted, in
the frame order of the receive side. MFAS is 0 in the first frame after reset
and increments by one a frame. The six FAS bytes and the MFAS are generated.
With ``TX_CTRL`` bit 2 set, the other overhead bytes of each row come from
the template frame selected by MFAS. Otherwise they are zero. The payload
words carry PRBS-31 (x^31 + x^28 + 1, not inverted, seeded with all ones at
reset) with ``TX_CTRL`` bit 0 set, 128 bits a word, first bit in bit 127.
The first payload bit after reset is the first bit computed from the seed,
so the first payload word begins 0000000E 000000FC. The sequence runs only
over payload words, so it is continuous from frame to frame. The parity
words are zero before encoding. ``TX_CTRL``, the BIP masks,
``TX_TCM_SELECT`` and the counted run are sampled on word 0 of each frame.

The BIP-8 of frame *i* is computed over its columns 15 to 3824 after the
overhead is inserted, and inserted in frame *i* + 2 as the SM and PM BIP-8
and the BIP-8 of every selected tandem-connection level, each XORed with
the mask that the frame applies to it. The first two frames after reset
carry a BIP-8 of zero (XORed with the mask), which no receiver compares
because they have no earlier frames.

The generator holds the masks that a frame applies, and the levels that it
generates, from the frame's word 0 to the next frame start. The injector
reads them when it reports the row that carries each position (see
*Injection accounting*), which is more than 200 words before that frame
start. A position's applied mask is
its mask byte when the frame carries the masks and the position is
generated, and zero otherwise. SM is always generated, and PM and the
selected levels in every frame sent without a maintenance signal.

Maintenance signals
~~~~~~~~~~~~~~~~~~~

``TX_MAINT`` selects one of the ODU maintenance signals of ITU-T G.709,
clause 16.5: ODU-AIS (all ones, clause 16.5.1), ODU-OCI (repeated 0x66,
clause 16.5.2) or ODU-LCK (repeated 0x55, clause 16.5.3). It is sampled on
word 0 of a frame with the other transmit controls and holds for the frame.
A frame sent with a signal carries its pattern in every byte of the ODU:

- rows 2 to 4, columns 1 to 14 (the ODU overhead, with the PM and TCM
  fields),
- columns 15 and 16 of every row (the OPU overhead),
- columns 17 to 3824 of every row (the payload).

Row 1, columns 1 to 14 (FAS, MFAS, SM, GCC0 and the OTU reserved bytes) is
generated as in any other frame, from the template and with the SM BIP-8.
The PM and TCM STAT fields therefore carry 111, 110 or 101. The PRBS-31
sequence keeps running over the payload words of the frame, as with
``TX_CTRL`` bit 0 clear, so it resumes at the position it would have had.
The encoders add the parity of the frame as sent.

The BIP-8 of frame *i* is computed over columns 15 to 3824 as sent, after
the maintenance pattern is applied, and inserted in frame *i* + 2. The SM
BIP-8 is always inserted, and the PM BIP-8 and that of every level selected
by ``TX_TCM_SELECT`` when frame *i* + 2 is sent without a signal, so the
frames after the signal ends carry a correct BIP-8 at every level. A frame
with a signal applies the SM mask but not the PM and TCM masks. The transmit
core writes its seven accounting entries PM and TCM1 to TCM6 with a mask of
0 and flagged as overwritten by the signal (design review DP-4), so neither
the injected bits nor the mismatched positions are disturbed (see "BIP-8
accounting"). The analyzer counters count what is received, maintenance
frames included. Masks A and B and the random symbol generator act after the
encoders as before, and a counted run of BIP masks counts a frame with a
signal as one of its frames. The OTU AIS (the generic pattern) is not
generated.

Encoders
~~~~~~~~

Sixteen systematic encoders, one per byte lane, pass words 0 to 238 of each
row and replace words 239 to 254 with the parity of the 16 codewords. With
``TX_CTRL`` bit 1 clear, the parity stays zero.

Error injector
~~~~~~~~~~~~~~

The injector sits after the encoders and before the scrambler. An error
injected ahead of the encoders would be absorbed into a valid codeword, so
the steps "inserts overhead, injects errors, then re-encodes" of the
requirements are read as overhead insertion and encoding, with injection
applied to the encoded stream.

Two masks, A and B, of 1,020 words by 128 bits are XORed onto chosen frames,
word *w* of the mask onto frame word *w*. A mask can reach any byte, FAS and
parity included, so multi-codeword bursts and FAS corruption for OOF tests
come from the same tables. A write to ``INJ_CTRL`` arms the sequencer, which
takes its settings on the next frame start and counts frames from that
frame.

=============== ====================================================
Mode            Frames masked
=============== ====================================================
once            the first frame
every Nth       the first frame and every *N*\ th frame after it
for M frames    the first frame and the *M* - 1 frames after it
=============== ====================================================

The random generator gives each lane *j* its own xorshift32 generator (shifts
13, 17 and 5). It is seeded, when the arm is taken, with ``INJ_SEED`` XOR
(9E3779B9 x (*j* + 1)), or with 1 if that is zero. While random injection is
on, every lane steps once per transmitted word and takes the new state *r*. The symbol is hit when
(*r* >> 8) is below the 24-bit ``INJ_RATE`` and (*r* AND FF) is non-zero,
and it is XORed with (*r* AND FF). A hit on one of the six FAS bytes is
dropped but the step is still taken, so a correctable error rate never costs
frame alignment. The rate per symbol is ``INJ_RATE`` x 255 / 2^32.

A symbol counts as injected when the XOR of its mask byte and its random
value is non-zero, once however many of its bits change. After the last word
of a row, the injector reports the counts of the row's 16 codewords on the
accounting port, one a clock and each in full (0 to 255).

Scrambler and line transmit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scrambled words enter the transmit FIFO (512 words of 128 bits in 4
EBRs) into ``tx_sclk``, then a 128-to-48 gearbox and 12 ODDRX2F outputs. The
forwarded clock is an ODDRX2F that sends 1010 on ``tx_eclk90``, a 300 MHz
edge clock shifted by 90 degrees, so the clock edge leaves centred in the
data eye. ``tx_ready`` is asserted while the FIFO holds fewer than 32 words.
The words that the core still sends after ``tx_ready`` falls are its 6
clocks of pipeline plus the registered ``tx_ready`` and the write-level
update, a few clocks in all. The FIFO therefore stays far below its 512
words, and a word waits less than 1 us in it.

Injection accounting
--------------------

For looped traffic the analyzer accounts for every injected symbol,
codeword by codeword. The injector writes each codeword's count into a table
of 4 frames by 64 codewords, indexed by the transmitted MFAS modulo 4, the
row and the lane, and marks the entry pending. When the decoder reports a
codeword whose row was in frame, the analyzer reads the entry given by its
multiframe counter modulo 4, the row and the lane, clears its pending mark
and classifies it:

============================ ==========================================================
Outcome                      Condition
============================ ==========================================================
matched                      injected count at most 8, not flagged, corrected count equal
expected uncorrectable       injected count above 8 and flagged uncorrectable
mismatched                   any other report, a miscorrection included
not accounted                the injector overwrote the entry while it was still pending
============================ ==========================================================

The matched, expected-uncorrectable, mismatched and not-accounted counters
add the entry's injected count, and each outcome also counts its codewords,
so a line error on a codeword with nothing injected still shows as a
mismatched codeword.
Codewords received out of frame are never read, and their entries end as
not accounted when they are overwritten. The counters are latched by the
snapshot with the others. At every snapshot the injected symbols equal the
sum of the four outcomes and the pending symbols, and once injection has
been off for four frames nothing is pending. The counts are those reported
by the injector, up to 255 for a codeword that a mask hits in every symbol.

The table depth follows from the loop. The injector writes an entry when the
last word of a codeword (row word 254) leaves it. The first word of that row
reaches the decoder after the loop delay T and is reported D = 765 words
later, so the entry is read T + 511 words after it was written. The 16
reports of a row follow on 16 clocks and do not change this. The loop
through the FIFOs, the gearboxes and the cable is under one frame, so the
read comes 511 to 1,531 words after the write, while the entry is overwritten
only 4,080 words after it. The expected miscorrection rate comes from the
model alone.

BIP-8 accounting
~~~~~~~~~~~~~~~~

Injected BIP-8 bits are accounted frame by frame, like injected symbols.
The table holds one more entry per BIP-8 position and frame, 32 in all,
indexed by the transmitted MFAS modulo 4 and the position (0 SM, 1 PM, and
*t* + 1 for TCM\ *t*). Every frame writes every position, a mask of zero
included, so an entry always belongs to the latest frame of its index. The
transmit core keeps no count of its own. It writes the mask applied at each
position, on a strobe of its own, directly after the 16 codeword reports of
the row that carries the position: SM after row 1, TCM6 to TCM4 after row
2, and PM and TCM3 to TCM1 after row 3.

At the report of the last row of frame *k*, when that row was in frame, the
analyzer reads the eight entries of the frame given by its multiframe
counter modulo 4. A position is compared when frames *k* - 2 to *k* were all
received in frame and the position is SM, PM or a level that
``RX_TCM_SELECT`` selected for frame *k*. The received difference of a
position is its BIP-8 byte in frame *k* XOR the BIP-8 computed over frame
*k* - 2.

============================ ==========================================================
Outcome                      Condition
============================ ==========================================================
matched                      compared, and the received difference equals the mask
mismatched                   compared, and the received difference differs from the mask
not compared                 not compared, or overwritten by the transmit core while
                             still pending, or flagged as overwritten by a maintenance
                             signal
============================ ==========================================================

Each outcome adds the number of set bits of the mask. A mismatch also counts
one mismatched position, so a BIP-8 error with no mask set still shows. An
entry that holds no pending mask is classified with a mask of zero. At every
snapshot the injected BIP-8 bits equal the matched, mismatched and
not-compared bits plus the pending bits, and a clear restarts the injected
count at the pending bits. Uncorrectable or miscorrected codewords in the
BIP-8 area of frames *k* - 2 to *k*, and line errors on the BIP-8 byte
itself, show as mismatches.

An entry is written at the end of its row and read with the report of the
frame's last row. For SM, the earliest, that report comes 1,276 + *T* words
after the write, with *T* the loop delay of under one frame, so every entry
is read less than 2,300 words after it is written and is overwritten only
4,080 words after.

Defects and performance monitoring
----------------------------------

The analyzer decides the defects of ITU-T G.798 for the OTU section, the
ODU path and the six tandem-connection levels, as the termination sink
functions of that Recommendation do (clause 13.2 for the OTU, clause 14.2
for the ODU path and clause 14.5 for the tandem connections), and counts the
one-second performance primitives of each. The transmitter can send the ODU
maintenance signals (see "Maintenance signals"), so every defect can be
produced on a looped line. Errored, severely errored and unavailable
seconds (ITU-T G.8201) are derived from the records by the host program.
Each rule below gives the clause that it comes from, and a rule that the
specification chooses itself is marked as its own.

The defects of a trail are decided from the overhead bytes of the frames
that it receives, and the primitives are counted from the same frames and
from the codeword reports of the analyzer. The filters and the interval
accumulators are flops. The counter memory is not used, so the counter
steps of a row keep their schedule.

Trails
~~~~~~

There are eight trails, numbered like the positions of the BIP-8
accounting. SM and PM are always monitored. TCM\ *t* is monitored while
bit *t* - 1 of ``RX_TCM_SELECT`` is set. A trail that is not monitored
reports no defect and no primitive. Its filters, its STAT acceptance and its
runs of bad and good intervals are held in their reset state.

======= ======== ====================================== ================================
Trail   Name     Status byte                            Bits used
======= ======== ====================================== ================================
0       SM       row 1 column 10, byte 9 of frame word  7:4 BEI/BIAE, 3 BDI, 2 IAE
                 0 (ITU-T G.709, clauses 15.7.2.1.3 to
                 15.7.2.1.5)
1       PM       row 3 column 12, byte 11 of frame word 7:4 BEI, 3 BDI, 2:0 STAT
                 510 (clauses 15.8.2.1.3 to 15.8.2.1.5)
*t* + 1 TCM\ *t* as in "Tandem connection monitoring"   7:4 BEI/BIAE, 3 BDI, 2:0 STAT
                 (clause 15.8.2.2)
======= ======== ====================================== ================================

Bit 7 of a byte is the first bit sent, bit 1 in the numbering of ITU-T
G.709. A BEI or BEI/BIAE value of 1 to 8 reports that many BIP-8
violations, the value 1011 reports BIAE at SM and at the tandem-connection
levels, and every other value reports nothing.

Frame step
~~~~~~~~~~

Every filter steps once a frame, in the clock of the report of the frame's
last row, which is the clock in which analyzer counter 15 counts the frame.
It steps only for a counted frame, one received in frame on all its rows. A
frame that is not counted leaves every filter as it is, so a run of
consecutive frames continues over the frames that were not counted (the
specification's own rule). The bytes are taken as decoded, like those of
``TCM_STATUS``. The step of one frame may be pipelined, but the registers
and the records show what these steps give when taken in this order:

1. STAT acceptance at PM and at each monitored level. A STAT value that is
   equal in three consecutive counted frames becomes the accepted STAT
   (ITU-T G.798, clause 8.8). The reset value is 001.
2. SM dIAE.
3. TSF of every trail, from the new defect states.
4. dBDI and dBIAE, held clear by the TSF of step 3 as given under "Trail
   signal fail and holds".
5. The primitives of the frame, counted with the states after steps 1 to 4.

Defects
~~~~~~~

The filters of ITU-T G.798, clause 6.2, are built as the table gives, each
per trail. "Accepted STAT" is the result of the acceptance above.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - Defect
     - Trails
     - Raised, and cleared
     - Rule
   * - dAIS
     - PM, TCM
     - while the accepted STAT is 111
     - G.798, clause 6.2
   * - dOCI
     - PM, TCM
     - while the accepted STAT is 110
     - G.798, clause 6.2
   * - dLCK
     - PM, TCM
     - while the accepted STAT is 101
     - G.798, clause 6.2
   * - dLTC
     - TCM
     - while the accepted STAT is 000
     - G.798, clause 6.2
   * - dIAE
     - TCM
     - while the accepted STAT is 010
     - G.798, clause 6.2
   * - dIAE
     - SM
     - raised after 5 consecutive counted frames with IAE set, cleared after 5
       with it clear
     - G.798, clause 6.2
   * - dBDI
     - all
     - raised after 5 consecutive counted frames with BDI set, cleared after 5
       with it clear
     - G.798, clause 6.2. The hold under TSF is the specification's own.
   * - dBIAE
     - SM, TCM
     - raised after 3 consecutive counted frames with BEI/BIAE 1011, cleared
       after 3 with another value
     - G.798, clause 6.2. The hold under TSF is the specification's own.
   * - dTIM
     - all
     - see "Trace identifier mismatch"
     - G.798, clauses 6.2 and 8.6
   * - dDEG
     - all
     - see "Degraded defect"
     - ITU-T G.806, clause 6.2
   * - dLOS
     - SM
     - while ``rx_line_down`` is asserted
     - the specification's own
   * - dLOF
     - SM
     - while the aligner's LOF alarm is declared
     - G.798, clause 6.2
   * - dLOM
     - SM
     - raised when the multiframe counter has been out of lock for
       ``LOM_CLOCKS`` consecutive clocks, cleared when it has been in lock as
       long
     - the specification's own detector, with the 3 ms of G.798, clause 6.2

``LOM_CLOCKS`` is a parameter of the core, 180,000 clocks (3 ms) like
``LOF_CLOCKS``, so dLOM follows the multiframe counter as LOF follows OOF.
The lock of the multiframe counter is that of "Payload and multiframe
checks" in *Interfaces and registers*. The aligner's LOF and the line-down
signal are taken live. dAIS at SM (the OTU AIS of the generic pattern) is
not detected, and no transmitter of the project sends it.

Trail signal fail and holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trail has a trail signal fail (TSF), the consequent action of ITU-T
G.798, clause 6.3. It is a live combination of the current defect states:

- SM: dLOS, dLOF, dLOM, or dTIM of SM with its TIM action enabled.
- PM: the SM TSF, dAIS, dOCI, dLCK, or dTIM of PM with its action enabled.
- TCM\ *t*: the SM TSF, dAIS, dOCI, dLCK, dLTC, or dTIM with its action
  enabled, and 0 while the level is not monitored.

The TIM action is ``TIM_CTRL`` bit 4, the complement of the TIMActDis of
the Recommendation. Every level is monitored without intruding on the
signal, so the TSF of PM and of each level builds on the SM TSF alone and
not on that of another level.

Two holds are the specification's own rules. They keep a maintenance
signal from being read as a report from the far end (design review DP-1
and DP-2):

- While a trail has TSF, its dBDI and dBIAE are held clear with their runs
  at 0, so after the TSF ends they need a full run of 5 or 3 frames to
  rise. Its far-end errored blocks are not counted either. The status byte
  of ODU-AIS (FF) would otherwise read as BDI set, and those of ODU-OCI (66)
  and ODU-LCK (55) as a BEI of 6 or 5.
- While a trail has dAIS, dOCI, dLCK or dLTC, its dTIM is held at 0, and
  after they have cleared it stays 0 until the first acceptance of the
  trail's trace, which evaluates it. A trace accepted from the pattern of a
  maintenance signal therefore never raises dTIM, and the TSF of the trail
  ends with the maintenance signal.

Trace identifier mismatch
~~~~~~~~~~~~~~~~~~~~~~~~~

dTIM compares the accepted TTI of the trail (see "Trail trace identifiers")
with the expected TTI that the host writes in ``EXP_TTI``, under the mode
of ``TIM_CTRL`` bits 1:0: off, SAPI (TTI bytes 0 to 15), DAPI (bytes 16 to
31), or SAPI and DAPI. All 16 bytes of a compared identifier take part, and
a difference in any of them is a mismatch (ITU-T G.798, clauses 6.2 and
8.6). With the mode off dTIM is 0.

dTIM of a trail is evaluated after each acceptance of its trace, which is
every complete multiframe that leaves the count at 3, so every 64 frames
while the trace is stable. It is also evaluated after each write of the
trail's ``TIM_CTRL``, whatever the value, once the trace has been accepted
since the reset. A write of ``EXP_TTI`` does not evaluate. While dAIS,
dOCI, dLCK or dLTC is present, neither an acceptance nor a write evaluates,
and after they clear a write does not evaluate until the next acceptance,
which does. A level that is not monitored has dTIM at 0 and evaluates
nothing, and once it is monitored again its next acceptance or ``TIM_CTRL``
write evaluates, with no wait left from before.

Evaluations run one trail at a time, the pending trails in turn. An
evaluation takes the accepted TTI and the mode as they are at its start and
reads the compared bytes one a clock, the accepted bytes from the trace
memory in the clocks that the capture leaves free and the expected bytes
from ``EXP_TTI`` as they are when it reads them. A request that arrives
while the trail's own evaluation runs causes one more evaluation after it,
so dTIM always ends by reflecting the latest mode and accepted TTI. A hold
that begins during an evaluation voids its result. The request of an
acceptance is in the clock of the acceptance, and that of a ``TIM_CTRL``
write 2 clocks after its ``reg_valid``. With no other evaluation pending and
the capture idle, dTIM changes in clock *r* + 4 in the mode off, *r* + 19
with SAPI or DAPI and *r* + 35 with both, for a request in clock *r*, so a
``DEFECTS`` read whose ``reg_valid`` falls in that clock or later sees the
result. With all eight trails pending and the capture busy, an evaluation
still completes within 320 clocks of its request.

Performance monitoring interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A period counter in ``core_clk`` closes an interval every ``PM_PERIOD``
clocks. The reset value of ``PM_PERIOD`` is the core parameter
``PM_PERIOD_RESET``, 60,000,000 on the prototype, so an interval is one
second of the core clock, as the one-second filters of ITU-T G.806, clause
6.5, count. An interval runs from the clock of its open, which is the close
of the interval before or the first clock after the core reset, to the
clock before its close. An event in the clock of a close belongs to the
next interval.

An interval is closed by the expiry of the period counter or by a host
close (``PM_CTRL`` bit 0), whichever comes first, and after either the
counter restarts with the current ``PM_PERIOD``. A write of ``PM_PERIOD``
therefore gives the length of the intervals that open after it, and the
running interval keeps its length. A close that falls while the previous
record is written is taken in the clock after that write ends (design
review DP-5), and two closes that fall in one write are taken as one. The
expiry of the period never falls there, because ``PM_PERIOD`` is at least
1,024 clocks and a record takes 16.

Primitives
~~~~~~~~~~

Each interval accumulates the primitives of the table. The near-end and
far-end errored block counts and defect seconds are the primitives of ITU-T
G.806, clause 6.5 (pN_EBC, pF_EBC, pN_DS and pF_DS), with one frame as one
block.

============================== ===============================================================
Primitive                      Counted
============================== ===============================================================
frames                         counted frames, at the report of their last row
corrected symbols, corrected   over the codewords that the lane counters count (row in frame
bits (ones and zeros),         on all its words), at the report of their row, in total over
uncorrectable codewords        the 16 lanes
corrected codewords            as above, codewords with at least one corrected symbol that are
                               not uncorrectable
near-end errored blocks,       counted frames whose BIP-8 compare showed at least one
per trail                      differing bit, by the rule of analyzer counter 13 for SM, of
                               counter 14 for PM and of tandem-connection counter 1 for a
                               level, and not while the trail's own dIAE is present
far-end errored blocks, per    counted frames whose BEI value is 1 to 8, while the trail has
trail                          no TSF
near-end defect second, per    the trail had TSF in at least one clock of the interval
trail
far-end defect second, per     the trail had dBDI in at least one clock of the interval
trail
monitored throughout, per      the trail was monitored in every clock of the interval, always
trail                          1 for SM and PM
============================== ===============================================================

Each event of a frame is counted in the interval in which the report of the
frame's last row is taken, and each event of a codeword in the interval of
its row's report. A level is counted only for a frame whose word 0 left the
decoder bank while ``RX_TCM_SELECT`` selected it, as the tandem-connection
counters are.

The near-end errored blocks of SM are not counted while SM has dIAE, and
those of a level not while that level has dIAE, because the far end has
reported an alignment error that makes the BIP-8 meaningless (ITU-T G.709,
clause 15.7.2.1.5). Those of PM are always counted, because the path has no
IAE. Each trail is suppressed by its own dIAE alone (design review DP-3).
The far-end errored blocks are not counted under TSF, as "Trail signal fail
and holds" gives.

Records
~~~~~~~

At a close the accumulators are copied into a record of 16 words and
restart for the next interval in the same clock. The record carries its
interval number and the count of row reports taken before the close, the
count that ``SNAP_RX_ROWS`` latches, so a testbench places it in the stream
as it places a snapshot. Records are written one word a clock into a ring
of 64 records in a 1,024 x 32 SRAM behind the SRAM cell, and
``PM_SECONDS`` counts the records written. The ring holds a minute of
one-second records, so a host that reads once a second has 63 seconds of
slack before it loses a record. The layout, the write timing and the read
sequence by which the host tells intact records from lost ones are given
in *Interfaces and registers*, "Interval records".

Widths and saturation
~~~~~~~~~~~~~~~~~~~~~

The widths follow from the longest interval, which is the core parameter
``PM_PERIOD_LONGEST`` (*L* clocks) and the upper bound of ``PM_PERIOD``. On
the prototype it is 66,845,700 clocks, which is 65,535 x 1,020 (1.114 s at
60 MHz). A frame has 1,020 words and a row 255, and at most one word moves
a clock, so the last-row reports of two frames are at least 1,020 clocks
apart and two row reports at least 255. An interval therefore holds at most
*F* = floor(*L* / 1,020) counted frames and *R* = floor(*L* / 255) row
reports. A field that must hold a count up to *x* is bits(*x*) = ceil(log2(*x*
+ 1)) wide, which the RTL writes as ``$clog2(x + 1)``. The codeword, symbol
and bit counts are *R* times a power of two (16, 128 and 1,024), so their
widths are bits(*R*) plus 4, 7 and 10. The frame and errored block counts
and DEGTHR are never narrower than 16 bits, so that a slower core clock
keeps the prototype's layout.

============================== ================== =========== ============= ==============
Field                          Most in one        Bits        *L* =         *L* =
                               interval                       66,845,700    400,000,000
============================== ================== =========== ============= ==============
``PM_PERIOD``, period counter  *L*                bits(*L*)   26            29
frames                         *F*                bits(*F*),  16 (65,535)   19 (392,156)
                                                  at least 16
near-end and far-end errored   one a frame, *F*   as frames   16            19
blocks, DEGTHR
corrected and uncorrectable    16 a row, 16\ *R*  bits(*R*)   22            25
codewords                                         + 4         (4,194,240)   (25,098,032)
corrected symbols              8 a codeword,      bits(*R*)   25            28
                               128\ *R*           + 7         (33,553,920)  (200,784,256)
corrected bits                 64 a codeword,     bits(*R*)   28            31
                               1,024\ *R*         + 10        (268,431,360) (1,606,274,048)
============================== ================== =========== ============= ==============

Every field saturates at its all-ones value rather than wrapping. Within
the range of ``PM_PERIOD`` no count exceeds its field, so saturation never
changes a record. A close deferred past a record write lengthens only an
interval of at most 17 clocks (33 with the 32-word records below). The
shortest period, 1,024 clocks, keeps the expiry of the period clear of a
record write.

Another core clock
~~~~~~~~~~~~~~~~~~

The clock counts of the core are parameters of ``otn_core``. At another
core clock ``PM_PERIOD_RESET`` is one second of that clock, ``LOF_CLOCKS``
and ``LOM_CLOCKS`` are 3 ms of it, and ``PM_PERIOD_LONGEST`` is at least
``PM_PERIOD_RESET``. At a 400 MHz core clock they are 400,000,000,
1,200,000, 1,200,000 and 400,000,000. ``otn_core`` passes
``PM_PERIOD_LONGEST`` to ``rx_pm`` and ``rx_registers``, which derive every
width of the table, the range of ``PM_PERIOD`` and the record layout from
it. No other width of the interval logic depends on the core clock.
Interval numbers, row stamps and ``PM_SECONDS`` are 32 bits and wrap at any
clock.

While *F* is at most 65,535 (*L* up to 66,846,719) the registers and the
records keep the prototype's layout exactly, with narrower fields where *L*
is smaller. A longer period changes the layout as follows, with *B* =
bits(*F*) (19 at 400 MHz):

* ``PM_PERIOD`` holds bits(*L*) bits (28:0 at 400 MHz), and a write of
  1,024 to *L* is taken.
* ``DEG_CTRL`` holds DEGTHR in bits *B* - 1 to 0 and DEGM in bits *B* + 3
  to *B* (18:0 and 22:19, reset value 0x00380000).
* Record word 2 holds the frames in bits *B* - 1 to 0 and the host-close
  flag in bit *B* (bit 19). Words 3 to 6 keep their places with the wider
  fields of the table.
* The two errored block counts of a trail no longer fit one word, so a
  record is 32 words. Word 8 + *p* holds the near-end count of trail *p*,
  word 16 + *p* its far-end count, and words 24 to 31 read 0.
* The ring holds 64 records in a 2,048 x 32 SRAM. Slot *s* word *w* is at
  0x01400 + 32\ *s* + *w* for slots 0 to 31 and at 0x01C00 + 32(\ *s* -
  32) + *w* for slots 32 to 63, so ``PM_RECORD`` covers 0x01400 to 0x017FF
  and 0x01C00 to 0x01FFF and the measurement registers keep 0x01800 to
  0x018FF. A record is written in clocks *c* + 1 to *c* + 32, ``PM_SECONDS``
  increments in *c* + 32, and a close that falls in the write is taken in
  *c* + 33.

The corrected bits must fit their 32-bit word, so *L* is at most
1,069,547,519 (255 x 2^22 - 1, a little over one second at 1 GHz).
``PM_PERIOD_RESET`` must lie within 1,024 to *L*. A build outside these
limits stops at elaboration, because ``rx_pm`` then instantiates the
undefined module ``pm_period_parameters_out_of_range``.

``otnctl`` assumes the prototype's layout. Its register table and its
record decoder are those of *L* = 66,845,700, and it reads no width from
the hardware. A core built with another ``PM_PERIOD_LONGEST`` needs the
``PM_PERIOD``, ``DEG_CTRL`` and ``PM_RECORD`` entries of the register table
and the record decoder of the program changed to the layout above, and
``otnctl`` does not detect the difference.

Degraded defect
~~~~~~~~~~~~~~~

dDEG follows the burst rule of ITU-T G.806, clause 6.2, with the threshold
given as a number of errored blocks. It is evaluated per trail at each
close, from the record just closed. An interval in which the trail was not
monitored throughout, or that has a near-end defect second, counts as
neither bad nor good and leaves both runs as they are (the specification's
own rule). Any other interval is bad when its near-end errored blocks reach
DEGTHR and good otherwise. dDEG is raised after DEGM consecutive bad
intervals and cleared after DEGM consecutive good ones. DEGTHR and DEGM are
``DEG_CTRL`` bits 15:0 and 19:16, and a write is used from the next close
on without resetting the runs. With DEGTHR at 0, which is its reset value,
dDEG is disabled and held at 0 with both runs at 0 (the specification's own
rule). A trail that is not monitored has dDEG at 0 and both runs at 0.

Delay, disruption and protection measurements
---------------------------------------------

The receive side of the core measures the ODU delay of ITU-T G.709 on PM
and the six TCM levels, the service disruption time, the APS/PCC channel
and the receive frequency, and keeps a time-stamped log of defect changes,
APS/PCC changes and disruptions. The transmit side sends the DM bits and
APS/PCC values that these functions need. All of it is in ``rx_measure``
and runs on ``core_clk``. It reads the receive stream, the analyzer's frame
decisions and defects, the aligner, the payload checker and two levels from
the shell, so it adds no clock crossing. The registers are given in
*Interfaces and registers*, "Measurement registers".

Time base
~~~~~~~~~

``TIME`` is a 48-bit count of ``core_clk`` cycles. It is 0 in the first
clock after the core reset ends and increases by one every clock, so it
wraps after 2^48 clocks (54.3 days). Every stamp of this section is a value
of ``TIME``, and a difference of two stamps is a time in core clocks of
16.67 ns. A host read takes all 48 bits in one clock into a holding
register.

Delay measurement
~~~~~~~~~~~~~~~~~

The PM&TCM byte (row 2, column 3, byte 2 of frame word 255, bits 111:104 of
the word) carries DMp and DMt1 to DMt6 (ITU-T G.709, clauses 15.8.2.1 and
15.8.2.2, which place DMp in bit 7 of the byte and DMt\ *i* in bit *i*, bit
1 first). Bit 8 of the byte is reserved and always comes from the
template.

===== ======== ============= ============= =================
Trail Field    G.709 bit     Bit of byte   Bit of word 255
===== ======== ============= ============= =================
1     DMp      7             1             105
2     DMt1     1             7             111
3     DMt2     2             6             110
4     DMt3     3             5             109
5     DMt4     4             4             108
6     DMt5     5             3             107
7     DMt6     6             2             106
===== ======== ============= ============= =================

Each trail's bit is sent from one of three sources, chosen by ``DM_MODE``:
the template (off), a generated bit (originator) or the received bit of
the same trail (responder, the far-end loop-back of G.709).
``rx_measure`` drives ``dm_override`` and ``dm_value`` to the transmit
core, with bit *p* - 1 for trail *p*. The frame generator samples both when
it builds frame word 255 of each frame and puts ``dm_value`` into the bits
of the trails with ``dm_override`` set, unless the frame carries a
maintenance signal, which replaces the whole byte with its pattern. A
trail in template mode has ``dm_override`` clear. The generated bit of a
trail is 0 after reset and is inverted only by an accepted start, and it
keeps its new value after the measurement, as G.709, clause 15.8.2.1.6,
asks.

Taken frames
^^^^^^^^^^^^

The DM bit of trail *p* is taken from a frame only when all of these hold,
and such a frame is called taken at trail *p*:

- the frame was received in frame on all its rows (a frame that analyzer
  counter 15 counts);
- trail *p* has no TSF after the frame's step;
- the frame's own STAT at trail *p*, as received, is not a maintenance
  signal: not 111, 110 or 101, and at a TCM level not 000. The STAT of
  trail 1 is the PM STAT.

The bits are taken from frame word 255 as decoded. A frame is decided in
its decision clock, the clock after the report of its last row, in which
the TSF after the frame's step is known. Every frame period at the decoder
output has a decision clock, out of frame and fill words included. The DM
bit, STAT and BDI of a taken frame are those of the frame itself, not
accepted values, so the measurement reacts to the first frame that carries
an inversion.

For each trail the core keeps the bits of the last three frames taken.
``DM_BITS`` shows the bit of the last one and whether the loop is closed,
which is when three frames have been taken since the reset and all three
carried the bit that the trail now offers.

Originator
^^^^^^^^^^

A start request names a trail, and it is evaluated in one clock against
the state of that clock. It is refused, and changes nothing but
``DM_STATUS`` bits 7:1, when the trail is 0, when the trail is not in
originator mode or the frame being sent carries a maintenance signal, when
a measurement is already running, or when the trail's loop is not closed.
The loop-open refusal keeps a measurement from ending on a bit that was
never inverted (design review DM-1). A far end that does not loop the bit back, and an earlier inversion
still on its way back, both leave the loop open, so neither can end a
measurement early with a false delay. The host waits for the loop to close,
which takes three frames after the bit has come back.

An accepted start sets the measurement running. Frame *F* is the first
frame whose word 0 leaves the frame generator in a clock after the start
was accepted, and its clock *s* is the transmit stamp. The generated bit of
the trail is inverted from clock *s* on, so *F* is the first frame sent
with the new value. Only frame periods whose word 0 enters the decoder bank
in a clock after *s* take part in the measurement. The measurement ends
with a result at the decision of the third of three consecutive frames
taken with the new value, among those frame periods. Frame *R*, the first
of the three, gives the receive stamp *e*, which is the clock in which its
word 0 entered the decoder bank (``feed_valid`` with ``frame_start``). The
stamp is taken at the decoder input and carried with the frame to its
decision, because the decoders hold the frame for a fixed 765 words, which
is a fixed time only at one far-end rate (design review DM-3).

================ ================================================================
Result           Value
================ ================================================================
``DM_DELAY``     *e* - *s* in core clocks, saturating at 2^32 - 1
``DM_FRAMES``    frame periods whose word 0 entered the decoder bank in clocks
                 *s* + 1 to *e*, frame *R* included
================ ================================================================

``DM_FRAMES`` is therefore at least 1, and a loop shorter than a frame
reads 1. A taken frame with the old value between the stamps restarts the
count of three, so a single errored DM bit delays the end by a frame but
does not falsify it.

A measurement ends without a result in these cases (design review DM-2),
with the status bit given:

============================================================ ===========================
Case                                                         Ending
============================================================ ===========================
a frame period that takes part is not taken at the trail, or ended invalid (bit 2), in
is taken with the BDI bit of its status byte set at the      its decision clock
trail
``tx_line_break`` in any clock while the measurement runs    ended invalid (bit 2), in
(transmit line reset or transmit gearbox underflow)          that clock
a ``DM_MODE`` write that takes the running trail out of      ended invalid (bit 2), in
originator mode                                              the clock of the write
a frame whose word 0 leaves the generator with a             aborted (bit 7), in that
maintenance signal, frame *F* included                       clock
the ``DM_TIMEOUT``-th frame after *F* leaves the generator   timed out (bit 3), in that
with no other ending                                         clock
============================================================ ===========================

When two endings fall in one clock, the first in the order aborted, ended
invalid, result, timed out is taken, and exactly one status bit is set.
``DM_TIMEOUT`` counts transmitted frames, so the time-out is
``DM_TIMEOUT`` x 1,088 clocks whatever the far end does, and the reset
value of 6,000 frames is 108.8 ms. A cable pull, a receive line restart
or a received maintenance signal during a measurement makes at least one
frame period that takes part not taken, so an outage is never reported as
a delay.

Responder
^^^^^^^^^

A trail in responder mode offers the DM bit of the last frame taken at the
trail, as received, from that frame's decision clock on, and 0 until a
frame has been taken since the reset. Because it echoes the raw bit and not
a filtered one, one errored frame toggles the echoed bit for a single frame,
which the far end's rule of three consecutive frames rejects, and a
genuine inversion is echoed one frame sooner than a filter would allow.

Latencies of the measurement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``DM_DELAY`` is the line round trip plus the fixed parts of the prototype
between the transmit stamp and the transmit pins and between the receive
pins and the receive stamp, plus, with a far-end responder, its loop-back
time. The figures below are counted from the RTL and from the testbench's
models of ``IDDRX2F`` and ``ODDRX2F``. A silicon ``IDDRX2F`` or
``ODDRX2F`` may take a ``*_sclk`` cycle more or less than the model, which
is an assumed figure. A clock is a ``core_clk`` cycle, 16.67 ns, a
``*_sclk`` cycle is 0.4 clock and a core word at the nominal rate is 16/15
clock.

=========================================== ============================================== ==============
Part                                        Counted                                        Clocks
=========================================== ============================================== ==============
transmit core, stamp to ``tx_data``         encoders 1, injector 2, scrambler 1            4
transmit FIFO                               18 to 41 words ahead of word 0 (*Clock and     19.2 to 43.7
                                            reset plan*, "Transmit ready"), each 16/15
gearbox and pins                            0 to 1 word held in the gearbox, then the      2.0 to 3.5
                                            FIFO read, the EBR output register, the
                                            gearbox output, the lane register and
                                            ``ODDRX2F``, 5 to 6 ``tx_sclk``
transmit, stamp to the first FAS bit on     sum                                            25 to 52
the transmit pins (*T*\ :sub:`tx`)
receive pins to the line word               ``IDDRX2F`` 1 to 1.25 ``rx_sclk``, deskew 1    0.8 to 1.6
                                            ``rx_sclk`` and 0 to 7 UI
aligned word 0 complete                     the rest of the input word after the one that  1.5 to 2.9
                                            holds the first FAS bit, 128 to 255 bits, up
                                            to 47 bits more to the end of its line word,
                                            and the gearbox output register
receive FIFO                                write, two-flop Gray synchronizer, empty       4 to 6
                                            flag, read
aligner and descrambler                     *P* = 6 and 1                                  7
receive, first FAS bit on the receive pins  sum                                            13 to 18
to the receive stamp (*T*\ :sub:`rx`)
=========================================== ============================================== ==============

With a loop cable, or a far end that loops the line back bit for bit, the
line round trip is ``DM_DELAY`` - *T*\ :sub:`tx` - *T*\ :sub:`rx`,
``DM_DELAY`` - 54 clocks with an uncertainty of 16 clocks (0.27 us)
either way, nearly all of it the fill of the transmit FIFO. The receive
part is counted in ``rx_sclk`` at the nominal rate and changes by less
than a clock at 6.5 % fast, so the result does not depend on the far-end
rate (design review DM-3). The host converts the result to the line round
trip only for a loop with no responder. With a far-end responder it reports
the round trip of G.709, which includes the far end's loop-back time.

As a responder, the prototype echoes a DM bit that arrives on its receive
pins onto its transmit pins after *T*\ :sub:`rx`, the 1,275 received words
from frame word 255 to the frame's last-row report, 5 clocks of decoder
bank, decision and register, a wait of 0 to 1,020 transmitted words until the
generator builds its next frame word 255, and *T*\ :sub:`tx` for that
word (design review DM-4).

======================== ======================= =======================
Far end                  Loop-back, shortest     Loop-back, longest
======================== ======================= =======================
nominal rate             1,403 clocks, 23.4 us   2,523 clocks, 42.1 us
6.5 % fast               1,320 clocks, 22.0 us   2,440 clocks, 40.7 us
======================== ======================= =======================

The 1,275 received words take 1,360 clocks at the nominal rate and 1,277
at 6.5 % fast, and the wait for the generator is 0 to 1,088 clocks. The
spread of 1,120 clocks comes from the phase of the local frame against the
received one, which the originator cannot know, so a result measured
against this prototype as a responder is the G.709 round trip and not the
line's.

Service disruption time
~~~~~~~~~~~~~~~~~~~~~~~

One disruption monitor watches the OR of the sources that ``SDT_SOURCE``
selects. Each source is a level in ``core_clk``:

====== ======== =====================================================================
Bit    Source   Asserted
====== ======== =====================================================================
0      LOS      while ``rx_line_down`` is asserted
1      OOF      while the aligner is out of frame (``CORE_STATUS`` bit 1)
2      LOF      while the aligner's LOF alarm is declared
3      TSF      while any monitored trail has a TSF term other than dLOF and dLOM:
                dLOS, dTIM of SM with its action, or at PM or a monitored TCM level
                dAIS, dOCI, dLCK, dLTC or dTIM with its action
4      payload  while the PRBS-31 checker is out of lock, and in each clock in which
                it counts a payload bit error
====== ======== =====================================================================

The TSF source leaves out dLOF and dLOM, which clear 3 ms after the signal
returns. The OOF source covers the same loss without that tail, so a cable
pull is not lengthened by 3 ms (design review SD-1). The payload source
needs a PRBS-31 payload from the far end (``TX_CTRL`` bit 0 on a loop).
Against the trace tap, the checker's lock state after a payload word holds
from the clock in which that word is on ``tap_data``, and a bit error in
the word asserts the payload source in the clock after it.

A disruption starts in the first clock *c*\ :sub:`0` in which a selected
source is asserted. It ends in the last clock *c*\ :sub:`1` in which one
was asserted, once every selected source has stayed clear for
``SDT_SEPARATION`` consecutive clocks after it, so hits separated by fewer
clear clocks than that make one disruption. The end is declared in clock
*c*\ :sub:`1` + ``SDT_SEPARATION``, with the value of ``SDT_SEPARATION``
of that clock, and the duration is *c*\ :sub:`1` + 1 - *c*\ :sub:`0`
clocks, so a hit of one clock lasts 1. At the declaration the live count
increases by one, the duration becomes the last, enters the shortest and
the longest and is added to the total. Every duration is 48 bits of core
clocks like ``TIME``, so a pull of any length is measured (design review
SD-2). The snapshot copies the live results in one clock, so the host
reads the five values of one instant.

Each disruption writes two log entries: a start stamped *c*\ :sub:`0` with
the sources asserted in that clock, and an end stamped *c*\ :sub:`1` + 1
with the count after it, raised at the declaration. The end's stamp minus
the start's is the duration. The end entry is written ``SDT_SEPARATION``
clocks after its stamp, so entries of other sources written in between have
later stamps, and the log is in order of writing, not of stamps.

The offset of each source against a cable pull of *P* clocks (the far-end
clock absent at the receive pins for *P* clocks) follows from the
clock-loss monitor and the aligner. LOS is declared 120 clocks after the
last change of the presence count and released about 7,122 clocks after
the clock returns (6,000 steady clocks, 1,024 of ``LOAD``, 32 of the
sequence and 64 of settling, and the two-flop sample). The aligner goes out
of frame with ``rx_line_down`` and is in frame again at the second FAS
after the release, one to two frames later. The figures are for the
nominal far-end rate, with a separation shorter than the gaps between the
sources' own hits.

============ ================================ ==========================================
Source       Duration                         Remark
============ ================================ ==========================================
LOS          *P* + 7,000 clocks (116.7 us),   the monitor's own timing, in core clocks
             within 5 clocks
OOF          *P* + 8,100 to *P* + 9,200       the first FAS after the release falls
             clocks (135 to 153 us)           anywhere in a frame
LOF          as OOF, stamped 180,000 clocks   none when OOF lasts under 3 ms
             later
TSF          as LOS                           dLOS is the only term a pull raises
payload      as OOF, within 5 clocks,         the checker relocks on the second
             stamped 816 clocks later         payload word of the first frame in frame
============ ================================ ==========================================

An ODU-AIS of *N* frames at the TSF source gives a disruption of *N* frame
periods within a frame, from the step of the third AIS frame, when dAIS is
accepted, to the step of the third frame after the signal.

APS/PCC
~~~~~~~

The APS/PCC channel is the four bytes of row 4, columns 5 to 8 (ITU-T
G.709, clause 15.8.2.4), bytes 4 to 7 of frame word 765. The frame's MFAS
bits 6 to 8, which are its MFAS modulo 8, give the connection monitoring
level that the four bytes of that frame belong to (G.709, Table 15-8):

===== =====================================
Level Connection monitoring level
===== =====================================
0     ODU path
1-6   TCM1 to TCM6
7     ODU server layer trail (SNC/I)
===== =====================================

On receive the level of a frame is the analyzer's multiframe counter of the
frame modulo 8, the position that the trail traces use, so a single
corrupted MFAS byte neither moves a value to another level nor breaks a
run. A frame qualifies when it was received in frame on all its rows, SM
has no TSF after the frame's step, PM has no dAIS, dOCI or dLCK, and the
frame's own PM STAT is not 111, 110 or 101. For each level the core keeps
the value of its last qualifying frame and a run count. A qualifying frame
of level *l* with the same value as the last one adds one to the run, and
one with another value starts a run of 1. A frame of level *l* that does
not qualify sets the run of level *l* to 0. The run stops at 3, and
every qualifying frame with the run at 3 accepts its value (the acceptance of three consecutive equal receptions of
ITU-T G.873.1, clause 8.2), in the frame's decision clock. An accepted
value that differs from the one before sets the level's ``APS_CHANGE`` bit
and writes a log entry. The first acceptance after reset compares with 0.
A new value is therefore accepted with the third frame of its level that
carries it, which is the 17th to 24th frame sent after the write takes
effect (0.31 to 0.44 ms).

While SM has TSF or PM has dAIS, dOCI or dLCK, no frame qualifies, so every
level keeps its accepted value (the hold of ``APS_STATUS`` bits 15:8) and
needs three frames of its level after the hold to accept again. A hold, and
a frame period received out of frame, set the run of every level to 0. This
happens in the first clock in which ``APS_STATUS`` shows the hold, before a
frame decided in that clock counts, and in the decision clock of every
frame period that was not in frame on all its rows or has the hold after
its step. A hold that starts and ends between two decisions therefore
counts as well, and the frame whose step ends a hold is the first that can
qualify. The frame periods of a line down are decided at level 7, as their
fill words give it, and those received out of frame while the aligner
re-acquires at whatever level the stream carries. A maintenance signal
replaces the four bytes with its pattern, which the hold and the STAT check
together keep from being accepted.

On transmit, a frame of level *l* carries ``APS_TX`` of level *l* when bit
*l* of ``APS_TX_ENABLE`` is set, and the template bytes otherwise. Both are
sampled at the frame's word 0 like the other transmit controls, so the four
bytes of one frame never mix an old and a new value, and a maintenance
signal replaces them with the rest of the ODU overhead.

Event log
~~~~~~~~~

The log is a ring of 512 entries of 88 bits in three 512 x 36 SRAM cells
(``cell_sram_2p``). An entry holds its stamp, its type, its source (a trail
or a level) and 32 bits of data, as *Interfaces and registers*, "Event
log", lays out.

============================= ===================================== ==================================
Event                         Raised                                Stamp
============================= ===================================== ==================================
defect change, trail *p*      a change of any of bits 12:0 of the   the first clock in which the new
                              trail's ``DEFECTS`` word              word is on the core's defect
                                                                    signals
APS/PCC change, level *l*     an accepted value that differs from   the frame's decision clock
                              the one before
disruption start              a disruption starts                   *c*\ :sub:`0`
disruption end                a disruption end is declared          *c*\ :sub:`1` + 1
============================= ===================================== ==================================

Every source has one pending entry, eight for the trails, eight for the
levels and two for the disruption monitor, one for its start and one for
its end, 18 in all. An event fills its source's pending entry with the
stamp and the data. An event that finds its own entry still pending
replaces the data, keeps the first stamp and sets the merged bit, and
``EVENT_STATUS`` counts the merge, so no change is lost without a mark. A
writer drains the pending entries into the ring, one a clock, in a fixed
priority: disruption start, disruption end, trails 0 to 7, levels 0 to 7.
An entry raised in a clock can be written in the next clock at the
earliest. The start of a disruption is therefore written before its end,
and 18 entries raised in one clock are all written within 18 clocks.

``EVENT_COUNT`` counts the entries written, and the host reads the ring by
the sequence of *Interfaces and registers*, counting an entry overwritten
in between, or more than 512 behind, as lost.

Receive frequency
~~~~~~~~~~~~~~~~~

The clock-presence Gray count of ``rx_sclk`` arrives in ``core_clk``
through the shell's two flops (``rx_clock_gray``). The core converts each
sample to binary and adds, every clock, the difference from the sample
before, modulo 16, to an accumulator. The far-end clock advances the count
by about 2.5 a clock, and a 4-bit count resolves up to 15, so no cycle is
lost. A gate is 2^n clocks with *n* from ``FREQ_GATE``. Gates run back to
back from the first clock after the core reset, and at the end of each the
accumulator goes into ``FREQ_COUNT`` and restarts. A gate that saw
``rx_line_down`` in any of its clocks sets ``FREQ_STATUS`` bit 0, and its
count does not describe a running far end. The count is exact to one cycle
at either end of the gate.

The far end's rates follow from the count. The local oscillator sets
``core_clk``, 60 MHz nominal, and its tolerance of 100 ppm is an assumed
figure that enters every result one for one.

==================================== ========================================================
Quantity                             Value
==================================== ========================================================
``rx_sclk``                          ``FREQ_COUNT`` x 60 MHz / 2^n
line rate                            48 bits a cycle, ``FREQ_COUNT`` x 2,880 Mb/s / 2^n
                                     (600 Mb/s a lane is 4 bits a cycle)
offset from the nominal 150 MHz      (``FREQ_COUNT`` / (2.5 x 2^n) - 1) x 10^6 ppm
nominal count                        2.5 x 2^n: 167,772,160 at *n* = 26, 40,960 at *n* = 14
one count                            0.006 ppm at *n* = 26 (1.118 s), 24.4 ppm at *n* = 14
                                     (273 us)
largest count                        2.5 x 2^30 at 6.7 % fast is 2,864,000,000, below 2^32
==================================== ========================================================

At *n* = 14, which the top-level testbench uses, 200 ppm is 8.2 counts, so
the stated rates of -200, 0 and +200 ppm and 6.5 % fast are told apart with
a margin of several counts against the one-count uncertainty (design
review FQ-1). A count above 2^32 - 1 saturates, which only a far end more
than 1.6 times the nominal rate at *n* = 30 can cause.

Trace capture
-------------

The trace taps the decoder output. Each entry is 144 bits, the 128 data bits
and one corrected flag per byte, and the ring holds 6,144 entries in 48 EBRs
(12 banks of 4 at 512 x 36). Six frames are 6,120 words, so the ring keeps
six frames with 24 entries to spare. The write data fans out to all 48 EBRs
through a replicated register tree, one branch per EBR column.

Once armed by ``TRACE_CTRL`` bit 0, the ring is written with every valid tap
word from entry 0 on. The first trigger after the arm, on loss of frame
(``lof_tag``) or on an uncorrectable codeword (``tap_uncorrectable``), each
enabled by its bit of ``TRACE_CTRL``, or from the host, lets the ring run
for ``TRACE_POST`` more words and then stops it. The trigger events travel
as tags with their words, so the entry of the trigger is the word that
caused it. With the default of 3,060 the ring keeps three frames after the
trigger word and three before it. ``TRACE_STATUS`` gives the cause, and
``TRACE_TRIGGER``, ``TRACE_WRITE`` and ``TRACE_FRAME`` give the entries of
the trigger word, of the next word to be written and of the last eight frame
starts. The host reads the ring through the bridge once it has stopped.

Ethernet and register bridge
----------------------------

The MAC runs 1000BASE-T RGMII only, at 125 MHz DDR, with CRC-32 and no pause
frames. Register access uses raw Ethernet frames with the EtherType 88B5
addressed to the prototype's MAC address. The bridge carries each request
into ``core_clk`` by a four-phase request and acknowledge handshake, with the
address and data held stable, and drives the register port of the shell's
router. An MDIO master with MDC at most 2.5 MHz reaches the PHY. The host
protocol is specified in "Host protocol" below.

Latencies
---------

The receive units are driven by ``valid`` and never stall, so their delays
are counted in words. In a unit with latency D words and P clocks, every
output valid is an input valid delayed by exactly P clocks, and the word
that it carries is the word of the input valid D words earlier. A unit with
no storage has D = 0.

============================== ========== ============== ========================================
Unit                           D (words)  P (clocks)     Notes
============================== ========== ============== ========================================
frame aligner                  1          6              in frame, and counting only the words
                                                         that it does not drop
descrambler                    0          1              ``otn_scrambler``
overhead extract               0          0              taps the stream
decoder lane                   765        2              three codewords
decoder bank                   765        3              input register beside each lane
trace tap                      0          1              ``tap_*`` against the bank output
transmit core                  0          6              ``tx_ready`` to ``tx_valid`` (P_tx)
============================== ========== ============== ========================================

The aligner holds one word, because a frame word at a non-zero bit offset
ends in the next input word. The output that follows an input valid by 6
clocks carries the 128 bits that begin at the frame's bit offset in the
input word before it.

On the transmit side the *n*-th word on ``tx_data`` after reset (from 0) is
word *n* mod 1,020 of frame *n* div 1,020, whose MFAS is (*n* div 1,020) mod
256. ``tx_valid`` is ``tx_ready`` delayed by exactly 6 clocks, which the
transmit FIFO's high mark allows for. The accounting report of lane 0 of a
row comes in the clock in which the last word of that row is on ``tx_data``.

The FIFOs, the gearboxes and the cable have no fixed latency. The loop from
``tx_data`` back to ``rx_data`` is under one frame, and the accounting
above depends only on that bound and on the MFAS. The bounds that the delay
measurement needs from the FIFOs and gearboxes are derived in "Latencies of
the measurement".

Every register request is answered well within the router's time-out. The
longest wait is the read of a TTI word. A counter read never waits for the
analyzer's row update, because the host reads the snapshot copy, which the
row update does not use, and a template or mask write waits at most one
clock for the transmit chain's read of that word. The latency of every
request is given with the core's register port in *Interfaces and
registers*.

Memories and start-up
---------------------

Every SRAM of the ASIC powers up with random contents, and the ASIC model
starts at X. No SRAM content is ever assumed from power-up or kept across a
reset.

* The decoder lanes hold no GF table, so they have nothing to load. A lane
  asserts ``ready`` on the first clock after reset and the bank on the
  second. A table added later must be written by a sequencer after reset
  before ``ready``, in under 1,020 clocks, because the aligner needs two FAS
  matches 1,020 words apart to declare in frame. Until ``ready`` a lane
  ignores its input.
* The decoder's symbol buffer is read only where it has been written. The
  words that leave before the first codeword has passed through it are
  forced to zero.
* The analyzer zeroes its counter memories with a sequencer after reset.
  ``CORE_STATUS`` bit 4 stays set until the snapshot copy is zeroed (512
  clocks), and a read of a counter before then returns 0. The second page
  of the counter banks, which holds the tandem-connection and BIP-8
  accounting counters, is zeroed in the 64 clocks after that, long before
  the first row report, which cannot come before 765 words have left the
  decoders. A snapshot or clear requested before then is taken after it.
* The accounting table keeps the pending mark of each entry in a ninth bit
  beside its count. A sequencer zeroes the table after reset, two entries a
  clock on its two ports, in 144 clocks. The injector reports its first row
  no earlier than 260 clocks after the reset, and the receive side reads the
  table only after the decoders have filled.
* The overhead template and the injector masks are read only after the host
  has enabled them (``TX_CTRL`` bit 2, ``INJ_CTRL``). A reset clears the
  enables. After power-up the host writes every word of a memory before it
  enables it, because a mask is applied to every word of a frame.
* Trace entries not written since the ring was started read as undefined
  values.
* The banks of the trail trace memories are compared and read only once
  they have been written, and an accepted TTI reads 0 until the first
  acceptance, for the tandem-connection traces as for SM and PM.
* ``EXP_TTI`` is undefined after power-up and after a core reset. A reset
  sets every TIM mode to off, so the memory is never compared before the
  host has written it and set a mode again.
* The record ring is undefined after power-up and after a core reset. The
  host reads a slot only once ``PM_SECONDS`` shows that its record has been
  written.
* The event log is undefined after power-up and after a core reset, and the
  host reads a slot only once ``EVENT_COUNT`` shows that its entry has been
  written. A log write to the slot that a host read reads in the same clock
  waits a clock, so no address is read and written in one clock.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously by a two-flop synchronizer in its own clock. A reset that
crosses into a domain whose clock keeps running (``core_clk``, ``tx_sclk``,
``mac_clk``) is asserted there through a synchronizer as well and applied
synchronously, and its source holds it asserted until the far side has seen
it. This keeps a reset edge from arriving asynchronously in logic that is
not itself in reset. Only the domains whose clock can stop (``rx_sclk`` and
``rgmii_rxc``) take a crossing reset asynchronously. Every two-sided
structure (each asynchronous FIFO and the bridge handshake) takes the reset
of either side into both halves, and neither side transfers until both are
out of reset.

No port accepts a transfer while the logic behind it is in reset. The
receive side has no back-pressure, so words that the receive FIFO offers
while the core is in reset are discarded, as out-of-frame words would be. A
register request in the first ``core_clk`` clock after a reset ends is
accepted and answered with the reset values.

The PLLs are started after the 25 MHz oscillator has run for 1,024 clocks
with the reset button up, and the power-on reset is released once both have
locked. It is carried into every domain through that domain's own
synchronizer. The line and core resets come from the shell in ``core_clk``
and are carried by reset crossings that follow the rule above. Where the
table names a register, the host can assert that reset alone, and the
testbench can assert any of them alone at its synchronizer input. The table
gives the effect of each reset asserted alone in the middle of traffic.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Asserted by
     - Effect of this reset alone
   * - power-on
     - power-up, loss of PLL lock, reset button
     - Every domain is reset, the clock-presence counter included, and every
       memory is undefined.
   * - shell ``core_clk``
     - power-on
     - The shell registers, the router, the line controls, the clock-loss
       monitor, the LEDs and the trace return to their reset values. Every
       reset below is asserted with it, the receive line included, whose
       deskew settings return to 0.
   * - ``otn_core``
     - shell ``core_clk`` reset, ``RESET_CTRL`` bit 0 (16 clocks)
     - The aligner is OOF, the analyzer zeroes its counters (512 clocks)
       and its snapshot position, and the transmit chain restarts at MFAS 0
       with the template, the injector and the maintenance signals
       disabled. Every defect, filter and interval accumulator, the period
       counter and ``PM_SECONDS`` return to their reset values, and the
       first interval opens in the first clock after the reset. The shell
       keeps running. The transmit FIFO drains, and if it runs empty before the
       core sends again, the gearbox sends zeros and sets ``LINE_STATUS``
       bit 5. The router answers requests for the core with 0 while the
       reset lasts. A looped far end sees a break in the frame and
       re-acquires. ``TIME`` restarts at 0, and a running delay
       measurement, the disruption results, the accepted APS/PCC values,
       the event log's count and pending entries and the running gate are
       lost, with every measurement register at its reset value.
   * - ``rx_sclk`` (receive line)
     - power-on, LOS, ``LINE_CTRL`` bit 0, and each line restart until its
       edge-clock sequence has run
     - The deskew, the training checkers, the gearbox and both halves of the
       receive FIFO are reset. ``rx_line_down`` is asserted, so the core goes
       OOF, sends fill words and keeps every counter. After the release the
       core re-acquires without a reset. The clock-presence counter keeps
       counting, so the frequency count goes on, with ``FREQ_STATUS`` bit
       0 set for the gates that saw the reset. A running delay measurement
       ends invalid at the decision of the first frame period that takes
       part and is not taken. The disruption monitor sees the LOS and OOF
       sources, and every APS/PCC level keeps its accepted value.
   * - ``tx_sclk`` (transmit line)
     - power-on, ``LINE_CTRL`` bit 1, and each line restart until its
       edge-clock sequence has run
     - The transmit gearbox and both halves of the transmit FIFO are reset
       and the words in the FIFO are lost. What the data lanes and the
       forwarded clock carry while ``tx_sclk`` is stopped is set by the
       ``ODDRX2F`` (see the clock and reset plan). ``tx_ready`` is low, so the generator
       waits and continues the same frame after the release. A far end sees
       a break in the frame and re-acquires. ``tx_line_break`` is asserted
       from the first clock of the reset, so a running delay measurement
       ends invalid, and no frame is sent or counted towards
       ``DM_TIMEOUT`` while the line is held.
   * - ``mac_clk`` (bridge)
     - power-on, ``RESET_CTRL`` bit 1 (16 clocks, 65,536 clocks after the
       write)
     - The reset is carried between the bridge's ``mac_clk`` and
       ``core_clk`` sides and holds both idle. The session closes, the
       response cache is cleared and the frame in progress is lost, and the
       epoch changes as "Resets and the epoch" below gives. The MAC address
       returns to its default and the PHY is reset. A register access
       already issued to the router completes there and is not answered.
       The core and the line are not affected, so every measurement goes
       on, and a start or snapshot written just before the reset may have
       been taken without an answer.
   * - ``rgmii_rxc``
     - with the bridge's ``mac_clk`` reset, asserted asynchronously
     - The MAC receiver is reset and a frame being received is lost, which
       the host's retry covers. The write half of the packet FIFO takes the
       bridge reset only, through a synchronizer of its own, so the frames
       already received are kept and both halves of the FIFO always restart
       together.

.. include:: host_protocol.rst
