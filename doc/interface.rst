Interfaces and registers
========================

This manual defines what is seen at the ports of the FPGA top level, of the
core and of every unit inside them, and every register that the host can
reach. A unit is verified from its section of this manual and from the
specification of its function.

Conventions
-----------

All RTL is Verilog-2005. Resets are active low (``*_rst_n``). A flop is reset
asynchronously and released synchronously to its own clock by a reset
synchronizer in the shell. Where a reset is carried from one domain into
another domain whose clock keeps running, it is applied there synchronously
(see the clock and reset plan).

Bit and byte order
~~~~~~~~~~~~~~~~~~

Every multi-bit word is numbered from the most significant bit, which is the
first bit on the line. In a 128-bit core word, byte *j* (0 to 15) occupies
bits ``[127-8j : 120-8j]``, so byte 0 is in bits ``[127:120]``. Byte *j* is the
symbol of decoder lane *j*. Within a byte, bit 7 is sent first, as in ITU-T
G.709.

A 48-bit line word is the same stream at the line side. Serial bit *s* (0 to
47, 0 first) of a line word is bit ``[47-s]``. It travels on LVDS lane
``s mod 12`` in UI slot ``s div 12``. UI slot 0 is the earliest bit of the
four that an ``IDDRX2F`` or ``ODDRX2F`` handles in one ``*_sclk`` cycle
(``Q0`` or ``D0``).

The gearboxes concatenate words without regard to frames. Eight line words
(384 bits) give three core words, and the first serial bit of the first line
word becomes bit 127 of the first core word.

Frame position
~~~~~~~~~~~~~~

A frame is 1,020 core words in four rows of 255. Word *w* of row *r* (both
from 0) carries columns ``16w+1`` to ``16w+16`` of row ``r+1``. Words 0 hold
the overhead (columns 1 to 16), words 1 to 238 the OPU payload area (columns
17 to 3824, with the OPU overhead in columns 15 and 16 of word 0), and words
239 to 254 the RS parity (columns 3825 to 4080). Lane *j* therefore receives
codeword *j* of each row, symbol *w* on word *w*, with symbol 0 as the
highest-order coefficient.

Core stream
-----------

Every unit between the frame aligner and the trace tap passes the core
stream. A word moves on each clock with ``valid`` asserted. Receive units
never stall it.

=================== ===== ==========================================================
Signal              Width Meaning
=================== ===== ==========================================================
``valid``           1     a word is present
``data``            128   the word
``row_start``       1     word 0 of a row (symbol 0 of all 16 codewords)
``frame_start``     1     word 0 of row 0, so ``row_start`` is also asserted
``in_frame``        1     the word belongs to a frame received in frame
``lof_tag``         1     this word is the first after an in-frame to OOF transition
=================== ===== ==========================================================

Sideband is meaningful only with ``valid``. The aligner guarantees that a
``row_start`` occurs on exactly every 255th valid word, in frame, out of frame
and during fill words alike, and that every fourth ``row_start`` is a
``frame_start``. Rows are never cut short. ``in_frame`` rises only on a
``frame_start`` and can fall on any word. A codeword or frame counts only if
``in_frame`` was asserted on every one of its words.

Through the decoder bank the sideband is carried as a 16-bit vector
``side[15:0]``: bit 0 ``row_start``, bit 1 ``frame_start``, bit 2
``in_frame``, bit 3 ``lof_tag``, bits 4 to 15 zero. Lane *j* carries bit *j*
in the ninth bit of its symbol buffer.

Decoder lane
------------

``rs_decoder_lane`` decodes one RS(255,239) codeword stream. All sixteen lanes
of ``rs_decoder_bank`` receive the same ``in_valid`` and run in lock step.

===================== ===== ===== ============================================================
Port                  Dir   Width Meaning
===================== ===== ===== ============================================================
``clk``               in    1     ``core_clk``
``rst_n``             in    1     core reset
``ready``             out   1     lane accepts words (high from the first clock after reset)
``in_valid``          in    1     a symbol is present
``in_start``          in    1     symbol 0 of a codeword
``in_symbol``         in    8     received symbol
``in_side``           in    1     sideband bit carried with the symbol
``out_valid``         out   1     ``in_valid`` delayed by exactly ``P`` clocks
``out_start``         out   1     symbol 0 of a codeword at the output
``out_symbol``        out   8     corrected symbol
``out_side``          out   1     ``in_side`` of the same word
``out_corrected``     out   1     this symbol was changed
``rep_errors``        out   4     corrected symbols of this codeword, 0 to 8
``rep_ones``          out   7     bits corrected from 1 to 0
``rep_zeros``         out   7     bits corrected from 0 to 1
``rep_uncorrectable`` out   1     codeword not corrected, passed unchanged
===================== ===== ===== ============================================================

The ``rep_*`` outputs are valid with ``out_valid`` and ``out_start`` and
describe the codeword that starts on that word. The word on the *n*-th
``out_valid`` is the word of the ``(n-D)``-th ``in_valid``, with D = 765
words (three codewords). Before ``ready`` the lane ignores its input and
``out_valid`` is low. The clock delay ``P`` is given in the decoder section
of the specification.

Decoder bank
~~~~~~~~~~~~

``rs_decoder_bank`` holds the sixteen lanes. Byte *j* of ``in_data`` and bit
*j* of ``in_side`` go to lane *j*, and every lane takes ``in_start`` from
``in_side[0]`` (``row_start``).

======================= ===== ===== ==========================================================
Port                    Dir   Width Meaning
======================= ===== ===== ==========================================================
``clk``                 in    1     ``core_clk``
``rst_n``               in    1     core reset
``ready``               out   1     every lane is ready
``in_valid``            in    1     a word is present
``in_data``             in    128   received word, byte *j* to lane *j*
``in_side``             in    16    ``side[15:0]`` of the core stream
``out_valid``           out   1     ``in_valid`` delayed by ``P`` clocks
``out_data``            out   128   corrected word
``out_side``            out   16    ``in_side`` of the same word
``out_corrected``       out   16    bit *j* set when lane *j* changed its byte
``rep_valid``           out   1     ``out_valid`` with lane 0's ``out_start``
``rep_errors``          out   64    lane *j* in ``[4j+3:4j]``
``rep_ones``            out   112   lane *j* in ``[7j+6:7j]``
``rep_zeros``           out   112   lane *j* in ``[7j+6:7j]``
``rep_uncorrectable``   out   16    bit *j* for lane *j*
======================= ===== ===== ==========================================================

Core top level
--------------

``otn_core`` is the tape-out block. It instantiates only RTL and the cells
below.

======================= ===== ===== ==========================================================
Port                    Dir   Width Meaning
======================= ===== ===== ==========================================================
``core_clk``            in    1     60 MHz core clock
``core_rst_n``          in    1     core reset
``rx_valid``            in    1     a received word from the receive FIFO
``rx_data``             in    128   received word, arbitrary bit offset
``rx_line_down``        in    1     receive line not running (LOS, host hold, or the
                                    restart after either or after power-on), synchronous
``rx_clock_gray``       in    4     clock-presence Gray count of ``rx_sclk``, already taken
                                    through two flops into ``core_clk`` in the shell
``tx_ready``            in    1     the transmit FIFO is out of reset and below its
                                    high mark
``tx_line_break``       in    1     the transmit line is in reset, or the shell has seen a
                                    transmit gearbox underflow, in this clock
``tx_valid``            out   1     a transmit word, ``tx_ready`` delayed by a fixed count
``tx_data``             out   128   transmit word, scrambled
``reg_valid``           in    1     register request strobe, one clock
``reg_write``           in    1     write when asserted, read otherwise
``reg_addr``            in    18    word address
``reg_wdata``           in    32    write data
``reg_ready``           out   1     request done, one clock, at least one clock after ``reg_valid``
``reg_rdata``           out   32    read data, valid with ``reg_ready``
``status_in_frame``     out   1     aligner in frame
``status_lof``          out   1     LOF alarm
``tap_valid``           out   1     decoder output word for the trace
``tap_data``            out   128   corrected word
``tap_corrected``       out   16    one flag per byte that the decoder changed
``tap_side``            out   4     ``row_start``, ``frame_start``, ``in_frame``, ``lof_tag``
``tap_uncorrectable``   out   1     an uncorrectable codeword starts on this word
======================= ===== ===== ==========================================================

The register port carries one request at a time. ``reg_valid`` is asserted
for one clock with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable on
that clock. The core answers with ``reg_ready`` for one clock, later. A read
of an unmapped address returns 0 and a write to it is ignored. Exactly one
``reg_ready`` answers each ``reg_valid``, and ``reg_valid`` is not asserted
again before it. ``tap_side`` bit 0 is ``row_start`` and bit 3 ``lof_tag``.
``tap_uncorrectable`` is asserted only for a codeword whose row was in frame
on every word.

``rx_clock_gray`` is the ``count_sync`` output of the shell's clock
presence monitor, which ``rx_line_control`` samples too, so it adds no
crossing. ``tx_line_break`` is the OR of the transmit line's in-reset bit
and the synchronized gearbox underflow, both already in ``core_clk``, as a
level. The core takes no other timing from the shell.

=========================== =========== ==================================================
Parameter                   Prototype   Meaning
=========================== =========== ==================================================
``LOF_CLOCKS``              180,000     clocks of OOF before LOF, and of in frame before
                                        LOF clears
``LOM_CLOCKS``              180,000     clocks out of multiframe lock before dLOM, and in
                                        lock before it clears
``PM_PERIOD_RESET``         60,000,000  reset value of ``PM_PERIOD``
``FREQ_GATE_RESET``         26          reset value of ``FREQ_GATE``, a gate of 2^n clocks
``DM_TIMEOUT_RESET``        6,000       reset value of ``DM_TIMEOUT``, transmitted frames
``SDT_SEPARATION_RESET``    600,000     reset value of ``SDT_SEPARATION``, clocks
=========================== =========== ==================================================

The core answers a request a fixed number of clocks after ``reg_valid``,
counted from the clock of ``reg_valid`` to the clock of ``reg_ready``. The
receive registers take every read, and every write of a register from
0x01010 on, from flops one clock after ``reg_valid``, so that no decode hangs
on the router's address flop. A read of a status word still returns the
value of the clock of ``reg_valid``, and ``DEFECTS`` and ``DEFECT_LATCH``
that of the clock after it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Request
     - Clocks
   * - every write below 0x03000
     - 1
   * - every read below 0x03000 not listed below, and every other
       unmapped read
     - 2
   * - read of a ``TTI_SM`` or ``TTI_PM`` word
     - 8
   * - read of a ``TTI_TCM1`` to ``TTI_TCM6`` word
     - 8
   * - read of an ``EXP_TTI`` word
     - 4
   * - read from 0x01800 to 0x018FF or 0x02800 to 0x02FFF, mapped or not
     - 4
   * - read of a ``PM_RECORD`` word
     - 3, or 4 when the ring writes that word in the clock after
       ``reg_valid``
   * - counter, accounting counter or snapshot position read
     - 5, or 6 when the snapshot copy is written at that address in the
       clock after ``reg_valid``, and 4 while the counter memories are
       zeroed after a core reset
   * - transmit and injector registers (0x03000 to 0x030FF, 0x05000 to
       0x050FF), mask words 1,020 to 1,023
     - 3
   * - read or write from 0x03100 to 0x03FFF or 0x05100 to 0x05FFF that
       no register uses
     - 3
   * - write of any other unused address at or above 0x03000
     - 1
   * - template or mask write
     - 4, or 5 when the transmit chain reads that word in the same clock
   * - template or mask read
     - 5

A write below 0x03000 is answered in one clock, but a write of a register from
0x01010 on takes effect from flops a clock later. A ``TIM_CTRL`` write whose
``reg_valid`` falls in clock *q* requests its evaluation in clock *q* + 2, a
``PM_CTRL`` close is taken in clock *q* + 2 unless a record write defers it, a
``PM_PERIOD`` write gives the length of every interval that opens at a close
in clock *q* + 2 or later, and a ``DEG_CTRL`` write is used by the evaluation
of dDEG at every close in clock *q* + 2 or later.

Transmit core
~~~~~~~~~~~~~

``otn_tx_core`` is the transmit chain inside ``otn_core``. Its ``tx_*`` and
``reg_*`` ports are those of the core, and the core's register block passes
it every request from 0x03000 to 0x05FFF and from 0x10000 to 0x11FFF with
the full 18-bit address.

======================= ===== ===== ==========================================================
Port                    Dir   Width Meaning
======================= ===== ===== ==========================================================
``clk``                 in    1     ``core_clk``
``rst_n``               in    1     core reset
``tx_ready``            in    1     as at the core
``tx_valid``            out   1     as at the core
``tx_data``             out   128   as at the core
``reg_*``               \-    \-    as at the core
``acct_valid``          out   1     one clock for each codeword reported
``acct_index``          out   8     ``{frame mod 4, row, lane}``, 2, 2 and 4 bits
``acct_count``          out   8     symbols injected into that codeword, 0 to 255
``bip_valid``           out   1     one clock for each BIP-8 position reported
``bip_index``           out   5     ``{frame mod 4, position}``, 2 and 3 bits
``bip_mask``            out   8     mask applied at that position
``bip_overwritten``     out   1     the position is PM or TCM of a frame sent with a
                                    maintenance signal, with ``bip_mask`` 0
======================= ===== ===== ==========================================================

