Host protocol
-------------

The host reaches every register through the Ethernet bridge. A request is
one raw Ethernet frame with the IEEE local experimental EtherType 0x88B5,
sent to the prototype's MAC address, and it carries one operation and a
16-bit sequence number. The host keeps one request outstanding and resends
it, unchanged, when no matching response arrives in time. The bridge
executes a request whose sequence number differs from that of the last
executed request and keeps the response in a one-entry cache. A repeat of
the cached sequence number is answered from the cache and is not executed
again, so a retried clear or snapshot takes effect once.

A host program starts with a session open. The bridge always executes it,
and it has no effect other than opening the session and clearing the
response cache. Every reset of either side of the bridge closes the session
and clears the cache, and every response carries the reset epoch, a count
of those resets. While the session is closed the bridge refuses register
operations without executing them. Together these rules make every request
execute at most once, across resets of either side and restarts of the host
program, as long as the host follows the rules below and the link never
reorders frames.

Frame format
~~~~~~~~~~~~

Requests and responses share one layout. Offsets count from the first byte
of the destination address. Every field of more than one byte is sent most
significant byte first.

====== ===== ================ ====================================== ==================================
Offset Bytes Field            Request                                Response
====== ===== ================ ====================================== ==================================
0      6     destination      the bridge address                     source address of the request
6      6     source           the host's address                     the bridge address
12     2     EtherType        0x88B5                                 0x88B5
14     1     opcode           see below                              request opcode + 0x80
15     1     status           0                                      see below
16     2     sequence         chosen by the host                     copied from the request
18     2     epoch            0, ignored                             reset epoch of the bridge
20     2     count            words, 1 to 256                        copied from the request
22     4     address          word address, bits 31:20 zero          copied from the request
26     4n    data             write data, n = count, writes only     read data, reads answered
                                                                     DONE or REPLAY only
====== ===== ================ ====================================== ==================================

The frame is padded with zeros after the data to 60 bytes and ends with the
frame check sequence, so the shortest frame is 64 bytes. A data word is sent
as bits 31:24 first. A burst moves ``count`` words at the addresses
``address`` to ``address + count - 1``, word *i* at offset ``26 + 4i``. The
longest request is a write burst of 256 words, 1,054 bytes with the frame
check sequence, and the longest response is a read response of the same
size.

========== ================= ======= ===========================================
Opcode     Name              count   Effect
========== ================= ======= ===========================================
0x01       ``READ``          1       read one word
0x02       ``WRITE``         1       write one word
0x03       ``READ_BURST``    1-256   read consecutive words
0x04       ``WRITE_BURST``   1-256   write consecutive words
0x05       ``SESSION_OPEN``  1       open the session, clear the response cache.
                                     The address field carries the host's
                                     session tag and the bridge echoes it.
========== ================= ======= ===========================================

====== =========== ==============================================================
Status Name        Meaning
====== =========== ==============================================================
0x00   ``DONE``    executed now
0x01   ``REPLAY``  repeat of the cached request, answered from the cache, not
                   executed again
0x02   ``CLOSED``  refused without execution because no session was opened since
                   the last reset of the bridge
====== =========== ==============================================================

A session open is always answered ``DONE``. A ``REPLAY`` carries the
opcode, count, address and read data of the cached request, whatever the
repeat contained. The address space seen through the bridge is the register
map of this manual, so a read of an unmapped address returns 0 and a write to
it is ignored.

Frames that are dropped
~~~~~~~~~~~~~~~~~~~~~~~

The bridge never answers a frame that it cannot accept. It drops the frame
silently and the host's retry covers the loss. Frames are checked in two
places. The receive MAC discards a frame before it reaches the receive FIFO,
and the parser discards it after reading it from the FIFO and counts it in
``BRIDGE_DROPS``.

=================================================== =========
Frame                                               Dropped by
=================================================== =========
``RX_ER`` asserted, or no SFD after the preamble    MAC
frame check sequence wrong                          MAC
shorter than 64 or longer than 1,518 bytes          MAC
too long for the free space of the receive FIFO     MAC
destination other than the bridge address
(broadcast and multicast included)                  parser
EtherType other than 0x88B5 (VLAN tags included)    parser
opcode not in the table (responses included)        parser
count outside the range of the opcode               parser
address above 0xFFFFF, or a burst that runs past it parser
frame too short for the header and its write data   parser
=================================================== =========