The 16 codewords of a row are reported on 16 consecutive clocks, lane 0
first. Lane 0 is reported in the clock in which the last word of the row is
on ``tx_data``. ``frame mod 4`` is the transmitted MFAS modulo 4. A symbol
counts once however many of its bits were inverted.

The BIP-8 positions of a row follow its codeword reports on consecutive
clocks, ``bip_valid`` rising in the clock after the last ``acct_valid`` of
the row: position 0 (SM) after row 1, positions 7, 6 and 5 (TCM6 to TCM4)
after row 2, and positions 1, 4, 3 and 2 (PM, TCM3 to TCM1) after row 3, in
that order. Row 4 reports none. Position *t* + 1 is TCM\ *t*.
``bip_valid`` never falls in a clock with ``acct_valid``, and the analyzer
takes a row's codeword and BIP-8 reports as one group.

Measurement unit
~~~~~~~~~~~~~~~~

``rx_measure`` holds the time base, the delay measurement, the APS/PCC
receive side, the disruption monitor (``rx_disruption``), the event log
(``rx_event_log``), the frequency count (``rx_frequency``) and the
registers of 0x01800 to 0x018FF and 0x02800 to 0x02FFF. It takes the
decoded stream at the decoder bank output, the feed of the bank for the
receive stamp, the analyzer's frame reports, the defects and TSF of every
trail, the aligner's state, ``rx_line_down``, the payload checker,
``rx_clock_gray``, ``tx_line_break`` and the register requests from
``rx_registers``. It exchanges these signals with ``otn_tx_core``:

======================= ===== ===== ==========================================================
Signal                  Dir   Width Meaning
======================= ===== ===== ==========================================================
``dm_override``         out   7     bit *p* - 1: trail *p* sends ``dm_value`` in place of
                                    its template bit
``dm_value``            out   7     bit *p* - 1: the DM bit offered to trail *p*
``tx_frame_sent``       in    1     word 0 of a frame is at the frame generator's output
                                    (``out_valid``, row 0, word 0) in this clock
``tx_maintenance``      in    1     the frame being sent carries a maintenance signal, from
                                    its word 0 to the next frame's word 0
======================= ===== ===== ==========================================================

The generator samples ``dm_override`` and ``dm_value`` when it builds frame
word 255. ``tx_maintenance`` shows the state of the new frame from the
clock of its ``tx_frame_sent`` on, so both are read in that clock for the
abort of a delay measurement.

The three units below have their ports fixed between ``rx_measure`` and
them. Every input and output is in ``core_clk`` with the core reset.

``rx_disruption`` takes the five sources as levels (``sources_raw``: bit 0
LOS, bit 1 OOF, bit 2 LOF, bit 3 TSF without dLOF and dLOM, bit 4 payload),
``source_select`` and ``separation`` (the two registers), ``time_now``
(``TIME``) and the one-clock commands ``command_snapshot`` and
``command_clear``, which ``rx_measure`` asserts in clock *q* + 1 of an
``SDT_CTRL`` write. ``asserted`` is ``sources_raw & source_select`` of the
same clock. ``in_progress``, ``ended_since_snapshot`` and the five
snapshot values are registered. ``event_start`` is a one-clock pulse in
the clock after *c*\ :sub:`0`, with ``event_start_time`` = ``TIME`` of
*c*\ :sub:`0` and ``event_start_sources`` the sources asserted then.
``event_end`` is a one-clock pulse in the clock after the end is declared,
with ``event_end_time`` = ``TIME`` of *c*\ :sub:`1` + 1 and
``event_end_count`` the live count after the end.

``rx_event_log`` takes ``time_now``, ``defect_change`` (a pulse per trail
in the first clock in which its ``DEFECTS`` bits 12:0 differ from the
clock before, with ``defect_data`` the eight ``DEFECTS`` words of that
clock, trail *p* in bits ``[32p+31 : 32p]``), ``aps_change`` and
``aps_data`` (a pulse per level in the clock of an accepted change, the
eight values laid out alike), and the disruption start and end with their
own stamps and data. A defect or APS/PCC entry is stamped with
``time_now`` of its pulse. ``read`` is a one-clock pulse in clock *q* + 1
of a read with ``read_address`` = 4\ *e* + *k*. The memory is read in the
clock after ``read``, and ``read_ready`` and ``read_data`` follow in the
clock after that, 2 clocks after ``read``. ``event_count``, ``pending``
(any of the 18 pending entries full) and ``merges`` are registered.

``rx_frequency`` takes ``rx_clock_gray``, ``los`` (``rx_line_down``) and
``gate_write`` with ``gate_n``, a pulse in clock *q* + 1 of a
``FREQ_GATE`` write inside the range. ``count``, ``los_seen``,
``completed``, ``gates`` and ``gate_n_last`` are the fields of
``FREQ_COUNT`` and ``FREQ_STATUS``, registered and changed in the last
clock of a gate or, for ``completed``, in the clock of ``gate_write``.
Its parameter ``FREQ_GATE_RESET`` is the core's.

Scrambler
~~~~~~~~~

``otn_scrambler`` is used as the transmit scrambler and as the receive
descrambler. ``out_data`` is ``in_data`` XOR the scrambling sequence, one
clock after ``in_valid``, so ``out_valid`` is ``in_valid`` delayed by one
clock. ``in_frame_start`` marks word 0 of a frame, on which the sequence
restarts at bit 79 and bits 127 to 80 (the FAS) pass unchanged.

=================== ===== ===== ================================
Port                Dir   Width Meaning
=================== ===== ===== ================================
``clk``             in    1     ``core_clk``
``rst_n``           in    1     core reset
``in_valid``        in    1     a word is present
``in_data``         in    128   word
``in_frame_start``  in    1     word 0 of a frame
``out_valid``       out   1     ``in_valid`` one clock later
``out_data``        out   128   word XOR sequence
=================== ===== ===== ================================

Cells
-----

The core and the shell reach memories, clock gates and dividers only
through these cells. ``rtl/cells/asic`` holds the behavioural models of the
ASIC macros and ``rtl/cells/fpga`` the ECP5 implementations, with the same
module names and ports.

``cell_sram_2p`` has one write port and one read port, each on its own clock,
with parameters ``DEPTH`` and ``WIDTH``. The read data appears one clock after
``rd_en``. A read and a write of one address in one clock return X in the
ASIC model. The model's contents are X at power-up.

=========== ===== ================ ================================
Port        Dir   Width            Meaning
=========== ===== ================ ================================
``wr_clk``  in    1                write clock
``wr_en``   in    1                write enable
``wr_addr`` in    log2(DEPTH)      write address
``wr_data`` in    WIDTH            write data
``rd_clk``  in    1                read clock
``rd_en``   in    1                read enable
``rd_addr`` in    log2(DEPTH)      read address
``rd_data`` out   WIDTH            data, one ``rd_clk`` after ``rd_en``, held otherwise
=========== ===== ================ ================================

``cell_sram_dp`` has two read-write ports on one clock (``a_*``, ``b_*``:
``en``, ``we``, ``addr``, ``wdata``, ``rdata``), with the same timing. A
write leaves the read data of its own port unchanged. A write on one port
and a read or write of the same address on the other in one clock give X in
the ASIC model, in the read data and in the written word.

``cell_clock_gate`` has ``clk_in``, ``enable``, ``test_enable`` and
``clk_out``. The OR of ``enable`` and ``test_enable`` is taken while
``clk_in`` is low, as in an ICG, so ``clk_out`` carries the next high phase
of ``clk_in`` or stays low.

``cell_clock_div2`` has ``clk_in``, ``rst`` and ``clk_out`` at half the
input frequency. ``rst`` is active high. In the ASIC model and in the
testbench's ``CLKDIVF`` model it is asynchronous and holds ``clk_out`` low,
and ``clk_out`` rises on the first rising edge of ``clk_in`` after ``rst``
falls. In the FPGA the cell is a ``CLKDIVF``, whose reset comes only from
the edge-clock sequence, which stops its input around the reset.

FPGA top level
--------------

``otn_fpga_top`` has one port for each pin of the pin plan. Each LVDS pair is
one port named for its true (P) pin, and the complement pin is placed by the
I/O standard. Sites and banks are given in the pin and bank plan.

======================= ===== ===== ============ ============================================
Port                    Dir   Width Standard     Meaning
======================= ===== ===== ============ ============================================
``osc_25m``             in    1     LVCMOS25     25 MHz oscillator
``reset_button_n``      in    1     LVCMOS33     board reset, low when pressed
``line_rx_clk``         in    1     LVDS         forwarded 300 MHz receive clock
``line_rx_data``        in    12    LVDS         receive lanes, bit *l* is lane *l*
``line_tx_clk``         out   1     LVDS         forwarded 300 MHz transmit clock
``line_tx_data``        out   12    LVDS         transmit lanes, bit *l* is lane *l*
``rgmii_txc``           out   1     LVCMOS25     125 MHz transmit clock, 90 degrees
``rgmii_tx_ctl``        out   1     LVCMOS25     TX_EN and TX_ER, DDR
``rgmii_txd``           out   4     LVCMOS25     transmit data, DDR
``rgmii_rxc``           in    1     LVCMOS25     125 MHz receive clock from the PHY
``rgmii_rx_ctl``        in    1     LVCMOS25     RX_DV and RX_ER, DDR
``rgmii_rxd``           in    4     LVCMOS25     receive data, DDR
``mdc``                 out   1     LVCMOS25     management clock, at most 2.5 MHz
``mdio``                inout 1     LVCMOS25     management data
``phy_rst_n``           out   1     LVCMOS25     PHY reset
``led_in_frame``        out   1     LVCMOS33     aligner in frame
``led_los``             out   1     LVCMOS33     LOS declared
``led_lof``             out   1     LVCMOS33     LOF alarm
``led_pll_lock``        out   1     LVCMOS33     both PLLs locked and the shell out of reset
``led_heartbeat``       out   1     LVCMOS33     ``core_clk`` divided by 2^26, about 0.9 Hz
======================= ===== ===== ============ ============================================

The LEDs are registered in ``core_clk`` and are low while the shell's
``core_clk`` reset is asserted.

Shell register port
~~~~~~~~~~~~~~~~~~~

``host_bridge`` drives the register router in ``core_clk`` with the same
handshake as the core's register port and a 20-bit address. The router
answers the shell registers itself, passes 0x00100 to 0x001FF and 0x80000
to 0x8BFFF to the trace and 0x01000 to 0x3FFFF to the core with
``reg_addr[17:0]``. The bridge answers 0x00040 to 0x0004F without using the
port.

=================== ===== ===== ==========================================================
Port                Dir   Width Meaning
=================== ===== ===== ==========================================================
``reg_valid``       out   1     request strobe, one ``core_clk`` clock
``reg_write``       out   1     write when asserted
``reg_addr``        out   20    word address
``reg_wdata``       out   32    write data
``reg_ready``       in    1     request done, one clock
``reg_rdata``       in    32    read data, valid with ``reg_ready``
=================== ===== ===== ==========================================================

The bridge's other ports are the RGMII and MDIO pins above, ``mac_clk``,
``mac_clk90``, ``mac_rst_n``, ``core_clk`` and ``core_rst_n``.

The router (``reg_router``) passes one request at a time to its target and
returns exactly one ``reg_ready``. A request for an address outside every
range, for the core while ``otn_core`` is in reset, or for the trace while no
trace is built, is answered on the next clock with read data 0 and has no
effect. A core reset that starts while the core owes an answer ends the
request at once with read data 0. A target that has not answered by the
time-out (Clock and reset plan, "Fixed latencies") is given up, and the
request is answered with 0. Every target must answer well before then, so a
time-out in a test is a failure.

Register map
------------

Registers are 32 bits wide and addressed by word. The bridge answers its own
registers in ``mac_clk`` and passes every other address to the router,
which decodes the shell's ranges and passes the rest to the core. Bits that
a register table does not list read 0 and ignore writes. A write to a
read-only register is ignored and a write-only register reads 0. No read
has a side effect, except the copy that a read of ``TRAIN_RESULT`` lane 0
takes.

=================== ===================== ===================================
Range               Owner                 Contents
=================== ===================== ===================================
0x00000 to 0x0003F  shell                 identity, resets, line
0x00040 to 0x0004F  bridge                MAC address, epoch, MDIO
0x00100 to 0x001FF  shell, trace          trace control
0x01000 to 0x012FF  core, receive         aligner, status, defects, interval control, overhead and trail trace capture
0x01300 to 0x0137F  core, receive         expected trail traces
0x01400 to 0x017FF  core, receive         ring of interval records
0x01800 to 0x018FF  core, measurement     time base, delay measurement, disruption, APS/PCC receive, event log status, frequency
0x01C00 to 0x01FFF  core, receive         ring slots 32 to 63 of 32-word interval records (`Widths at another core clock`_)
0x02000 to 0x0221F  core, analyzer        counters (snapshot)
0x02400 to 0x0243F  core, analyzer        injection and BIP-8 accounting, payload and multiframe checks, snapshot position (snapshot)
0x02600 to 0x0265F  core, analyzer        tandem-connection counters (snapshot)
0x02800 to 0x02FFF  core, measurement     event log, slot *e* word *k* at 0x02800 + 4e + k
0x03000 to 0x030FF  core, transmit        frame generator control
0x04000 to 0x04FFF  core, transmit        overhead template
0x05000 to 0x050FF  core, injector        injector control
0x10000 to 0x10FFF  core, injector        mask A
0x11000 to 0x11FFF  core, injector        mask B
0x80000 to 0x8BFFF  shell, trace          ring, entry *e* word *k* at 0x80000 + 8e + k
=================== ===================== ===================================

Shell registers
~~~~~~~~~~~~~~~

The bridge registers at 0x040 to 0x04F (MAC address, epoch and session,
frame counts, MDIO) are given with the host protocol in the specification.

======= ================= ====== ========== ==========================================
Address Name              Access Reset      Contents
======= ================= ====== ========== ==========================================
0x000   ``ID``            RO     0x4F545534 "OTU4"
0x002   ``SCRATCH``       RW     0          no effect
0x004   ``RESET_CTRL``    RW     0          write bit 0 to reset ``otn_core`` for 16
                                            clocks, write bit 1 to reset the bridge
                                            after 65,536 clocks. Reads show each
                                            reset pending or running
0x010   ``LINE_CTRL``     RW     0          bit 0 hold receive line reset, bit 1 hold
                                            transmit line reset, bit 2 transmit
                                            training PRBS-7, bit 3 receive training check
0x011   ``LINE_STATUS``   RO     0x0A       bit 0 LOS, bit 1 receive line in reset,
                                            bit 2 receive edge-clock sequence or the
                                            settle time after it, bit 3 transmit
                                            line in reset, bit 4
                                            receive FIFO overflowed and bit 5
                                            transmit FIFO underflowed since that line
                                            left reset
0x012   ``LOS_COUNT``     RO     0          LOS declarations, 16 bits, saturating,
                                            cleared only by the shell reset
0x013   ``RX_OVERFLOW``   RO     0          receive FIFO overflow events, 16 bits,
                                            saturating, cleared only by the shell
                                            reset
0x020+l ``RX_LANE_DELAY`` RW     0          lane *l* (0 to 11): bits 2:0 UI delay,
                                            bits 14:8 DELAYF tap
0x030+l ``TRAIN_RESULT``  RO     0          lane *l*: PRBS-7 check and lag, see
                                            `Training results`_
======= ================= ====== ========== ==========================================

``RX_LANE_DELAY`` is written only while ``LINE_CTRL`` bit 0 holds the
receive line in reset, because the deskew settings cross into ``rx_sclk``
as quasi-static values. The UI delay is taken on every ``rx_sclk`` edge
while the line is in reset and the DELAYF tap in the ``LOAD`` state of each
restart (Clock and reset plan, "Receive line control"), so a write while the
line runs takes effect at the next restart. A write that falls in the last
clocks of an automatic restart after LOS can leave a lane with a mix of the
old and the new value until the restart after it. Addresses 0x02C to 0x02F
and 0x03C to 0x03F (lanes 12 to 15) read 0 and ignore writes.

The bridge reset of ``RESET_CTRL`` waits 65,536 clocks (1.1 ms) so that the bridge can
first send the response to the write that requested it.

``LINE_STATUS`` shows the lines as they are. After the shell reset bits 1
and 3 read 1 until each line has come up, about 40 clocks for the transmit
line and about 119 us after the far-end clock starts for the receive line,
and bit 0 is set 2 us after the reset if no far-end clock runs.

The receive FIFO overflows only when the far end runs faster than the core
can read (specification, "Far end beyond the margin"). Every word dropped by
a full FIFO raises an overflow indication in ``rx_sclk``, which stays up
until 8 ``rx_sclk`` cycles pass without a drop. Each rise of the indication
sets ``LINE_STATUS`` bit 4 and adds one to ``RX_OVERFLOW``, so drops closer
together than 8 cycles count as one event and the count never exceeds the
words dropped. Bit 4 stays set until the next receive line reset (LOS or
``LINE_CTRL`` bit 0), while the count is kept, so a host that has seen bit 4
set learns of a later overflow from the count.

Training results
~~~~~~~~~~~~~~~~

While ``LINE_CTRL`` bit 3 is set, each receive lane checks the PRBS-7 of the
training pattern and searches its lag against lane 0 in whole UI. The lag is
measured on the deskewed stream, after the lane's ``RX_LANE_DELAY`` bits 2:0.
From the twelve lags the shell derives each lane's skew behind the earliest
lane and the spread between the earliest and the latest lane.

====== ====================================================================
Bits   Contents of ``TRAIN_RESULT`` lane *l*
====== ====================================================================
15:0   PRBS-7 bit errors since the checker locked, saturating at 0xFFFF
18:16  skew of the lane behind the earliest lane, 0 to 7 UI, valid with
       bit 19
19     skew found: every lane's lag has been found and the spread is at
       most 7 UI
20     spread too large: every lane's lag has been found and the latest
       lane is more than 7 UI behind the earliest
21     lag found: this lane's lag against lane 0
27:24  lag against lane 0, two's complement, -7 to +7 UI, positive when
       the lane is behind lane 0, valid with bit 21
31     checker locked
====== ====================================================================

Bits 18:16 read 0 while bit 19 is clear, bits 27:24 read 0 while bit 21 is
clear, and bits 23:22 and 30:28 always read 0. The skew of a lane is its lag
minus the smallest lag of the twelve, so the earliest lane has skew 0, and
bits 19 and 20 are never set together. While ``LINE_CTRL`` bit 3 is clear the
error count and the search are held at zero, so only bit 31 can be set.
Setting bit 3 starts the search of every lane at lag 0. The search time is
given in the specification, and the deskew setting that follows from the
skews is given with the training procedure in the pin and bank plan.

A lag is found when the lane has matched lane 0 at that lag on 32
consecutive ``rx_sclk`` clocks, one bit in four compared (128 UI). A
mismatch at the found lag, such as a bit error on either lane, clears bit 21
and moves the search on to the next lag, so the lags are read with the taps
already set. Note that an all-zero input satisfies both the PRBS-7 check and
the compare, so the results have a meaning only while the far end sends the
training pattern.

A read of lane 0 (0x030) takes a copy of the results of all twelve lanes,
and every ``TRAIN_RESULT`` read, that of lane 0 included, returns the copy.
A host that reads lane 0 first and then any of the other lanes therefore
sees all of them from one ``rx_sclk`` capture, in which the skews and bits
19 and 20 agree in every lane. A read of lanes 1 to 11 alone returns the
copy of the last lane 0 read, and 0 after the shell reset. The copy is
taken in the clock after the request, and the shell answers a read of lane 0
four ``core_clk`` clocks after the request, because it registers the lag
range of the new copy first.

Receive registers
~~~~~~~~~~~~~~~~~

========= ================== ====== ===== ==========================================
Address   Name               Access Reset Contents
========= ================== ====== ===== ==========================================
0x01000   ``CORE_CTRL``      WO     0     bit 0 snapshot, bit 1 clear counters
0x01001   ``CORE_STATUS``    RO     0x12  bit 0 in frame, bit 1 OOF, bit 2 LOF,
                                          bit 3 line down, bit 4 snapshot or clear
                                          running, bit 5 decoder tables ready,
                                          bit 6 payload checker locked, bit 7
                                          multiframe counter locked
0x01002   ``ALARM_LATCH``    W1C    0     bit 0 OOF seen, bit 1 LOF seen, bit 2 line
                                          down seen
0x01003   ``OOF_THRESHOLD``  RW     5     bits 3:0, 1 to 15; a write of 0 is ignored
0x01004   ``OOF_COUNT``      RO     0     in-frame to OOF transitions, 32 bits,
                                          wrapping
0x01005   ``FRAME_COUNT``    RO     0     frames received in frame at the decoder
                                          input, 32 bits, wrapping
0x01006   ``RX_MFAS``        RO     0     MFAS of the last frame received in frame at
                                          the decoder input
0x01007   ``RX_TCM_SELECT``  RW     0     bits 5:0, bit *t* - 1 monitors TCM\ *t*
0x01008   ``TCM_STATUS``     RO     0     bits 5:0 BDI of TCM1 to TCM6, bit *t* - 1
                                          for TCM\ *t*, and bits
                                          ``[3t+7 : 3t+5]`` its STAT, of the last
                                          frame counted
0x01100+w ``OH_PRE``         RO     0     16 words, the 64 overhead bytes of the last
                                          in-frame frame before decoding, as latched
                                          by the last snapshot
0x01110+w ``OH_POST``        RO     0     the same after decoding
0x01200+w ``TTI_SM``         RO     0     16 words, the accepted SM TTI
0x01210+w ``TTI_PM``         RO     0     16 words, the accepted PM TTI
0x01220   ``TTI_STATUS``     RO     0     bit 0 SM stable, bit 1 PM stable, bit 2 SM
                                          accepted since reset, bit 3 PM accepted
                                          since reset, bits 5:4 SM count, bits 7:6
                                          PM count, bit 8 in sequence, bits 21:16
                                          next position
0x01221   ``TTI_CHANGE``     W1C    0     bit 0 SM, bit 1 PM, bit 2 TCM1, bit 3
                                          TCM2, bit 4 TCM3, bit 5 TCM4, bit 6 TCM5
                                          and bit 7 TCM6, each set when that TTI
                                          changed
0x01222   ``TTI_TCM_STATUS`` RO     0     bits 5:0 stable and bits 13:8 accepted
                                          since reset, bit *t* - 1 and bit *t* + 7
                                          for TCM\ *t*, and bits ``[2t+15 : 2t+14]``
                                          the count of TCM\ *t*, for TCM1 to TCM6
0x01240+w ``TTI_TCM1``       RO     0     16 words, the accepted TCM1 TTI
0x01250+w ``TTI_TCM2``       RO     0     16 words, the accepted TCM2 TTI
0x01260+w ``TTI_TCM3``       RO     0     16 words, the accepted TCM3 TTI
0x01270+w ``TTI_TCM4``       RO     0     16 words, the accepted TCM4 TTI
0x01280+w ``TTI_TCM5``       RO     0     16 words, the accepted TCM5 TTI
0x01290+w ``TTI_TCM6``       RO     0     16 words, the accepted TCM6 TTI
0x01300   ``EXP_TTI``        RW     X     expected TTI of trail *p*, byte *b* in word
                                          ``0x01300 + 16p + b div 4``
0x01400   ``PM_RECORD``      RO     X     ring slot *s* word *w* at
                                          ``0x01400 + 16s + w``, see `Interval
                                          records`_
========= ================== ====== ===== ==========================================

Overhead byte *b* (0 to 63, row-major from row 1 column 1) sits in word
``b div 4`` at bits ``[31-8(b mod 4) : 24-8(b mod 4)]``.

A write of ``CORE_CTRL`` with neither bit set has no effect. After a core
reset ``CORE_STATUS`` bit 1 reads 1 until the first frame is found and bit 4
until the counter memories are zeroed (512 clocks). Bit 5 is set from the
second clock after the reset, and bit 3 follows ``rx_line_down``, so a core
reset with the line down reads 0x1A at first.

``ALARM_LATCH`` bit 0 is set by every in-frame to OOF transition, bit 1 by
every LOF declaration and bit 2 on every clock with ``rx_line_down``
asserted, so bit 2 cannot be cleared while the line is down.

``OOF_COUNT``, ``FRAME_COUNT`` and ``RX_MFAS`` are live registers, not
snapshot copies, and only a core reset clears them. ``FRAME_COUNT`` and
``RX_MFAS`` are taken at the descrambler output, ahead of the decoders,
while analyzer counter 15 counts the same frames at the decoder output and
through the snapshot. The two counts can therefore differ by a frame, and a
clear resets counter 15 only.

``OH_PRE`` and ``OH_POST`` read 0 until the first snapshot. A snapshot
latches both captures in one clock, but ``OH_PRE`` is taken 765 words ahead
of ``OH_POST`` in the stream. ``OH_POST`` holds the last in-frame frame
whose last word left the decoders in the boundary clock or earlier, and
``OH_PRE`` the last one whose last word entered them by then. ``OH_PRE`` is
therefore the frame after the ``OH_POST`` frame when the boundary lies more
than about 255 words past the end of the ``OH_POST`` frame, and the same
frame otherwise.

When ``SNAP_RX_ROWS`` ends on the report of a frame's last row, the frame's
last word leaves the decoders in the last ``out_valid`` clock before the
next report, 254 decoder words after that report (clock *r* + 254 for a
report in clock *r* when a word leaves in every clock). A boundary in that
clock or later, up to the next report, leaves the frame in ``OH_POST``, and
an earlier boundary leaves the frame before it. ``OH_PRE`` holds the frame
in both cases.

Analyzer counters
~~~~~~~~~~~~~~~~~

Counters are 48 bits. Counter *c* of lane *l* (0 to 15, or 16 for the total
over all lanes) is read at ``0x02000 + 32l + 2c`` (bits 31:0) and the next
address (bits 47:32 in bits 15:0). Reads return the values latched by the last
snapshot.

=== ==========================================================================
c   Counter
=== ==========================================================================
0   corrected symbols
1   corrected ones (bits corrected from 1 to 0)
2   corrected zeros (bits corrected from 0 to 1)
3   uncorrectable codewords
4+k codewords with exactly *k* corrected symbols, k = 0 to 8
13  SM BIP-8 errors (total only)
14  PM BIP-8 errors (total only)
15  frames counted (total only)
=== ==========================================================================

Counters 13 to 15 exist for the total only. Their six words in each of
lanes 0 to 15 are unmapped, so they read 0 and are answered in 2 clocks.