A frame whose SFD is the first byte with ``RX_DV`` is dropped by the MAC
when ``IDDRX1F`` delivers both nibbles of a byte in one clock, and kept when
the high nibble comes a clock after the low one, so a host must send at
least one preamble byte. Any number of preamble bytes from one on is
accepted.

Bytes after the write data are padding and are ignored.

A frame of *n* bytes, counted from the destination address to the frame
check sequence, takes *n* + 2 bytes of the 2,048-byte receive FIFO with its
length. It is kept when *n* + 2 is at most the free space, which is 2,048
bytes less those of the frames written and not yet released. The parser
releases a frame when it has answered or dropped it, so the frame being
served still counts. A frame that does not fit is dropped whole, and the
next frame is judged on the free space alone. Drops by the MAC are not
counted. Space that the parser releases while a frame arrives counts only
for the later bytes of that frame, from at most 16 clocks after the release,
because the released pointer reaches ``rgmii_rxc`` by a handshake (see
`Receive and transmit`_). The free space that the MAC judges is therefore
never more than the free space defined here.

Host rules
~~~~~~~~~~

A host that follows these rules never has a request executed twice and never
takes a response for the wrong request.

1. A program opens a session before its first register access. It picks a
   session tag that no earlier program used (from the time and the process
   number, for example) and any sequence number, and resends the open until
   a ``DONE`` response with that opcode, sequence number and tag arrives.
2. Every later request uses the next sequence number, modulo 2\ :sup:`16`.
   The host keeps exactly one request outstanding and resends the same frame
   when its timeout expires.
3. A response is taken only if its opcode and sequence number, and for an
   open its tag, match the outstanding request. Every other response is a
   late copy and is discarded.
4. ``DONE`` and ``REPLAY`` both complete the request. A response whose epoch
   differs from the epoch of the session open means that the bridge was
   reset and a late copy of the program's own open reopened the session.
   The request has still executed exactly once, and the host records the
   new epoch.
5. ``CLOSED`` means that the bridge was reset while the request was
   outstanding. The request executed once or not at all, and the host must
   report that and open a new session before its next access.
6. A host that gives up on a request must open a new session before its
   next access. The abandoned request can still execute once, before the
   bridge executes that open.

Rule 1 closes a hole in the plain sequence cache. Without a session open, a
restarted program whose first sequence number equals the cached one would
have its first write answered from the cache, acknowledged and never
executed. The tag of rule 1 is needed because a late copy of an earlier
program's open response, with the same sequence number, can otherwise
complete the new program's open.

The link must deliver frames in the order in which they were sent, as
Ethernet bridges do within one priority. With reordering, a late copy of a
finished request can arrive after a newer request has replaced it in the
cache and would then execute again.

Resets and the epoch
~~~~~~~~~~~~~~~~~~~~

The bridge has a ``mac_clk`` side and a ``core_clk`` side. A reset of either
side is carried into the other, holds both idle and counts as one bridge
reset.

=================== ===================================================================
Reset               Effect
=================== ===================================================================
``mac_rst_n``       receive FIFO, parser, response cache and transmitter are reset, the
                    frame in progress is lost, the session closes. An access that was
                    already on the crossing is executed at most once and never answered.
``core_rst_n``      the core side is reset, and the ``mac_clk`` side drops the request in
                    progress without answering it, closes the session and clears the
                    cache. Frames waiting in the receive FIFO are kept.
both                as both rows, and the epoch returns to 0
=================== ===================================================================