Tandem-connection counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Counter *q* of TCM\ *t* (*t* = 1 to 6) is read at ``0x02600 + 16(t-1) +
2q`` (bits 31:0) and the next address (bits 47:32 in bits 15:0), through the
snapshot copy like the analyzer counters. Addresses with *q* from 4 to 7
read 0.

=== ==========================================================================
q   Counter
=== ==========================================================================
0   BIP-8 bit errors
1   errored frames, at least one BIP-8 bit in error
2   remote BEI, values 1 to 8 added, 0 and 9 to 15 add nothing
3   BIAE frames, BEI/BIAE = 1011
=== ==========================================================================

All four count with the report of the last row of frame *k*, and only for
a level that ``RX_TCM_SELECT`` selected when word 0 of frame *k* left the
decoder bank. Counters 0 and 1 compare the level's BIP-8 byte of frame *k*
with the BIP-8 computed over frame *k* - 2 when frames *k* - 2 to *k* were
all received in frame, as counters 13 and 14 do. Counters 2 and 3 take the
status byte of frame *k* when frame *k* was received in frame on all its
rows, which is the condition of counter 15.

A write of ``RX_TCM_SELECT`` whose ``reg_valid`` at the core port falls in
clock *c* applies to every frame whose word 0 leaves the decoder bank in
clock *c* + 1 or later. ``TCM_STATUS`` is a live register. It is updated in
the clock of the report of the last row of every frame that counter 15
counts, for all six levels, and only a core reset clears it.

Injection accounting
~~~~~~~~~~~~~~~~~~~~

The accounting counters are 48 bits, read like the analyzer counters at
``0x02400 + 2a`` and the next address, and latched by the same snapshot.
Symbol counts are sums of ``acct_count``. Counter 6 is the count of symbols
in table entries still waiting for their report at the snapshot boundary. It
is at most 65,280 (256 entries of 255), so its upper word reads 0. The
snapshot position follows at 0x02418 and 0x02419, and addresses 0x0241A to
0x0241F read 0. The BIP-8 accounting counters follow at ``0x02420 + 2b``
(see `BIP-8 accounting`_).

=== ==========================================================================
a   Counter
=== ==========================================================================
0   injected symbols
1   matched symbols
2   expected-uncorrectable symbols
3   mismatched symbols
4   not-accounted symbols
5   mismatched codewords
6   pending symbols (written by the injector, not yet read or overwritten)
7   matched codewords
8   expected-uncorrectable codewords
9   not-accounted codewords
10  payload bit errors of the PRBS-31 check
11  MFAS sequence errors
=== ==========================================================================

At every snapshot, counter 0 equals the sum of counters 1 to 4 and 6. A
clear restarts counter 0 at the pending symbols, because their outcomes are
counted after the clear, so the balance holds across a clear as well. Once
the transmitter has sent four frames with injection off, counter 6 is 0.

Every codeword reported in frame is read from the table and counted in
exactly one of counters 7, 8 and 5. An entry that holds no pending count
is classified with 0 injected symbols, so a line error on a codeword with
nothing injected counts as one mismatched codeword. Every entry that the
injector overwrites while it is still pending counts once in counter 9,
also when its count is 0.

BIP-8 accounting
~~~~~~~~~~~~~~~~

The BIP-8 accounting counters are 48 bits, read at ``0x02420 + 2b`` and the
next address and latched by the same snapshot. Bit counts are numbers of set
bits of ``bip_mask``. Counter 4 is at most 256 (32 entries of 8 bits), so its
upper word reads 0. Addresses 0x0242C to 0x0243F read 0.

=== ==========================================================================
b   Counter
=== ==========================================================================
0   injected BIP-8 bits
1   matched bits
2   mismatched bits
3   not-compared bits, overwritten pending entries included
4   pending bits (written by the transmit core, not yet read or overwritten)
5   mismatched positions
=== ==========================================================================

At every snapshot, counter 0 equals the sum of counters 1 to 4, and a clear
restarts counter 0 at the pending bits. Once the transmitter has sent four
frames with no mask applied, counter 4 is 0. Every position of a frame read
in frame is counted in exactly one of matched, mismatched (with counter 5)
and not compared. A position whose entry is not pending is classified with
a mask of 0, so it adds no bits, and it adds one mismatched position when
its received difference is not 0.

The transmit core writes the PM and TCM entries of a frame sent with a
maintenance signal with a mask of 0 and a flag that marks them as
overwritten by the signal, one flag per entry. The analyzer counts a
flagged position as not compared, with the 0 bits of its mask, and never
as a mismatched position, whatever its received difference. The next write
of the entry clears the flag. The SM entry of such a frame is written and
classified as in any other frame.

Snapshot position
~~~~~~~~~~~~~~~~~

Every snapshot also latches two row counts at its boundary, which place the
snapshot in the stream. They are read through the snapshot copy like the
counters, so a read returns the counts of the last snapshot, and 0 before
the first. Only a core reset sets them to 0. A clear changes neither the
running counts nor their copy.

========= ================== ====== ===== ==========================================
Address   Name               Access Reset Contents
========= ================== ====== ===== ==========================================
0x02418   ``SNAP_RX_ROWS``   RO     0     row reports taken by the analyzer since the
                                          core reset and before the boundary, 32
                                          bits, wrapping
0x02419   ``SNAP_TX_ROWS``   RO     0     rows reported by the injector since the
                                          core reset and before the boundary, 32
                                          bits, wrapping
========= ================== ====== ===== ==========================================

A row report is a clock in which the decoder bank asserts ``rep_valid``
after the analyzer has let the first 765 ``out_valid`` words after the core
reset pass uncounted. Every such report counts, in frame or not, also when
its codewords are not counted. The bank asserts no ``rep_valid`` during
those 765 words, because they belong to no codeword, so ``SNAP_RX_ROWS`` is
the number of ``rep_valid`` clocks of the bank since the core reset. An
injector row is one group of 16 ``acct_valid`` clocks of ``otn_tx_core``
(lanes 0 to 15 of one row), so ``SNAP_TX_ROWS`` is the number of
``acct_valid`` clocks divided by 16. The ``bip_valid`` clocks that follow a
group belong to its injector row and are not counted.

The boundary is one ``core_clk`` clock. Reports in the clocks before it are
included, and a row report in the boundary clock itself belongs to the next
snapshot, as it does in the counters. No ``acct_valid`` or ``bip_valid``
falls in a boundary clock, so the group of an injector row is never split.

A testbench counts the ``rep_valid`` clocks of the bank and the
``acct_valid`` clocks of the transmit core from the end of the core reset
and numbers the row reports and the injector rows from 1. In a snapshot with
``SNAP_RX_ROWS`` = *n* and ``SNAP_TX_ROWS`` = *m*, the analyzer counters and
accounting counters 1 to 3, 5, 7 and 8 hold exactly the contributions of the
row reports up to *n*, and accounting counters 0, 4 and 9 those of the
injector rows up to *m*, in both cases from the last clear boundary on.
Counter 0 starts there at the symbols then pending, and counter 6 holds the
symbols pending at this boundary. Counter 15 and the SM and PM BIP-8
counters of a frame count with the report of the frame's last row. The
same holds for the BIP-8 accounting: counters 1, 2, 5 and the not-compared
bits of positions read hold the reports up to *n*, counters 0 and the
not-compared bits of overwritten entries the injector rows up to *m*,
counter 0 starts at the bits then pending and counter 4 holds the bits
pending at the boundary. The tandem-connection counters of a frame count
with the report of its last row.
Accounting counters 10 and 11 lag by one
row: the payload bit errors and the MFAS error of a row are handed to the
counters with the next row report, so at a boundary after report *n* they
hold the errors of the rows up to report *n* - 1. A clear alone latches no
position, so a testbench that must place a clear writes it together with a snapshot. Both
counts wrap at 2^32, after about 5 hours of rows at 60 MHz, and are compared
modulo 2^32.

Payload and multiframe checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both checks work on the decoded stream. The PRBS-31 checker takes every
payload word (row words 1 to 238). Out of lock, it predicts each word from
the last 31 bits received and locks on the first word that matches the
prediction in all 128 bits, provided that those 31 bits are not all zero.
In lock, it runs its own sequence and adds every differing bit of each
payload word received in frame to counter 10. It leaves lock on a payload
word out of frame, and after 16 consecutive payload words that each have a
differing bit, the 16th still counted. An all-zero payload never locks.

The multiframe counter takes the MFAS byte of word 0 of each frame. A frame
received in frame directly after another one has an expected MFAS, the
counter value plus one, and a received MFAS that differs from it adds one to
counter 11. The counter locks on the first frame whose MFAS is the expected
one. In lock, a single wrong MFAS is replaced by the expected value, and a
second one in a row unlocks the counter, which then takes the received
value. A frame start out of frame unlocks it. A restart of the far-end MFAS
therefore counts two errors. The counter value modulo 4 selects the table
frame of the accounting.

Trail trace identifiers
~~~~~~~~~~~~~~~~~~~~~~~