The epoch is 16 bits. Each side keeps a copy. After a reset of one side
alone, the side that was not reset increments its copy and hands it to the
other during the reset handshake, so the epoch rises by one for every such
reset. A reset of one side that begins within the settle time after its
previous reset (16 of that side's clocks from the release) counts with it as
one. One that begins less than a clock of the other side after ``hold``
falls, normally on the 17th clock, can also count with it, because the other
side counts a reset only once it has sampled ``hold`` low. After a reset of
both sides at once, as at power-on, it is 0. A host therefore cannot rely on
the epoch alone to see a reset of the whole prototype, which is one reason
why the ``CLOSED`` refusal exists.

Clock crossing
~~~~~~~~~~~~~~

The ``mac_clk`` side executes a request one word at a time over a four-phase
handshake into ``core_clk``. It loads the address, write data and direction
into a request register, raises ``request``, waits for ``acknowledge``,
takes the read data and lowers ``request``. The ``core_clk`` side issues
``reg_valid`` when it sees ``request``, waits for ``reg_ready``, holds the
read data and raises ``acknowledge`` until ``request`` falls. All four
signals cross through two-flop synchronizers. The request register and the
read data register have no reset, so a request that was on the crossing when
its source was reset still presents the data that it was issued with.

Each reset crosses by a second four-phase handshake, ``hold`` and ``seen``.
A side in reset asserts ``hold``. The far side, when it sees ``hold``, stops
at the next point where it owes the core nothing: the ``mac_clk`` side drops
its request, closes the session and clears the cache, and the ``core_clk``
side first waits for the ``reg_ready`` of any ``reg_valid`` that it has
issued, because the core answers every ``reg_valid`` exactly once. It then
asserts ``seen``. The side that was reset keeps ``hold`` asserted until it
sees ``seen``, then lowers it and waits for ``seen`` to fall before it takes
part in any transfer. A reset is asserted asynchronously within its own side
and applied synchronously by the far side.

After its own reset a side keeps ``hold`` asserted for a settle time of 16
of its own clocks before it looks at ``seen``. A ``seen`` that the far side
raised for an earlier reset can still be high, or still be on its way
through the synchronizer. Without the wait, a reset that arrives shortly
after another is taken as already acknowledged, the core side executes a
request that the ``mac_clk`` side has dropped, and its late acknowledge
completes the next request with the wrong read data. The wait must cover one
round trip through the synchronizers at the ratio of the two clocks. At 125
and 60 MHz (at most three ``mac_clk`` edges between two ``core_clk`` edges)
the pipeline model fails with 3 clocks on the core side and passes with 4,
and passes with 2 on the ``mac_clk`` side (fewer were not tried). The RTL
uses 16 on both sides. Values above 4 were not model-checked, because they
only lengthen the time for which ``hold`` stays asserted.

The ``core_clk`` side can wait for a ``reg_ready`` only while it is out of
reset itself. When ``core_rst_n`` of the bridge is asserted while the core
keeps running, an answer that the core still owes arrives while the bridge
sits in its settle time and is ignored. This is safe only if the core answers
within the settle time and the handshake that follows, about 20 ``core_clk``
cycles. A reset of the bridge's core side alone must therefore not be applied
with a slow access outstanding.

Service times
~~~~~~~~~~~~~

The figures come from the unit testbench, whose register model answers in
1 to 3 ``core_clk`` cycles. Each word costs about 0.2 us on the crossing.

=============================== =============================================
Request                         Last request byte to first response byte
=============================== =============================================
session open, refused access    0.37 us
single read or write            0.55 us
burst of 16 words               3.6 us
burst of 256 words              51.7 us
=============================== =============================================

A 256-word read therefore takes about 61 us with both frames, and the whole
trace ring (49,152 words) reads in about 12 ms. A host timeout of 1 ms or
more never resends a request that is still being served.

Receive and transmit
~~~~~~~~~~~~~~~~~~~~

The receive MAC captures RGMII with ``IDDRX1F`` on ``rgmii_rxc`` and takes
the low nibble from the rising edge. It accepts Q1 paired with either
neighbouring Q0, choosing the pairing on the SFD, because D5 reads 5D under
the other one. Frames are checked on the fly and written into a 2,048-byte
packet FIFO (one EBR) behind a two-byte length, and only whole good frames
are committed. The committed and released pointers move by a whole frame in
one clock, so each crosses as a held binary value and never bit by bit. The
sending side loads the pointer into a holding register and toggles a
request. The far side loads all 12 bits in the clock after the request
leaves its two-flop synchronizer, when they have been stable for two of its
clocks, and returns the toggle as an acknowledge. The holding register takes
a new value only after that acknowledge, and a pointer that moves during a
handshake crosses in the next one. The routes of the toggles into their first
flops are bounded at 8 ns on the routed design, and those of the held
pointers at 16 ns (two periods of the receiving clock). Both sides of the
FIFO are reset by ``mac_rst_n``. The transmit MAC sends 7
preamble bytes, the SFD, the padded frame and the frame check sequence from
``ODDRX1F`` cells on ``mac_clk``, with ``rgmii_txc`` from an ``ODDRX1F`` on
``mac_clk90`` so that its edges fall in the middle of each nibble, and keeps
a gap of 13 bytes. The read data of a response sit in a 256 x 32 cache RAM
(one EBR). The engine takes no new frame while the transmitter is busy,
because the transmitter reads that RAM.

Model checking
~~~~~~~~~~~~~~

The rules above were checked in two Murphi models before the RTL was
written. The message model has a host with one outstanding request and
retries, links that lose and duplicate messages in both directions with two
places each, a bridge with the sequence cache, host restarts and bridge
resets at any point. It uses 2-bit sequence numbers, the fewest at which a
restarted program can pick the cached number and a sequence wraps within the
reach of a late copy. A full run with two restarts and two resets took over
five minutes, so it runs as two cases, two restarts with one reset and one
restart with two resets. The pipeline model runs both clocks edge by edge,
with synchronizers whose first flop may resolve one clock late, the engine
that compares the cache on receive and writes it on completion, the
transmitter stall, one reset of each side at any point and a receive FIFO of
one frame. It leaves out the epoch exchange, bursts (a request is one word)
and frame timing, so frames arrive in no time.

The models decided the following.

* A session open carries a tag, because a late copy of an earlier program's
  open response otherwise completes the new program's open.
* Register operations are refused while no session is open. With the sequence
  cache alone, a retry after a bridge reset executes again in the new epoch.
* A late copy of the host's own open can reopen a session after a bridge
  reset, so a host sees a new epoch in a ``DONE`` (host rule 4).
* The core side finishes an owed ``reg_ready`` before it acknowledges a
  ``mac_clk`` reset, and the request and read data registers have no reset.
* Each side waits its settle time after its own reset, as described above.
* The link must not reorder frames, and a host that abandons a request must
  open a new session.

Bridge registers
~~~~~~~~~~~~~~~~

The bridge answers the word addresses 0x040 to 0x04F itself, in ``mac_clk``,
and forwards every other address on its register port with all 20 address
bits. The shell decodes the shell and trace ranges on that port.

======= ================== ====== ========== =============================================
Address Name               Access Reset      Contents
======= ================== ====== ========== =============================================
0x040   ``BRIDGE_MAC_HI``  RW     0x00000200 bits 15:0 the first two bytes of the address
0x041   ``BRIDGE_MAC_LO``  RW     0x4F545534 the last four bytes (the default address is
                                             02:00:4F:54:55:34, locally administered)
0x042   ``BRIDGE_STATUS``  RO     0          bits 15:0 epoch, bit 16 session open
0x043   ``BRIDGE_FRAMES``  RO     0          requests answered, 32 bits, wrapping
0x044   ``BRIDGE_DROPS``   RO     0          frames dropped by the parser, 32 bits,
                                             wrapping
0x048   ``MDIO_COMMAND``   WO     0          a write starts a clause 22 access: bits
                                             15:0 write data, bits 20:16 register, bits
                                             25:21 PHY address, bit 26 read
0x049   ``MDIO_STATUS``    RO     0          bits 15:0 read data, bit 31 busy
======= ================== ====== ========== =============================================

A write to ``BRIDGE_MAC_HI`` or ``BRIDGE_MAC_LO`` takes effect from the next
frame. Its own response is sent from the new address. A write of
``MDIO_COMMAND`` while ``MDIO_STATUS`` bit 31 is set is ignored. ``MDC`` is
``mac_clk`` divided by 52 (2.40 MHz), and ``phy_rst_n`` is held low for
2\ :sup:`21` ``mac_clk`` cycles (16.8 ms) after ``mac_rst_n`` is released.