The trail trace capture takes the decoded stream at the decoder bank output,
from the same word on as the trace tap. A frame period there ends with word
254 of row 3, in frame or not, fill words included. A frame is counted when
``in_frame`` was asserted on all of its 1,020 words. Its SM byte is byte 7 of
frame word 0 and its PM byte is byte 9 of frame word 510, both as decoded,
so the bytes of an uncorrectable codeword are taken as they were received.
Its position is the value of the multiframe counter (see "Payload and
multiframe checks") modulo 64, which the counter takes from the frame's
decoded MFAS (byte 6 of frame word 0) in the clock after that word and holds
until the next frame start. TTI byte *b* (0
to 63) is read in word ``b div 4`` of ``TTI_SM`` or ``TTI_PM`` at bits
``[31-8(b mod 4) : 24-8(b mod 4)]``, as in ``OH_PRE``.

The six tandem-connection traces are captured by the same rules from the
same frames. Their bytes are bytes 4, 7 and 10 of frame word 255 (TCM6,
TCM5 and TCM4) and bytes 0, 3 and 6 of frame word 510 (TCM3, TCM2 and
TCM1), and ``TTI_TCM1`` to ``TTI_TCM6`` hold them in the byte order of
``TTI_SM``. Every trace is captured whatever ``RX_TCM_SELECT`` holds. The
multiframe, its position and the breaks are shared by all eight traces, so
``TTI_STATUS`` bits 8 and 21:16 describe every trace.

A multiframe starts with a counted frame at position 0 and continues while
each following frame period ends with a counted frame at the next position.
It is complete with the frame at position 63. Any other frame period breaks
it, whether its frame was out of frame on a word or was counted at another
position. A counted frame at position 0 that breaks a multiframe starts the
next one, and after any other break no frame is taken until a counted frame
at position 0. A frame that starts or continues a multiframe is taken.
``TTI_STATUS`` bit 8 is set while a multiframe is in progress, and bits
21:16 then give the position that the next frame must have (0 after
position 63). Both read 0 after a break that does not start the next
multiframe.

The counter makes the position follow its lock rules:

========================================= ===================================================
Frame                                     Position
========================================= ===================================================
MFAS as expected, counter locked          received MFAS
first wrong MFAS, counter locked          expected MFAS, so the multiframe goes on
second wrong MFAS in a row                received MFAS, and the counter unlocks
counter unlocked (first frame in frame    received MFAS
after a frame start out of frame, or
after a second wrong MFAS)
========================================= ===================================================

A single corrupted MFAS byte therefore neither breaks the multiframe nor
clears a stable bit. At a restart of the far-end MFAS, the bytes of the first
frame of the new sequence are taken at the expected position, and the second
frame breaks the multiframe unless its MFAS modulo 64 happens to follow. A
restart in the frame at position 63 thus completes the multiframe with the
byte of another position, which sets the count to 1 unless it equals the
candidate byte.

Each trace has a count of 0 to 3 (``TTI_STATUS`` bits 5:4 for SM, 7:6 for
PM, ``TTI_TCM_STATUS`` bits ``[2t+15 : 2t+14]`` for TCM\ *t*) and a
candidate, which is the 64 bytes of the last complete multiframe.
A byte differs when it is not equal to the candidate byte at its position.
Each event is applied at the end of the frame period in which it occurs.

=============================================== ================================================
Event at the end of a frame period              Effect on each trace
=============================================== ================================================
break                                           count 0, stable bit 0
taken frame whose byte differs                  stable bit 0
complete multiframe                             count 1 if it was 0 or any byte of the
                                                multiframe differed, otherwise count + 1 up to
                                                3, and the multiframe becomes the candidate
complete multiframe that leaves the count at 3  its 64 bytes become the accepted TTI, the
                                                stable and accepted bits are set, and the
                                                change bit is set if the bytes differ from the
                                                accepted TTI before
=============================================== ================================================

The stable bit (``TTI_STATUS`` bit 0 for SM, bit 1 for PM,
``TTI_TCM_STATUS`` bit *t* - 1 for TCM\ *t*) is therefore set while the
count is 3 and no byte of the multiframe in progress has differed, and the
candidate then equals the accepted TTI. A multiframe that ends with the
count at 3 again leaves the accepted TTI as it was. Such a multiframe is
still an acceptance, and it starts an evaluation of dTIM (see `Defects and
interval records`_). The accepted bit (``TTI_STATUS`` bit 2 for SM, bit 3
for PM, ``TTI_TCM_STATUS`` bit *t* + 7 for TCM\ *t*) stays set from the
first acceptance until a reset. After a reset the accepted TTI reads 0, so
the first acceptance sets the change bit unless all 64 bytes are zero.

Every hardware update of these registers happens in one clock, the clock in
which the last word of the frame period is on ``tap_data``, for all eight
traces at once. The six tandem-connection traces share one memory and one
acceptance sequencer, which serves them in turn within the frame period,
but what the registers show is as if each had its own. A read whose
``reg_valid`` at the core port falls in that clock or later sees the new
values, and an earlier read the old ones. The answer latencies are given
with the core's register port. A word of ``TTI_SM``, ``TTI_PM`` or
``TTI_TCM1`` to ``TTI_TCM6`` comes from the copy that was accepted in the
clock after ``reg_valid``. A write of 1 to a bit of ``TTI_CHANGE`` clears it,
and writes to the other addresses of the range are ignored. Addresses
0x01223 to 0x0123F and 0x012A0 to 0x012FF read 0.

=================================== =============== ============================ ==========
Condition                           Accepted TTI,   Count, stable bit, sequence  Change bit
                                    accepted bit
=================================== =============== ============================ ==========
OOF, LOF                            kept            0 at the end of the frame    kept
                                                    period of the first word
                                                    out of frame
LOS, host-held receive line reset   kept            as OOF, because the fill     kept
                                                    words are out of frame
``otn_core`` reset, power-on        0               0                            0
snapshot and clear commands         not affected    not affected                 not affected
=================================== =============== ============================ ==========

After a break the TTI is accepted again at the end of the third complete
multiframe. With no further break that is the 192nd to 255th frame period,
counting the first counted frame as the first (3.5 to 4.6 ms). If the far
end still sends the same TTI, the change bit stays clear. The memory that holds the three banks of each trace is
undefined after power-up. A bank is compared or read by the host only after
it has been written, and until the first acceptance a read returns 0.

Defects and interval records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The analyzer decides the defects of eight trails and closes an interval
record every ``PM_PERIOD`` clocks (specification, "Defects and performance
monitoring"). Trail *p* is numbered like the positions of the BIP-8
accounting: 0 SM, 1 PM and *t* + 1 for TCM\ *t*.

========= ================== ====== ========== ==========================================
Address   Name               Access Reset      Contents
========= ================== ====== ========== ==========================================
0x01010+p ``DEFECTS``        RO     0          trail *p* (0 to 7): bit 0 TSF, bit 1 dAIS,
                                               bit 2 dOCI, bit 3 dLCK, bit 4 dLTC, bit 5
                                               dIAE, bit 6 dBDI, bit 7 dBIAE, bit 8 dTIM,
                                               bit 9 dDEG, bit 10 dLOS, bit 11 dLOF,
                                               bit 12 dLOM, bits 18:16 accepted STAT,
                                               bit 31 monitored
0x01018+p ``DEFECT_LATCH``   W1C    0          trail *p* (0 to 7): bits 12:0, each set
                                               while the defect of the same bit of
                                               ``DEFECTS`` is present
0x01020+p ``TIM_CTRL``       RW     0          trail *p* (0 to 7): bits 1:0 TIM mode (0
                                               off, 1 SAPI, 2 DAPI, 3 SAPI and DAPI),
                                               bit 4 TIM action, which puts dTIM into
                                               TSF
0x01028+p ``DEG_CTRL``       RW     0x00070000 trail *p* (0 to 7): bits 15:0 DEGTHR,
                                               bits 19:16 DEGM, 1 to 15
0x01030   ``PM_PERIOD``      RW     0x3938700  bits 25:0, clocks an interval, 1,024 to
                                               66,845,700
0x01031   ``PM_CTRL``        WO     0          bit 0 close the interval now
0x01032   ``PM_SECONDS``     RO     0          records written since the core reset, 32
                                               bits, wrapping
========= ================== ====== ========== ==========================================

``DEFECTS`` is a live register. A bit of a defect that the trail does not
have reads 0 (specification, "Defects"). A trail that is not monitored
reads 0 in bits 12:0 and 31 and 001 in bits 18:16, and SM and PM, which
are always monitored, read 1 in bit 31. SM has no STAT, so its bits 18:16
read 0. The reset value in the table is that of the defect bits, and after
a core reset ``DEFECTS`` reads 0x80000000 for SM, 0x80010000 for PM and
0x00010000 for a TCM level, with dLOS and the TSF of SM and PM set if the
line is down. A read whose ``reg_valid`` falls in clock *r* + 2 or later
shows the step of a frame whose last row is reported in clock *r*, and one
whose ``reg_valid`` falls in clock *c* + 4 or later shows the dDEG decided at
a close in clock *c*.

A bit of ``DEFECT_LATCH`` is set in every clock in which its defect is
present, and a write of 1 clears it unless the defect is present in that
clock, so a defect that is still present cannot be cleared. Addresses
0x01033 to 0x0103F read 0.

A write of ``TIM_CTRL`` requests an evaluation of dTIM for its trail,
whatever the value written, once the trail's trace has been accepted since
the reset and unless dTIM is held (specification, "Trail signal fail and
holds"). A write of ``EXP_TTI`` requests none, so the host writes the
expected trace first and ``TIM_CTRL`` after it. ``EXP_TTI`` is undefined
after power-up and after a core reset, which sets every TIM mode to off, so
the host writes the bytes that a mode compares before it sets that mode.

A write of ``DEG_CTRL`` with DEGM 0 is ignored as a whole. ``DEG_CTRL`` is
used from the next close on and does not reset the runs of bad and good
intervals. A write of ``PM_PERIOD`` whose 32-bit value lies outside 1,024
to 66,845,700 is ignored, so a value with any of bits 31:26 set is too.
A write inside the range gives the length of every interval that opens at
the next close or later, so the running interval keeps its length. The
reset value of ``PM_PERIOD`` is the core parameter ``PM_PERIOD_RESET``,
60,000,000 on the prototype, which is one second of ``core_clk``. The upper
bound is the core parameter ``PM_PERIOD_LONGEST``, 66,845,700 on the
prototype, and the widths of ``PM_PERIOD``, DEGTHR and the record fields
follow from it. The tables give the prototype's widths, and `Widths at
another core clock`_ gives them for any ``PM_PERIOD_LONGEST``. A write
of ``PM_CTRL`` with bit 0 set closes the interval (a host close), and one
with bit 0 clear has no effect.

Interval records
^^^^^^^^^^^^^^^^

At a close in clock *c* the accumulators are copied into record *n*, the
*n*-th record since the core reset (from 0), and restart for the new
interval in the same clock. Record *n* is written to ring slot *s* = *n*
mod 64, one word a clock, words 0 to 15 in clocks *c* + 1 to *c* + 16, and
is read at ``PM_RECORD`` + 16\ *s* + *w*. ``PM_SECONDS`` increments in clock
*c* + 16, so a read whose ``reg_valid`` falls in *c* + 17 or later sees the
new count and every word of the record. A close that falls in clocks *c* +
1 to *c* + 16 is taken in clock *c* + 17, and two or more such closes are
taken as one.

===== ========================================================================
Word  Contents of record *n*
===== ========================================================================
0     interval number *n*, 32 bits, wrapping
1     row reports taken since the core reset and before clock *c*, 32 bits,
      wrapping, counted like ``SNAP_RX_ROWS``
2     bits 15:0 counted frames, bit 16 host close
3     bits 24:0 corrected symbols
4     bits 27:0 corrected bits, ones and zeros
5     bits 21:0 corrected codewords
6     bits 21:0 uncorrectable codewords
7     bit *p* near-end defect second, bit 8 + *p* far-end defect second and
      bit 16 + *p* monitored throughout, of trail *p*
8+p   trail *p*: bits 15:0 near-end errored blocks, bits 31:16 far-end
      errored blocks
===== ========================================================================

Bits that the table does not name read 0. Bit 16 of word 2 is set when a
host close was taken at the close of the interval, also when the period
expired in the same clock, and is clear when the close was the expiry of
the period alone. Word 7 has bits 16 and 17 set in every record,
because SM and PM are always monitored. The fields and the rules by which
they count are given in the specification.

The host reads the records by this sequence, which tells it which records
it read intact:

1. Read ``PM_SECONDS`` (*n1*).
2. Read the records it has not yet read, at most the 63 most recent, that
   is records *k* from max(*last*, *n1* - 63) to *n1* - 1, where *last* is
   the first record not yet read.
3. Read ``PM_SECONDS`` again (*n2*).

Record *k* is intact if *k* >= *n2* - 63. A record read before that may have
been overwritten while it was read and is counted as lost, as is every
record never read because the host fell behind (*k* < *n1* - 63). Record
*n1* - 64 is still in the ring when ``PM_SECONDS`` reads *n1*, but the write
of record *n1* may already be under way in its slot, so it is never intact
and is not read. The ring memory is undefined after power-up and after a
core reset, and a slot is read only once its record has been written.

Widths at another core clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With *L* = ``PM_PERIOD_LONGEST``, *P* = bits(*L*), *B* the width of the
frame count (bits(floor(*L* / 1,020)), at least 16) and *R* =
bits(floor(*L* / 255)), the fields are placed as the table gives, where
bits(*x*) is ceil(log2(*x* + 1)) (specification, "Widths and saturation").
The last column is a 400 MHz core clock with *L* = 400,000,000, where *P*
= 29, *B* = 19 and *R* = 21. The prototype's layout holds while *B* is 16.

=================== ======================= ================================ ==================
Field               Prototype               Any *L*                          *L* = 400,000,000
=================== ======================= ================================ ==================
``PM_PERIOD``       25:0                    *P* - 1:0, writes 1,024 to *L*   28:0
``DEG_CTRL``        DEGTHR 15:0, DEGM       DEGTHR *B* - 1:0, DEGM           18:0, 22:19, reset
                    19:16, reset 0x00070000 *B* + 3:*B*, reset 7 x 2^\ *B*    0x00380000
word 2              frames 15:0, host close frames *B* - 1:0, host close bit  18:0, bit 19
                    bit 16                  *B*
word 3              24:0                    *R* + 6:0                        27:0
word 4              27:0                    *R* + 9:0                        30:0
words 5 and 6       21:0                    *R* + 3:0                        24:0
errored blocks of   word 8 + *p*, near end  as the prototype while *B* is    word 8 + *p* and
trail *p*           15:0, far end 31:16     16, else near end in word 8 +    word 16 + *p*,
                                            *p* and far end in word 16 + *p* 18:0
record              16 words, at 0x01400 +  32 words when *B* > 16, at       32 words, 0x01400
                    16\ *s* + *w*           0x01400 + 32\ *s* + *w* for      to 0x017FF and
                                            *s* < 32 and at 0x01C00 + 32(\   0x01C00 to 0x01FFF
                                            *s* - 32) + *w* for *s* >= 32,
                                            words 24 to 31 read 0
record write        clocks *c* + 1 to *c* + *c* + 1 to *c* + 32 when *B* >   *c* + 1 to *c* +
                    16, deferred close in   16, deferred close in *c* + 33   32, *c* + 33
                    *c* + 17
=================== ======================= ================================ ==================

*L* must be at least ``PM_PERIOD_RESET`` and at most 1,069,547,519, so that
the corrected bits fit their word, and a core built outside these limits
does not elaborate. The host program reads no width from the hardware and
assumes the prototype's layout, so a core built with another *L* needs its
register table and record decoder changed to match.

Measurement registers
~~~~~~~~~~~~~~~~~~~~~

The time base, the delay measurement, the disruption monitor, the APS/PCC
receive side, the event log and the frequency count sit in ``rx_measure``
(specification, "Delay, disruption and protection measurements"). Trail
*p* is numbered as in `Defects and interval records`_, and the DM bits
exist for trails 1 to 7 (PM and TCM1 to TCM6). An APS/PCC level *l* (0 to
7) is the value of MFAS bits 6 to 8, as the specification gives.

========= ====================== ====== ========== ==========================================
Address   Name                   Access Reset      Contents
========= ====================== ====== ========== ==========================================
0x01800   ``TIME_LOW``           RO     0          bits 31:0 of ``TIME`` as a read takes it
                                                   into the holding register
0x01801   ``TIME_HIGH``          RO     0          bits 15:0, the upper 16 bits of the
                                                   holding register
0x01808   ``DM_MODE``            RW     0          trail mode, 0 template, 1 originator, 2
                                                   responder, 3 reads 3 and acts as 0: bits
                                                   3:2 PM, 5:4 TCM1, 7:6 TCM2, 9:8 TCM3,
                                                   11:10 TCM4, 13:12 TCM5, 15:14 TCM6
0x01809   ``DM_CTRL``            WO     0          bit 8 start, bits 2:0 trail (1 to 7)
0x0180A   ``DM_STATUS``          RO     0          bit 0 running, bit 1 result valid, bit 2
                                                   ended invalid, bit 3 timed out, bit 4
                                                   refused with the loop open, bit 5 refused
                                                   while one runs, bit 6 refused for a
                                                   maintenance signal, a trail that is not an
                                                   originator or a bad trail, bit 7 aborted
                                                   by a maintenance signal, bits 10:8 trail
                                                   of the last accepted start, bits 31:16
                                                   starts accepted, wrapping
0x0180B   ``DM_DELAY``           RO     0          receive stamp minus transmit stamp in core
                                                   clocks, 32 bits
0x0180C   ``DM_FRAMES``          RO     0          frame periods from the transmit stamp to
                                                   the receive stamp, 32 bits
0x0180D   ``DM_TIMEOUT``         RW     6000       bits 23:0, transmitted frames, 1 to
                                                   16,777,215
0x0180E   ``DM_BITS``            RO     0          bits 7:1 the bit offered to trail *p*,
                                                   bits 15:9 the bit of the last frame taken
                                                   at trail *p*, bits 23:17 loop closed at
                                                   trail *p*
0x01818   ``SDT_SOURCE``         RW     0x3        bit 0 LOS, bit 1 OOF, bit 2 LOF, bit 3 TSF
                                                   without dLOF and dLOM, bit 4 payload
0x01819   ``SDT_SEPARATION``     RW     600000     core clocks, 32 bits, 1 to 4,294,967,295
0x0181A   ``SDT_CTRL``           WO     0          bit 0 snapshot, bit 1 clear
0x0181B   ``SDT_STATUS``         RO     0          bit 0 disruption in progress, bit 1 a
                                                   disruption ended since the last snapshot,
                                                   bits 12:8 selected sources asserted now
0x0181C   ``SDT_COUNT``          RO     0          disruptions ended, 32 bits, wrapping,
                                                   as of the last snapshot
0x01820   ``SDT_LAST_LOW``       RO     0          bits 31:0 of the last duration
0x01821   ``SDT_LAST_HIGH``      RO     0          bits 15:0, its upper 16 bits
0x01822   ``SDT_SHORTEST_LOW``   RO     0          bits 31:0 of the shortest duration
0x01823   ``SDT_SHORTEST_HIGH``  RO     0          bits 15:0, its upper 16 bits
0x01824   ``SDT_LONGEST_LOW``    RO     0          bits 31:0 of the longest duration
0x01825   ``SDT_LONGEST_HIGH``   RO     0          bits 15:0, its upper 16 bits
0x01826   ``SDT_TOTAL_LOW``      RO     0          bits 31:0 of the sum of the durations
0x01827   ``SDT_TOTAL_HIGH``     RO     0          bits 15:0, its upper 16 bits
0x01828   ``APS_CHANGE``         W1C    0          bits 7:0, bit *l* set when level *l*
                                                   accepted a new value
0x01829   ``APS_STATUS``         RO     0          bits 7:0 level accepted since reset, bits
                                                   15:8 acceptance held
0x01830+l ``APS_RX``             RO     0          level *l* (0 to 7): the accepted APS/PCC
                                                   value, 32 bits
0x01838   ``EVENT_COUNT``        RO     0          entries written since the core reset, 32
                                                   bits, wrapping
0x01839   ``EVENT_STATUS``       RO     0          bit 0 an entry is pending, bits 31:16
                                                   merges since the core reset, wrapping
0x01840   ``FREQ_GATE``          RW     26         bits 4:0, *n* of a gate of 2^n core
                                                   clocks, 10 to 30
0x01841   ``FREQ_COUNT``         RO     0          ``rx_sclk`` cycles in the last complete
                                                   gate, 32 bits, saturating
0x01842   ``FREQ_STATUS``        RO     0          bit 0 LOS in the last complete gate, bit 1
                                                   a gate completed since the reset or the
                                                   last ``FREQ_GATE`` write, bits 12:8 *n* of
                                                   the last complete gate, bits 31:16 gates
                                                   completed, wrapping
0x02800   ``EVENT_LOG``          RO     X          slot *e* word *k* at ``0x02800 + 4e +
                                                   k``, see `Event log`_
========= ====================== ====== ========== ==========================================

Every read of this range and of the event log is answered 4 clocks after
its ``reg_valid``, an unmapped address of the two ranges included, which
reads 0. ``rx_registers`` passes the request from its request flops in the
clock after ``reg_valid`` (clock *q* + 1 for a ``reg_valid`` in clock
*q*). ``rx_measure`` registers the decoded request at the end of that
clock, registers its read data at the end of clock *q* + 2 and asserts its
answer in clock *q* + 3, which ``rx_registers`` registers onto
``reg_ready`` in clock *q* + 4. A register read therefore returns the value
of clock *q* + 2. A write is answered in 1 clock like every write below
0x03000, and ``rx_measure`` takes it in clock *q* + 1, so a written value
and the effect of a command are seen from clock *q* + 2 on.

A read of ``TIME_LOW`` copies all 48 bits of ``TIME`` of clock *q* + 1 into
the holding register and returns their low 32 bits. ``TIME_HIGH`` returns
bits 47:32 of the holding register, the value taken by the last
``TIME_LOW`` read, and 0 until the first. A host that reads ``TIME_LOW``
and then ``TIME_HIGH`` gets one value of ``TIME``, with no carry between
the halves. The stamps of the delay result, the disruption durations and
the log entries are values of the same ``TIME``.

``DM_MODE`` sets the source of each trail's DM bit. Bits 1:0 and 31:16 read
0. ``DM_BITS`` bit *p* is the value that ``rx_measure`` offers the frame
generator for trail *p*, which is the generated bit of an originator, and
of a trail in template mode too, and the echoed bit of a responder. A
trail in template mode still sends its template bit, and every trail sends
the pattern of a maintenance signal while one is sent. Bit 8 + *p* is the
DM bit of the last frame taken at trail *p*, and bit 16 + *p* is set while
the last three frames taken at trail *p* all carried the bit that bit *p*
shows. Bits 0, 8, 16 and 24 to 31 read 0.

A write of ``DM_CTRL`` with bit 8 set is a start request for the trail in
bits 2:0, and one with bit 8 clear has no effect. Every start request,
accepted or refused, clears ``DM_STATUS`` bits 7:1 in clock *q* + 1 and sets
the bit of its outcome. Bits 6:4 give the outcome of the last start request,
and bits 3:1 and 7 the ending of a measurement that ended after it, so an
ending after a refused start sets its bit beside the refusal's. An accepted
start sets bit 0, loads bits 10:8 with the trail, adds one to bits 31:16 and
samples ``DM_TIMEOUT``. A refused start changes nothing else: no bit is
inverted, and ``DM_DELAY``, ``DM_FRAMES``, bits 0 and 10:8 and the count
keep their values. The refusals are checked in this order and only the first
that applies is set:

====== =============================================================================
Bit    Refusal
====== =============================================================================
6      trail 0 in bits 2:0, a trail whose mode is not originator, or a maintenance
       signal in the frame that the generator is sending
5      a measurement is running
4      the loop of the trail is not closed (``DM_BITS`` bit 16 + *p* clear)
====== =============================================================================

A measurement ends with exactly one of bits 1, 2, 3 and 7 set and bit 0
cleared, in the clock given by the specification. ``DM_DELAY`` and
``DM_FRAMES`` are written only by an ending with bit 1, in the same clock,
and otherwise keep the values of the last result. ``DM_DELAY`` saturates at
0xFFFFFFFF, which only a ``DM_TIMEOUT`` above 3,947,580 frames can allow. A
write of ``DM_TIMEOUT`` whose 32-bit value is 0 or above 16,777,215 is
ignored, and a write is used by the next accepted start.

``SDT_SOURCE`` selects the sources of the disruption monitor, and
``SDT_STATUS`` bits 12:8 show, bit for bit, the selected sources asserted
in clock *q* + 2. A write of ``SDT_SEPARATION`` with the value 0 is
ignored. The two are used as they are in every clock, so a write changes
a disruption in progress (see `Requests that meet`_). ``SDT_CTRL`` bit 0
copies the live results into ``SDT_COUNT`` and the 48-bit durations, which
are read as pairs like the counters, and clears ``SDT_STATUS`` bit 1. Bit 1
zeroes the live results. With both bits in one write the copy is taken
first, so no disruption is lost between the two. A write with neither bit
has no effect. Every duration is in core clocks and wraps at 2^48, except
``SDT_TOTAL``, which saturates there. ``SDT_SHORTEST`` reads 0 while
``SDT_COUNT`` is 0.

An APS/PCC value is read in ``APS_RX`` with byte 4 of the channel (row 4,
column 5) in bits 31:24 and byte 7 in bits 7:0, the byte order of the
overhead registers. A write of 1 to a bit of ``APS_CHANGE`` clears it, and
an acceptance that sets the bit in clock *q* + 1 of the write wins. A host
that reports changes reads ``APS_CHANGE``, reports and clears only the bits
that it read set, and then reads ``APS_RX``. The value it reports is then
never older than the change it clears, and a change after the clear is
flagged for the next pass. ``APS_STATUS`` bits 15:8
are all equal in this release, each set while the acceptance of every
level is held.

``FREQ_GATE`` takes *n* from 10 to 30, and a write of any other 32-bit
value is ignored. A write inside the range restarts the gate from clock
*q* + 2 with the new *n*, clears ``FREQ_STATUS`` bit 1 and keeps
``FREQ_COUNT`` and the other status bits of the last complete gate until
the new gate completes. The reset value of ``FREQ_GATE`` is the core
parameter ``FREQ_GATE_RESET``, 26 on the prototype. The conversion of
``FREQ_COUNT`` into a rate is given in the specification.

The reset values of ``DM_TIMEOUT`` and ``SDT_SEPARATION`` are the core
parameters ``DM_TIMEOUT_RESET`` and ``SDT_SEPARATION_RESET``, 6,000 frames
(about 109 ms) and 600,000 clocks (10 ms) on the prototype. A core reset
returns every register of this range to its reset value. Addresses 0x01802
to 0x01807, 0x0180F to 0x01817, 0x0181D to 0x0181F, 0x0182A to 0x0182F,
0x0183A to 0x0183F and 0x01843 to 0x018FF read 0 and ignore writes.

Event log
^^^^^^^^^

The event log is a ring of 512 entries of four words, slot *e* (0 to 511)
word *k* at ``0x02800 + 4e + k``. Entry *n*, the *n*-th entry written since
the core reset (from 0), is in slot *n* mod 512.

===== ========================================================================
Word  Contents of an entry
===== ========================================================================
0     stamp, bits 31:0 of ``TIME``
1     bit 31 merged, bits 27:24 type, bits 18:16 source, bits 15:0 bits 47:32
      of the stamp
2     data, by type
3     reads 0
===== ========================================================================

==== ======================= ================ ================================================
Type Event                   Source           Data
==== ======================= ================ ================================================
0    defect change           trail *p*        the trail's ``DEFECTS`` word after the change
1    APS/PCC change          level *l*        the new accepted value, as in ``APS_RX``
2    disruption start        0                bits 4:0 the selected sources asserted at the
                                              start, in the bit order of ``SDT_SOURCE``
3    disruption end          0                the live disruption count after the end, 32
                                              bits
==== ======================= ================ ================================================

Bits 30:28 and 23:19 of word 1 read 0, and types 4 to 15 are not used. The
stamp of each type and the rules of the pending entries are given in the
specification. ``EVENT_COUNT`` increments in the clock in which an entry is
written, and ``EVENT_STATUS`` bits 31:16 in the clock of a merge.

The memory is read in clock *q* + 2 of a read. A log write to the slot that
a read reads in the same clock is delayed by one clock, and the entry stays
pending for it, so the read returns the entry before it. The host reads the
log by this sequence, which tells it which entries it read intact:

1. Read ``EVENT_COUNT`` (*n1*).
2. Read the entries it has not yet read, at most the 512 most recent, that
   is entries *k* from max(*last*, *n1* - 512) to *n1* - 1, where *last* is
   the first entry not yet read. Entry *k* is in slot *k* mod 512.
3. Read ``EVENT_COUNT`` again (*n2*).

Entry *k* is intact if *k* >= *n2* - 512. An entry read before that may
have been overwritten by entry *k* + 512 while it was read and is counted
as lost, as is every entry that the host never read because it fell more
than 512 entries behind (*k* < *n1* - 512). The counts are compared modulo
2^32. An entry is written in a single clock, so no entry is ever read
half-written. The ring memory is undefined after power-up and after a core
reset, and a slot is read only once ``EVENT_COUNT`` shows that its entry
has been written.

Transmit registers
~~~~~~~~~~~~~~~~~~

========= ==================== ====== ===== ==========================================
Address   Name                 Access Reset Contents
========= ==================== ====== ===== ==========================================
0x03000   ``TX_CTRL``          RW     0x3   bit 0 PRBS-31 payload (else zeros), bit 1
                                            FEC parity (else zero parity), bit 2 take
                                            overhead from the template
0x03001   ``TX_BIP_MASK``      RW     0     bits 7:0 XOR on the SM BIP-8, bits 15:8 on
                                            the PM BIP-8
0x03002   ``TX_FRAME_COUNT``   RO     0     frames sent since the core reset, 32 bits,
                                            wrapping
0x03003   ``TX_TCM_SELECT``    RW     0     bits 5:0, bit *t* - 1 generates the BIP-8
                                            of TCM\ *t*
0x03004   ``TX_TCM_MASK_LOW``  RW     0     XOR on the BIP-8 of TCM1 (bits 7:0), TCM2
                                            (15:8), TCM3 (23:16) and TCM4 (31:24)
0x03005   ``TX_TCM_MASK_HIGH`` RW     0     XOR on the BIP-8 of TCM5 (bits 7:0) and
                                            TCM6 (15:8)
0x03006   ``TX_BIP_CTRL``      RW     0     bit 0 counted masks (else continuous)
0x03007   ``TX_BIP_FRAMES``    RW     0     *N*, 32 bits, a write starts a counted run
                                            of *N* frames
0x03008   ``TX_BIP_LEFT``      RO     0     frames of the run not yet started, 32 bits
0x03009   ``TX_MAINT``         RW     0     bits 1:0 maintenance signal: 0 none, 1
                                            ODU-AIS, 2 ODU-OCI, 3 ODU-LCK
0x0300A   ``APS_TX_ENABLE``    RW     0     bits 7:0, bit *l* sends ``APS_TX`` of level
                                            *l* in place of the template bytes
0x03010+l ``APS_TX``           RW     0     level *l* (0 to 7): APS/PCC value, 32 bits
0x04000   ``OH_TEMPLATE``      RW     X     frame *m* (MFAS) overhead byte *b* in word
                                            ``0x04000 + 16m + b div 4``
========= ==================== ====== ===== ==========================================

The generator always overwrites the FAS, MFAS and SM BIP-8 positions of the
template. In a frame without a maintenance signal it also overwrites the PM
BIP-8 and the BIP-8 of every level that ``TX_TCM_SELECT`` selects.
``TX_CTRL``, ``TX_BIP_MASK``, ``TX_TCM_SELECT``,
both ``TX_TCM_MASK`` registers and ``TX_BIP_CTRL`` are sampled on word 0 of
each frame and apply to the whole frame. A write applies from the first
frame whose word 0 is on ``tx_data`` 8 or more clocks after its
``reg_valid`` at the core port. With ``TX_CTRL`` bit 0 clear the payload is
zero, but the PRBS-31 sequence keeps running over the payload words, so it
resumes at the position it would have had.

``TX_MAINT``, ``APS_TX_ENABLE`` and the eight ``APS_TX`` registers are
sampled on word 0 of each frame with the registers above and follow the
same write rule. A frame sent with a maintenance signal carries
the pattern of the signal in place of the whole ODU, as the specification
gives in "Maintenance signals". The PM and TCM masks are not applied to such
a frame, and ``TX_BIP_LEFT`` counts it like any other frame.

A frame whose MFAS modulo 8 is *l* carries ``APS_TX`` of level *l* in
row 4, columns 5 to 8 (bytes 4 to 7 of frame word 765, bits 95:64 of the
word), byte 4 from bits 31:24, when bit *l* of ``APS_TX_ENABLE`` was set at
its word 0 and no maintenance signal is sent. Otherwise the four bytes come
from the template, or are zero with the template off, and a maintenance
signal fills them with its pattern. The value is that of the frame's word
0, so the four bytes of a frame never mix two writes. Addresses 0x0300B to
0x0300F and 0x03018 to 0x030FF read 0.

The eight BIP-8 masks are ``TX_BIP_MASK`` and the two ``TX_TCM_MASK``
registers. A frame carries them when ``TX_BIP_CTRL`` bit 0 is clear, or when
it is set and the frame belongs to a counted run. A write of *N* to
``TX_BIP_FRAMES`` starts a run of the *N* frames from the first frame that
the rule above gives, and ``TX_BIP_LEFT`` is loaded with *N* in the clock
after the write. That frame is the first that the generator starts after
the load, because a write reaches the generator within 2 clocks and the
generator starts a frame at least 6 clocks before its word 0 is on
``tx_data``. Every frame that the generator starts takes one frame
of the run and decrements ``TX_BIP_LEFT`` while it is above 0, in either
mode, so the mode only decides whether the masks depend on the run. A frame's applied
mask at a position is the mask byte when the frame carries the masks and
the position is generated (SM, PM, or a level that ``TX_TCM_SELECT``
selects), and 0 otherwise. The transmit core reports the applied masks on
``bip_valid`` and keeps no BIP-8 counters of its own. ``TX_BIP_LEFT`` is 0
after a core reset, so a counted run never survives one.

Injector registers
~~~~~~~~~~~~~~~~~~

Mask word *w* (0 to 1,019) bits ``[127-32k : 96-32k]`` are at ``0x10000 + 4w
+ k`` for mask A and ``0x11000 + 4w + k`` for mask B. The masks are X after
power-up in the ASIC model and are used only after the host enables them.

========= ==================== ====== ===== ==========================================
Address   Name                 Access Reset Contents
========= ==================== ====== ===== ==========================================
0x05000   ``INJ_CTRL``         RW     0     bits 1:0 mode (0 off, 1 once, 2 every
                                            Nth frame, 3 for M frames), bit 4 mask B
                                            (else A), bit 8 random errors on
0x05001   ``INJ_PERIOD``       RW     1     N in frames, 32 bits
0x05002   ``INJ_FRAMES``       RW     1     M in frames, 32 bits
0x05003   ``INJ_RATE``         RW     0     random threshold, bits 23:0
0x05004   ``INJ_SEED``         RW     1     random seed, 32 bits
0x05005   ``INJ_STATUS``       RO     0     bit 0 arm pending, bit 1 mask applied to
                                            the current frame, bit 2 that mask is B
0x05006   ``INJ_MASKED``       RO     0     frames masked since the core reset, 32
                                            bits, wrapping
0x05007   ``INJ_SYMBOLS``      RO     0     symbols injected since the core reset, by
                                            mask or at random, 32 bits, wrapping
========= ==================== ====== ===== ==========================================

Every write to ``INJ_CTRL`` arms the sequencer. The settings of all injector
registers are taken, and the random generators seeded, on the next frame
start, which is the first frame that the mode counts. That is the first
frame whose word 0 is on ``tx_data`` 7 or more clocks after the
``reg_valid`` of the write at the core port. ``INJ_STATUS`` bit 0 is set
from the write until then. A write to the other injector registers alone
changes nothing until the next write to ``INJ_CTRL``.

Random errors (bit 8) do not depend on the mode, which selects the masked
frames only. In mode 2 an ``INJ_PERIOD`` of 0 masks no frame, and in mode 3
an ``INJ_FRAMES`` of 0 masks none. Mode 1 ignores both.

Trace registers
~~~~~~~~~~~~~~~

The trace control registers sit in the shell range at 0x00100 to 0x001FF
and are answered by the trace, like the ring. Trace entry *e* (0 to 6,143)
is read as eight words. Words 0 to 3 are data bits ``[127-32k : 96-32k]``,
word 4 bits 15:0 are the corrected flags with bit *j* for byte *j*, and
words 5 to 7 read 0.

========= ==================== ====== ====== ==========================================
Address   Name                 Access Reset  Contents
========= ==================== ====== ====== ==========================================
0x00100   ``TRACE_CTRL``       RW     0x6    bit 0 arm (write 1, reads 0), bit 1
                                             trigger on loss of frame, bit 2 trigger on
                                             uncorrectable codeword, bit 3 host trigger
                                             (write 1, reads 0), bit 4 stop (write 1,
                                             reads 0)
0x00101   ``TRACE_STATUS``     RO     0      bit 0 writing, bit 1 triggered and
                                             counting, bit 2 stopped, bit 3 host trigger
                                             pending, bit 4 cause loss of frame, bit 5
                                             cause uncorrectable, bit 6 cause host
0x00102   ``TRACE_POST``       RW     3060   bits 12:0, words written after the
                                             trigger word, 0 to 6,143
0x00103   ``TRACE_TRIGGER``    RO     0      bits 12:0 entry of the trigger word, bit
                                             31 a trigger was taken
0x00104   ``TRACE_WRITE``      RO     0      bits 12:0 next entry to be written, bit
                                             31 the ring has wrapped since the arm
0x00108+f ``TRACE_FRAME``      RO     0      frame start *f* (0 to 7, newest first):
                                             bits 12:0 entry, bit 31 valid
========= ==================== ====== ====== ==========================================

Every write of ``TRACE_CTRL`` loads bits 1 and 2, so a write that arms the
trace also sets its trigger mask, and a write without bit 0 changes the mask
of a running capture at once. The arm clears the status, the indices and
the frame starts and starts writing at entry 0, and an arm while the trace
is running restarts it. A host trigger (bit 3) is taken only while the trace
is writing and has taken no trigger, and it is taken on the next word
written. A stop (bit 4) is taken only while the trace is writing, and the
word written in the stop clock is the last one. A value of ``TRACE_POST``
from 6,144 to 8,191 is taken as 6,143. The count is copied at the trigger,
so a later write of ``TRACE_POST`` applies to the next capture, and with
``TRACE_POST`` at 0 the trigger word is the last one written. Once stopped,
the oldest entry is ``TRACE_WRITE`` if the ring has wrapped and entry 0
otherwise. A frame start loses its valid bit when the ring overwrites its
entry.

The write data travels from the tap along a chain of the twelve banks, one
register a bank, so bank *b* writes 1 + *b* clocks after the chain's root.
After a stop, bit 2 of ``TRACE_STATUS`` rises only when bank 11 has written
its last word, 13 clocks after the stop clock, and bit 0 falls the clock
after the stop, so for 12 clocks neither bit is set. A ring read is answered
5 clocks after ``reg_valid`` at the trace, or 6 when the ring writes the same
entry in the clock of the read, and a read of entries 6,144 to 8,191 is
answered in 1 clock with 0. The trace control registers are answered in 1
clock.

Requests that meet
------------------

These rules give the outcome wherever two requests can meet on one
register, memory or resource. Where a rule says that the order is free,
either outcome is correct and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Host write of ``ALARM_LATCH`` and a hardware event on the same bit in
       one clock
     - The bit stays set. An event is never lost to a clear.
   * - Host read of a counter and a hardware update of it
     - Counters and the snapshot position are read only through the
       snapshot copy, which changes only while ``CORE_STATUS`` bit 4 is
       set. A read during that time returns old or new values, word by
       word, and the order is free. A read with bit 4 clear returns the last
       snapshot.
   * - Host read of a live register (``OOF_COUNT``, ``FRAME_COUNT``,
       ``RX_MFAS``, ``TX_FRAME_COUNT``, ``INJ_MASKED``, ``INJ_SYMBOLS``,
       ``DEFECTS``, ``PM_SECONDS``, ``TIME_LOW``, ``TIME_HIGH``,
       ``DM_DELAY``, ``DM_FRAMES``, ``DM_BITS``, ``APS_RX``,
       ``EVENT_COUNT``, ``FREQ_COUNT`` or a status register) and a hardware
       update of it in the same clock
     - The read returns the value before or after the update, and the order
       is free.
   * - Snapshot and an increment
     - The snapshot is taken at a row boundary. Every codeword whose report
       came before the boundary is included, and none after it. Every
       counter, the accounting counters included, is latched at the same
       boundary. ``SNAP_RX_ROWS`` and ``SNAP_TX_ROWS`` are latched in the
       boundary clock too, so the position and the counters of one snapshot
       always come from the same boundary.
   * - Snapshot requested while bit 4 is set
     - It is held and taken at the first row boundary after the running one
       completes. Further requests while one is held are merged with it.
   * - Clear and an increment
     - The clear takes effect at a row boundary. Reports before it are
       discarded and reports from the boundary on are counted. A clear sets
       the counters and their snapshot copy to 0, except that the live
       injected-symbol count restarts at the pending symbols. The snapshot
       position and its running counts are kept.
   * - Snapshot or clear and an accounting report
     - The boundary waits for a clock in which no accounting report, table
       access or outcome is in flight, so a report of the injector and its
       table update fall on the same side of it.
   * - Injector report and receive read of one accounting entry
     - They never share a clock. For a row received in frame, the receive
       side reads the row's 16 entries in lane order, and after the
       frame's last row the frame's eight positions in order, one a clock
       from the clock in which the row's first word is on ``tap_data``,
       passing over every clock in which the injector reports or writes.
       The outcome follows the order of the clocks. A repeated report of
       one entry before its read counts the old count as not accounted.
   * - Snapshot and clear in one write
     - The snapshot latches the counts up to the boundary and the counting
       restarts from 0 at the same boundary, so no report is lost or
       counted twice.
   * - ``OOF_THRESHOLD`` written while misses are being counted
     - The running miss count is kept. The new value is used from the next
       expected FAS position. If that FAS misses too, OOF is declared when
       the count, with that frame included, has reached the new value.
   * - ``INJ_CTRL`` mode or mask selection changed mid-frame
     - The frame in progress is finished with the previous setting. The new
       one applies from the next frame start.
   * - A BIP-8 mask, ``TX_TCM_SELECT``, ``TX_BIP_CTRL`` or ``TX_MAINT``
       written mid-frame
     - The frame in progress keeps the values sampled on its word 0. The
       new value applies from the first frame whose word 0 is on
       ``tx_data`` 8 or more clocks after the write's ``reg_valid``.
   * - ``TX_BIP_FRAMES`` written during a counted run
     - The frames already started keep their masks. The old run ends and
       the new one of *N* frames starts at the frame that the write rule
       gives, so the frames between the write and that frame belong to
       the old run while it lasts. A write of 0 ends the run there.
   * - ``RX_TCM_SELECT`` written while a frame is received
     - Each frame uses the select sampled when its word 0 left the decoder
       bank, for its BIP-8 compare, its BEI and BIAE counts and its BIP-8
       accounting, whenever its last row is reported.
   * - Snapshot or clear and a BIP-8 report
     - The ``bip_valid`` clocks of a row follow its ``acct_valid`` clocks
       with no gap, and the boundary waits for a clock with neither, so a
       row's codeword and BIP-8 reports fall on the same side of it. The
       BIP-8 balance holds at every snapshot, and a clear restarts the
       injected BIP-8 bits at the pending bits.
   * - Core reset during a counted run or with BIP-8 entries pending
     - The run ends (``TX_BIP_LEFT`` is 0 and the masks apply continuously
       or not at all, by the reset value of ``TX_BIP_CTRL``), every entry
       mark is cleared and every counter starts at 0. The transmit and
       receive halves of the core share one reset, so they are never reset
       apart.
   * - Receive or transmit line reset alone (LOS, a cable pull, a
       host-held line reset) during BIP-8 injection
     - The core keeps running. Frames received out of frame are not
       compared, their positions end as not compared when the transmit core
       overwrites them, and the balance holds at every snapshot. After the
       receiver is in frame again, a position is compared from the third
       frame in frame on.
   * - Two writes of ``INJ_CTRL`` before the frame start that takes the first
     - A second write whose ``reg_valid`` is 7 or more clocks before word 0
       of that frame on ``tx_data`` replaces the first, and the frame uses
       its settings alone. A later second write leaves that frame to the
       first write and arms again for the next frame start, so in mode 1 two
       frames are masked.
   * - Host write of the overhead template or a mask word that the transmit
       chain reads in the same clock
     - The write is delayed by the transmit core until a clock without that
       read, and ``reg_ready`` comes later. A frame being sent can see the
       old or the new value of that word, and the order is free.
   * - Host read of the trace ring while it is written
     - A read of the entry that the ring writes in the same clock waits one
       clock. Any read returns the entry as it is in the RAM, so a
       consistent capture is read once ``TRACE_STATUS`` bit 2 is set.
   * - Two or more triggers (host, loss of frame, uncorrectable codeword) on
       one word
     - One trigger is taken, and every cause present on that word is set in
       ``TRACE_STATUS``.
   * - Host stop and a trigger in one clock
     - Both are taken. The trigger entry and its cause are recorded, and the
       trigger word is the last one written.
   * - Arm, host trigger and stop in one write of ``TRACE_CTRL``
     - The arm wins over the stop, which is ignored. A host trigger in the
       same write is taken on entry 0.
   * - ``RESET_CTRL`` written while a reset that it controls is running
     - Bit 0 starts the 16 clocks of the core reset again. Bit 1 is ignored
       while a bridge reset is pending or running. Both bits in one write
       start both resets.
   * - Host read of ``TTI_SM``, ``TTI_PM`` or a ``TTI_TCM`` word as the
       accepted TTI is replaced
     - The word comes from the copy accepted in the clock after
       ``reg_valid``. A read whose ``reg_valid`` falls two clocks before the
       last word of the multiframe is on ``tap_data`` returns the old word,
       and one in the clock before it the new word. Reads of the 16 words
       can therefore mix two copies. A host that needs one copy clears
       ``TTI_CHANGE``, reads the words, reads ``TTI_CHANGE`` and reads the
       words again if its bit is set.
   * - Host write of ``TTI_CHANGE`` and an acceptance that sets the same bit
       in one clock
     - The bit stays set. The acceptance is taken in the clock before the
       last word of the multiframe is on ``tap_data``, so a clear whose
       ``reg_valid`` falls in that clock is lost, and a clear one clock later
       takes effect.
   * - Same-address SRAM read and write in one clock
     - It never happens in the core or the shell. The decoder buffer reads
       slots that its writes have left, the FIFOs read only entries that the
       other side has published, the analyzer never reads a counter word
       in the clock in which it writes it, and the trail trace capture
       writes only the spare bank of a trace, which neither it nor the host
       reads while it is written. A host access to the template, a
       mask or the trace ring that meets the hardware's access to the same
       word waits one clock. The ASIC model returns X if it ever does
       happen. A host read of a record word that the ring writes in the same
       clock waits one clock, so it returns the new word. A host write of an
       ``EXP_TTI`` word that the evaluation of dTIM reads in the same clock
       is taken, and the written value is passed to the comparison in place
       of the memory's read data.
   * - Host close and the expiry of the period in one clock
     - One close is taken, and the record marks it as a host close.
   * - Host close, or any other close, while the previous record is
       written (clocks *c* + 1 to *c* + 16 after a close in clock *c*)
     - The close is taken in clock *c* + 17, so the record is never torn
       and ``PM_SECONDS`` counts every record. Two or more closes in those
       clocks are taken as one. The expiry of the period cannot fall there,
       because an interval is at least 1,024 clocks long.
   * - A frame's last-row report, or a row report, in the clock of a close
     - Its events belong to the interval that opens in that clock.
   * - ``PM_PERIOD`` written during an interval
     - The running interval keeps its length. The last value whose write
       has its ``reg_valid`` 2 or more clocks before a close gives the length
       of the interval that opens at that close.
   * - ``DEG_CTRL`` written during an interval
     - The evaluation of dDEG at a close takes ``DEG_CTRL`` as it is in the
       clock of the close, so a write is used at every close from 2 clocks
       after its ``reg_valid`` on. The runs of bad and good intervals are
       kept.
   * - ``RX_TCM_SELECT`` written during an interval
     - The errored blocks and far-end errored blocks of a frame follow the
       select sampled when its word 0 left the decoder bank, as the
       tandem-connection counters do. The defects follow the register. A
       level whose bit is cleared has its defects, filters, accepted STAT
       and dDEG runs reset at once and held, and a level whose bit is set
       starts from that state. Either way the level's monitored-throughout
       bit is 0 in the record of the interval. A write that leaves a
       level's bit as it was changes nothing for that level.
   * - Host clear of ``DEFECT_LATCH`` and a defect present in the same clock
     - The bit stays set.
   * - ``TIM_CTRL`` write and an acceptance of the same trail's trace
     - Each requests an evaluation of dTIM, and two requests in one clock
       are one evaluation. An evaluation takes the accepted TTI and the
       mode as they are at its start. A request that arrives while the
       trail's evaluation runs causes one more evaluation after it, so dTIM
       ends by reflecting the latest mode and accepted TTI.
   * - ``TIM_CTRL`` write while dTIM is held
     - While the trail has dAIS, dOCI, dLCK or dLTC, and after they clear
       until the next acceptance, dTIM is 0 and a ``TIM_CTRL`` write
       evaluates nothing. The next acceptance evaluates with the mode then
       in ``TIM_CTRL``.
   * - ``EXP_TTI`` written while an evaluation of that trail runs
     - The evaluation compares each expected word as it is in the clock in
       which it reads that word, a write in that same clock included, so it
       uses the old or the new value of a word written while it runs, and
       the order is free. The write requests no evaluation. The host writes
       ``TIM_CTRL`` after ``EXP_TTI`` to have the new trace compared.
   * - Core reset during an interval or a record write
     - Every defect, filter and accumulator, the period counter and
       ``PM_SECONDS`` return to their reset values, and ``TIM_CTRL``,
       ``DEG_CTRL`` and ``PM_PERIOD`` to theirs. The interval in progress
       is not recorded, and a record being written may be left incomplete
       in its slot. The first interval opens in the first clock after the
       reset, and the first record after it is record 0, so the host
       starts its read sequence again at record 0.
   * - Register request while the domain behind it is in reset
     - It is not passed on. The router answers a request for ``otn_core``
       during a core reset at once with read data 0 and no effect. The
       bridge issues no request while its own core half is in reset, and the
       host protocol gives the answer that the host then sees.
   * - Core reset while the core owes an answer
     - The core gives no ``reg_ready`` for it, and the router answers at
       once with read data 0. A template or mask write that was still
       waiting may or may not have been performed, so the host writes that
       word again after the reset.
   * - Register request in the first ``core_clk`` clock after a reset ends
     - It is accepted and answered exactly once, with the reset values of
       the registers. Counter and snapshot position reads return 0.
   * - Host reads of ``TRAIN_RESULT`` while the training results change
     - A read of lane 0 copies all twelve lanes in the clock after the
       request, and every read returns that copy, so a pass that starts at lane 0
       sees one capture. Whether the copy holds the capture before or after
       a change is free.
   * - Delay start and a frame start of the generator
     - A start with its ``reg_valid`` in clock *q* is evaluated in clock
       *q* + 1. A frame whose word 0 leaves the generator in clock *q* + 1
       is sent with the old bit, and frame *F* is the first whose word 0
       leaves in clock *q* + 2 or later, so the transmit stamp is never
       earlier than *q* + 2.
   * - Delay start and a ``TX_MAINT`` write
     - The start is refused when the frame being sent in clock *q* + 1,
       which is the frame whose word 0 leaves the generator in that clock
       or else the last one to leave before it, carries a maintenance
       signal. A ``TX_MAINT`` write that applies to frame *F* or to a
       later frame before the end aborts the measurement in the clock in
       which that frame's word 0 leaves the generator. A write that ends
       the signal lets a start succeed from the first frame sent without
       it, once the loop has closed again.
   * - Delay start in the clock in which a measurement ends
     - The start sees the measurement still running and is refused with
       ``DM_STATUS`` bit 5, and the ending's bit is cleared with bits 7:1.
       The result registers keep the result. A host waits for bit 0 to
       read 0 before it starts again.
   * - ``DM_MODE`` written while a measurement runs
     - A write that takes the running trail out of originator mode ends the
       measurement invalid in clock *q* + 1. A write that changes other
       trails, or leaves the running trail an originator, changes nothing
       in the measurement. A trail that becomes a responder echoes from
       the next frame taken, or offers 0 until one is.
   * - ``DM_TIMEOUT`` written while a measurement runs
     - The running measurement keeps the value sampled at its start. The
       new value applies to the next accepted start.
   * - Two endings of a delay measurement in one clock
     - One is taken, in the order aborted, ended invalid, result, timed
       out, and only its status bit is set.
   * - Disruption snapshot or clear in the clock in which a disruption end
       is declared
     - The command is applied first. A snapshot holds the results without
       that disruption and leaves ``SDT_STATUS`` bit 1 set by the end, and a
       clear is followed by the end, so the live results hold that
       disruption alone. A disruption in progress at a clear is counted
       after it with its whole duration.
   * - ``SDT_SOURCE`` or ``SDT_SEPARATION`` written during a disruption
     - Both are used in every clock from *q* + 2 on. A source deselected
       stops counting as asserted at once. An end is declared in the first
       clock in which the clear clocks since the last asserted clock reach
       the value then in force, so a shorter separation can end a
       disruption in clock *q* + 2.
   * - ``APS_TX`` or ``APS_TX_ENABLE`` written as a frame is sent
     - The frame uses the values sampled at its word 0. A write applies from
       the first frame whose word 0 is on ``tx_data`` 8 or more clocks
       after its ``reg_valid``, as every transmit control does.
   * - Host write of ``APS_CHANGE`` and an acceptance that sets the same bit
       in clock *q* + 1 of the write
     - The bit stays set. A host that clears only the bits it read set
       never loses a change.
   * - A log event and a host read of the log or of ``EVENT_COUNT``
     - ``EVENT_COUNT`` returns its value of clock *q* + 2 like every
       register of the range. A log write to the slot that a host read
       reads in clock *q* + 2 is delayed by one clock and returns the entry
       before it, which the read sequence then counts as lost.
   * - Two events of one source before its pending entry is written
     - They make one entry with the stamp of the first, the data of the
       last and the merged bit set, and ``EVENT_STATUS`` bits 31:16 count
       one merge.
   * - ``FREQ_GATE`` written during a gate
     - A gate that completes in clock *q* + 1 is stored as complete. The
       gate running then is discarded and a new gate of the new *n* starts
       in clock *q* + 2, ``FREQ_STATUS`` bit 1 is cleared, and
       ``FREQ_COUNT`` keeps the last complete gate until the new one
       completes.
   * - Host reads of ``TIME_LOW`` and ``TIME_HIGH``
     - A ``TIME_LOW`` read copies all 48 bits in one clock, so a read of
       ``TIME_HIGH`` after it returns the upper bits of the same value,
       whatever ``TIME`` has done since. A ``TIME_HIGH`` read alone returns
       the copy of the last ``TIME_LOW`` read.
   * - Core reset during a delay measurement, a disruption, a gate or a
       log write
     - Everything in ``rx_measure`` returns to its reset value in the
       clock of the reset. The measurement, the disruption and the gate
       are lost and not logged, the pending entries are dropped, and the
       transmit side restarts at MFAS 0 sending template DM bits. The
       router answers requests for these ranges with 0 while the reset
       lasts.
   * - Receive line reset (LOS, a cable pull or ``LINE_CTRL`` bit 0) alone
       during a delay measurement
     - The frames received while the line is down are out of frame, so the
       measurement ends invalid at the decision of the first such frame
       period that takes part, and never with a result.
   * - Transmit line reset (``LINE_CTRL`` bit 1) alone during a delay
       measurement
     - ``tx_line_break`` ends the measurement invalid in the first clock of
       the reset. It is a level, so a start accepted while the line is held
       ends invalid in the clock after it.
   * - Bridge reset alone during a measurement
     - Nothing in the core changes. A request that the router had already
       issued completes and is not answered, so the host reads
       ``DM_STATUS`` or ``SDT_STATUS`` again after the bridge is back.
   * - Host-held receive line reset and LOS at once
     - The line is held in reset and ``rx_line_down`` is asserted either way.
       LOS is not declared or counted while the host holds the reset.
