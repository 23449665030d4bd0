Rigging-ULC interface
=====================

Rigging-ULC combines one NR uplink carrier of 1 to 273 PRBs at 30 kHz
subcarrier spacing from eight two-antenna radio units (RUs) into two spatial
layers. This page gives what you see at the block's ports and registers, and
the arithmetic that decides every output bit. The plan (Rigging-ULC plan)
gives the structure behind it.

Clocks and resets
-----------------

==============  ===========  ==========================================================
Port            Frequency    Notes
==============  ===========  ==========================================================
clk_core        1.0625 GHz   from the chip PLL
clk_rx0..7      156.25 MHz   one per MAC, +/-100 ppm, asynchronous to all other clocks
rst_core_n      --           asynchronous, active low, core domain and the partitions
rst_cfg_n       --           asynchronous, active low, configuration domain
rst_rx0_n..7    --           asynchronous, active low, receive domain of one partition
==============  ===========  ==========================================================

``clk_cfg`` (531.25 MHz) is made on the block by a clock gate that passes every
second pulse of ``clk_core``.
The output ``clk_cfg_phase`` is high in the ``clk_core`` cycle that ends on a
rising edge of ``clk_cfg``, so that the logic around the block can time the
AXI4-Lite port against ``clk_core``.

Each reset must be held low for at least 32 ns with its clock running. A
shorter pulse on ``rst_core_n`` is stretched on the block to 32 ``clk_core``
cycles. A pulse on ``rst_cfg_n`` shorter than two ``clk_cfg`` cycles, or on
``rst_rxN_n`` shorter than a ``clk_rx`` period, may be missed, which leaves
that domain as it was. ``clk_cfg`` keeps running through every reset, of
one domain or of both, so the configuration domain takes its reset while
``rst_cfg_n`` is low. When a reset of both domains ends, the flop that
enables the ``clk_cfg`` gate is cleared once, which can stretch one
``clk_cfg`` period to three ``clk_core`` cycles and never shortens one. At
power-up ``rst_cfg_n`` must rise at least three ``clk_cfg`` cycles after
``rst_core_n``.

A reset of one domain alone has these effects:

================  ===================================================================
Reset             Effect
================  ===================================================================
rst_core_n        All core and partition core logic returns to its reset state, and
                  every register of the core domain (top core registers and all
                  partition registers) returns to its reset value. The estimates
                  restart from a phase and slope of 0, and both weight banks are
                  invalid. ``cmb_tvalid`` falls, and a beat presented and not yet
                  taken is lost. A weight block under way is lost, and
                  ``wt_tready`` can stay high for four cycles after the fall
                  before it is low. Send the blocks of bring-up again, not the
                  rest of that block. AXI4-Lite accesses to core or partition
                  registers end with SLVERR, and an access to them in
                  flight ends with SLVERR. Every partition FIFO is flushed on both
                  sides (see below), and fronthaul beats are dropped, uncounted,
                  until the flush ends and then to the end of the frame under way.
                  The top configuration registers keep their values, and leaving
                  the reset starts a resynchronization. The partition registers
                  must be written again.
rst_cfg_n         The AXI4-Lite slave and the top configuration registers (0x000 to
                  0x018) return to their reset values, so the enable mask is 0.
                  ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are low, and an
                  access under way gets no response. A register request in flight
                  towards the core is abandoned and its answer is discarded. The
                  core logic and the partitions keep running, and the output stops
                  as described below.
rst_rxN_n         The receive side of partition N is reset and its FIFO is flushed on
                  both sides. Fronthaul beats of port N are dropped during the reset
                  and until the end of the frame that is under way when it ends. A
                  frame that starts while the flush after the reset is still under
                  way is dropped whole and counted under FRAMES_DROPPED (see below).
                  The partition's core logic and registers are not reset. Messages
                  lost this way show as gap positions, or as a time-out of the
                  partition, and a DMRS symbol that loses a message is counted under
                  ESTIMATES_SKIPPED.
================  ===================================================================

The FIFO flush is a handshake: both sides stop, each clears its pointer while
the other is stopped, and neither side leaves the flush until the other
reports a zero pointer. Words in the FIFO are lost, and a frame cut by the
flush is ended on the core side as an errored frame.

Receive flush
~~~~~~~~~~~~~

After ``rst_rxN_n`` rises, the receive side leaves its reset through a
two-stage synchronizer and then completes the flush with the core side. The
flush ends seven ``clk_rx`` cycles after the rise. In the table, a frame
starts at offset k when its first beat is taken at the k-th rising edge of
``clk_rxN`` after the first edge that samples ``rst_rxN_n`` high (k = 0 is
that edge).

==========  ==============================================================
Offset      Outcome for the frame
==========  ==============================================================
0           dropped with the reset, not counted
1 to 6      dropped whole, counted under FRAMES_DROPPED
7 to 10     received
==========  ==============================================================

This holds for every phase between ``clk_rxN`` and ``clk_core`` and for a
reset of three ``clk_rx`` cycles or more, which the 32 ns minimum assures.
After a pulse of one or two cycles the flush ends one or two cycles later.
A frame that is under way when the reset ends is dropped and not counted,
whatever its offset. A frame that starts while the FIFO is flushed after a
core reset alone is dropped and not counted, as the table of resets says.
The table is exact in a simulation without delays. In silicon the reset
synchronizer and the synchronizer of the core side's flush level can each
take one ``clk_rx`` cycle more, which can put offset 1 into the reset and
end the flush at offset 9.

The core side answers the flush only once it has left its own reset. If
``rst_core_n`` is low with ``rst_rxN_n`` and rises more than two
``clk_rx`` cycles after it, the flush ends three to four ``clk_rx`` cycles
after ``rst_core_n`` rises instead of at offset 7, so the first frame
received starts at the fourth or fifth edge of ``clk_rxN`` after the rise.
Every frame that starts from offset 1 until then is dropped, and all of
them together add one to FRAMES_DROPPED, or nothing if no frame starts. The core reset has cleared
FRAMES_DROPPED, so after both resets it reads 1 or 0.

With the enable mask at 0 the top launches no read, so after a configuration
reset alone the output carries no beat that is not combined data. Reads
launched before the reset took effect complete, and their beats are sent as
usual, rounded with the OUT_SHIFT that was set before the reset. The reset
clears the enable mask through the configuration domain's synchronizer, at
most three ``clk_cfg`` edges after ``rst_cfg_n`` falls, so up to two reads
can still be launched after the fall. With the six reads that the output's
credits allow in flight, at most eight beats follow the fall of
``rst_cfg_n``. After a pulse shorter than 32 ns a few of them can be rounded
with the reset value of 3 instead.
The output then stops, usually in mid-symbol, so the last beat
of the cut symbol has ``cmb_tlast`` low. The partitions go on writing until
their window is full, and the frames that then find no room are dropped and
counted under FRAMES_DROPPED.

To resume, you write the top configuration registers again, and then CTRL
with the enable mask and the resync bit set. The first slot start that
reaches an enabled partition after the write sets the read position (see
Alignment), and the output restarts at the first subcarrier of that slot.
Frames that the partitions hold at the write are dropped. A receiver that
counts beats then sees the first ``cmb_tlast`` after more than
``12 * width`` beats. The last ``12 * width`` of them are symbol 0 of the
new slot, and the beats before them belong to the cut symbol and must be
discarded.

Test ports
----------

==================  =====  ==============================================================
Port                Dir    Notes
==================  =====  ==============================================================
test_mode           in     1 in test (reset synchronizers bypassed, ``clk_cfg`` flops on
                           ``clk_core``)
scan_en             in     1 to shift
scan_in[36:0]       in     chain inputs, see the table below
scan_out[36:0]      out    chain outputs
==================  =====  ==============================================================

In mode ``func`` both ``test_mode`` and ``scan_en`` are 0. In mode ``shift``
both are 1, every clock runs at 100 MHz and every flip-flop is on a chain.

==========  ===================================================
Chains      Domain
==========  ===================================================
4k to 4k+2  partition k, ``clk_core``
4k+3        partition k, ``clk_rx``
32 to 34    top, ``clk_core``
35, 36      top, ``clk_cfg``
==========  ===================================================

Every flop is on a rising edge. The outside delays of the data ports count
from the mean arrival of their clock at the block's registers, so a minimum
input delay of 0 leaves only the local clock skew to cover with hold
buffers.

Fronthaul ports
---------------

Port N (0 to 7) takes O-RAN split-7.2x U-plane messages from its 10GbE MAC.
There is no ready, so the block must take every beat. Frames are at least
two idle beats apart, as a 10GbE MAC leaves them for the preamble and the
inter-frame gap.

==================  =====  =======================================================
Port                Dir    Notes
==================  =====  =======================================================
fhN_tdata[63:0]     in     byte 0 of the beat in bits 7:0, first on the wire
fhN_tkeep[7:0]      in     valid bytes, all ones except on the last beat, where
                           the valid bytes are contiguous from byte 0
fhN_tvalid          in
fhN_tlast           in     last beat of the Ethernet frame
fhN_tuser           in     frame error (FCS or MAC error), valid with tlast
==================  =====  =======================================================

Frame format
~~~~~~~~~~~~

Multi-byte fields are big-endian, as on the wire. Offsets are in bytes from
the first byte of the frame, for a frame without a VLAN tag. A frame with
one 802.1Q tag (EtherType 0x8100 at offset 12) has every later field 4 bytes
further on.

======  ====  =================================================================
Offset  Size  Field and the check applied
======  ====  =================================================================
0       6     destination MAC address, not checked
6       6     source MAC address, not checked
12      2     EtherType, must be 0xAEFE (eCPRI)
14      1     eCPRI revision (bits 7:4) must be 1, concatenation bit (bit 0) must be 0
15      1     eCPRI message type, must be 0 (IQ data)
16      2     eCPRI payload size, must equal 14 + 28 x numPrbu
18      2     ecpriPcid, antenna in bits 3:0, must be 0 or 1
20      2     ecpriSeqid, not checked
22      1     dataDirection (bit 7) must be 0, payloadVersion (bits 6:4) must be 1
23      1     frameId
24      1     subframeId (bits 7:4), slotId bits 5:2 (bits 3:0)
25      1     slotId bits 1:0 (bits 7:6), symbolId (bits 5:0)
26      2     sectionId (bits 15:4), rb (bit 3) must be 0, symInc (bit 2) must be 0,
              startPrbu bits 9:8 (bits 1:0)
28      1     startPrbu bits 7:0
29      1     numPrbu, 1 to 8
30      1     udCompHdr: udIqWidth (bits 7:4) must be 9, udCompMeth (bits 3:0) must be 1
31      1     reserved, not checked
32      28    per PRB: one byte udCompParam (exponent in bits 3:0), then 12 pairs of
              9-bit I and Q mantissas packed MSB first (27 bytes)
======  ====  =================================================================

A message holds one section. It is also rejected when slotId is above 1,
subframeId above 9, symbolId above 13, the exponent of any PRB above 7, or
startPrbu + numPrbu above the configured width. The frame must end exactly
after the last PRB, and any other length is a header error. Other header
bits are not checked.

A partition starts to unpack a frame only once the whole frame is in its
FIFO. A frame that fails a header check, its length check or its exponent
check is dropped before any of its samples is written and counted as a
header error, which outranks ``tuser``. A frame whose ``tuser`` is set at
``tlast`` is counted as errored. Its samples are written to the alignment
buffers and combined like those of a good frame, and its pilots are
discarded from the estimate. A frame that finds the FIFO full at its first
beat, or that the FIFO runs out of room for, is dropped whole and counted
under FRAMES_DROPPED.

Each RU must send its two antennas in alternate messages, with at most 8
PRBs in a message and the PRBs of each antenna in increasing order. One
antenna is then at most 96 positions ahead of the other, which leaves a skew
window of 416 positions between RUs (about 4.5 us when an RU spreads its
traffic over the symbol, 1.6 us when it sends at line rate).

Unpacking
~~~~~~~~~

A mantissa ``m`` is a 9-bit two's complement number and ``e`` the PRB's
exponent. The sample component is ``m * 2**e`` as a 16-bit signed number,
which always fits because ``e`` is at most 7. The sample's subcarrier is
``k = 12 * startPrbu + i`` for the i-th pair of the message.

The absolute symbol number is
``sym = ((frameId * 10 + subframeId) * 2 + slotId) * 14 + symbolId``, and
the slot number is ``slot = (frameId * 10 + subframeId) * 2 + slotId``.

Running position
~~~~~~~~~~~~~~~~

With ``S = 12 * width`` subcarriers, a sample's running position is::

    pos = ((sym mod 2048) * S + k) mod 8192

2048 x 12 x width is a multiple of 8192 for every width, and the frameId wrap
of 71,680 symbols is a multiple of 2048, so the position runs without a gap
across slots, frames and the frameId wrap. Positions are 13 bits and are
compared modulo 8192: ``a`` is ahead of ``b`` when ``(a - b) mod 8192`` lies
in 1 to 4095. A sample is written at buffer word ``pos[8:1]``; ``pos[0]``
selects its half of the word.

Derotation
~~~~~~~~~~

Each partition holds a phase ``phi`` and a slope ``s``, both 18-bit angles
in units of 2 pi / 2**18, reset to 0. Every sample of subcarrier ``k`` is
turned by ``-theta`` with::

    theta = (phi + s * k) mod 2**18
    idx   = theta >> 8                      (10 bits)
    C     = round(32767 * cos(2 pi idx / 1024))
    S'    = round(32767 * sin(2 pi idx / 1024))
    yr    = sat16((xr * C + xi * S' + 2**14) >> 15)
    yi    = sat16((xi * C - xr * S' + 2**14) >> 15)

``>>`` is an arithmetic shift that rounds towards minus infinity, ``round``
rounds half away from zero, and ``sat16`` clips to -32768 to 32767.
A new estimate applies from the first sample of the symbol that follows the
DMRS symbol it was made from. The samples of that symbol wait until it is
loaded.

Channel estimate
~~~~~~~~~~~~~~~~

A symbol is a DMRS symbol when bit ``symbolId`` of ``DMRS_MASK`` is set.
Its pilots are the derotated samples ``y`` on subcarriers ``k = 2m + delta``
(``delta`` from ``DMRS_CFG``), m = 0 to 6 x width - 1. The pilot sequence is
the Gold sequence ``c`` of TS 38.211 section 5.2.1 with::

    c_init = (2**17 * (14 * ns + symbolId + 1) * (2 * NID + 1) + 2 * NID + nSCID) mod 2**31

where ``ns = 2 * subframeId + slotId``. Pilot ``m`` uses bits ``a = c(2m)``
and ``b = c(2m+1)``, and is stripped exactly as::

    hr = (1 - 2a) * yr + (1 - 2b) * yi
    hi = (1 - 2a) * yi - (1 - 2b) * yr

The phase is taken from the pilots of ``n = min(6, width)`` PRBs in the
middle of the band, PRBs ``f`` to ``f + n - 1`` with ``f = (width - n) / 2``
rounded down. Over the pilots of both antennas of the symbol, the partition
sums::

    Z0 = sum of h(m), PRBs f to f + n - 1             (phase, 32 bits each part)
    Z1 = sum of h(m+2) * conj(h(m)), same antenna     (slope, 48 bits each part)

``Z1`` runs over all pilots. The pairs four subcarriers apart carry the same
code-division cover, so ports 0 and 1 of a CDM group do not bias ``Z1``.
Each sum is turned into an angle by the function ``angle`` below, and the
estimate is updated as::

    d      = angle(Z1)                  (16-bit, taken as signed)
    p      = angle(Z0)                  (16-bit)
    kc     = 12 * f + 6 * n - 1 + delta (centroid of the phase pilots)
    s_new  = (s + d) mod 2**18
    phi_new = (phi + 4 * p - d * kc) mod 2**18

Because the pilots are taken after derotation, ``d`` is the slope left over
after the current estimate and ``p`` the phase left over at the centroid of
the phase pilots, which ``d`` carries to subcarrier 0. The phase is not
taken from the whole band because, with the slope still wrong, the pilots
turn through more than a cycle across it and their sum cancels. This
happens from about 10 ns of residual delay at 273 PRBs, as in the first
estimate after a reset, which is made with a slope of 0. Across six PRBs
the pilots turn through less than a cycle up to about 460 ns.

The estimate is loaded only when every PRB of both antennas of the symbol
arrived in frames that ended with a good ``tlast``; otherwise the symbol is
counted under ESTIMATES_SKIPPED and ``phi`` and ``s`` keep their values.
The estimator takes every DMRS symbol that arrives whole, also before the
output starts. A symbol that a resynchronization cuts gives no estimate.

``angle(x, y)`` first scales the pair: with ``n`` the bit length of
``max(abs(x), abs(y))``, both are shifted right (arithmetically) by
``max(0, n - 15)``. It then runs this vectoring loop with unbounded
integers, and returns ``a mod 2**16``::

    if x < 0: x, y, a = -x, -y, 32768
    else:     a = 0
    for i in 0..15:
        T = round(atan(2**-i) * 65536 / (2 pi))
        if y >= 0: x, y, a = x + (y >> i), y - (x >> i), a + T
        else:      x, y, a = x - (y >> i), y + (x >> i), a - T

Weights port
------------

==================  =====  ======================================================
Port                Dir    Notes
==================  =====  ======================================================
wt_tdata[127:0]     in
wt_tvalid           in
wt_tready           out    low in core reset, while the target bank is being read,
                           and for one cycle when a write meets a read in one RAM
wt_tlast            in
==================  =====  ======================================================

A weight block carries the weights of one slot. Beat 0 holds the slot number
(``slot mod 256``) in bits 7:0; its other bits are ignored. Then come
``8 * G`` beats, with ``G = ceil(width / 6)`` groups of 6 PRBs, RU by RU and
group by group within each RU. ``wt_tlast`` must be set on the last beat
and on no other. A block of any other length is discarded and counted under
WT_ERRORS; the bank it was written into is then invalid.

A weight beat holds four complex Q1.15 weights ``w[l][a]`` for layer ``l``
and antenna ``a``:

========  =========  ========  =========  ========  =========  ========  =========
127:112   111:96     95:80     79:64      63:48     47:32      31:16     15:0
w11 im    w11 re     w10 im    w10 re     w01 im    w01 re     w00 im    w00 re
========  =========  ========  =========  ========  =========  ========  =========

The block for slot ``n`` is stored in bank ``n mod 2``. A bank is being read
from the fetch of its slot's first group, or from the slot's first read when
the slot is flagged (see Alignment). A block for a bank that is being read
waits, with ``wt_tready`` low, until that bank's slot has been read to its
end. The top can take up to its first three beats first. A flagged slot is
read with what its bank holds as each group is fetched. That is normally
the block of slot ``n - 2``, and it can include beats of a block that was
under way at the slot's first read.

Combined output port
--------------------

==================  =====  ======================================================
Port                Dir    Notes
==================  =====  ======================================================
cmb_tdata[63:0]     out    layer 1 Q, layer 1 I, layer 0 Q, layer 0 I (bits 63:48
                           down to 15:0), 16-bit signed each
cmb_tvalid          out
cmb_tready          in
cmb_tlast           out    last subcarrier of a symbol
cmb_tuser           out    the result is incomplete: a partition was timed out or
                           the slot's weights had not arrived
==================  =====  ======================================================

Beats come in position order, one per subcarrier, from the first subcarrier
of the start slot on. For layer ``l`` each enabled partition computes::

    P   = w[l][0] * x0 + w[l][1] * x1          (complex, exact)
    ps  = sat18((P + 2**14) >> 15)             (real and imaginary part)

where ``x0`` and ``x1`` are the derotated samples of its two antennas at the
position, and ``w`` the weights of its RU for the position's group
(``k / 72``) in the slot's bank. The top adds ``ps`` over the enabled
partitions that are not timed out, and outputs
``sat16((sum + 2**(sh-1)) >> sh)`` with ``sh`` = OUT_SHIFT (no rounding
term when ``sh`` is 0). Every beat is rounded wholly with one value of
OUT_SHIFT, including the beats around a write. A timed-out partition contributes zero. Positions
that a partition never received read as zeros and are counted under
GAP_POSITIONS.

Alignment
---------

Writing CTRL.resync (or leaving core reset) starts a resynchronization.
Results of reads launched before it are discarded, except a beat already
presented on ``cmb_tvalid``, which stays until it is taken. The top sends
the width to every partition, which clears its buffers and waits for the
first message that starts a slot (symbolId 0, startPrbu 0) at any enabled
partition. That slot's first position becomes the read position.

Every frame that a partition holds whole when the resynchronization reaches
it is dropped, whether it waits in the FIFO or is already unpacked. This
includes a slot start that waited at a disabled partition and frames parsed
with the previous width, so only a slot start received after the write can
set the read position. An RU that began that slot before then contributes
zeros without ``cmb_tuser`` up to its first message after the read position
is set. A frame that is still arriving when the resynchronization reaches
the partition is kept. A message that is dropped this way, or that reaches a partition
before the read position is set, counts only under FRAMES_OK,
FRAMES_ERRORED or HEADER_ERRORS.

From then on a partition writes each antenna's samples at their positions
within the window of 512 positions above the read position. A message that
starts below the antenna's next expected position, or below the read
position, is dropped and counted as late. A sample beyond the window waits,
which backs up the FIFO, and frames that then find no room at their first
beat are dropped and counted as overflow.

A partition outside the enable mask works as usual, and the top only leaves
it out of the read condition and the sum.

A partition holds position ``p`` once it has written the whole buffer word
of ``p``, or marked it as a gap (see Gaps), for both antennas. An even
position is therefore held only once the odd position after it is written
or marked. The top reads ``p`` when every enabled partition that is not
timed out holds it, the output has room, and the bank of the position's
slot holds that slot's weights. While no enabled partition holds ``p``,
timed out or not, the read waits and neither time-out counts, so a pause
of every RU only delays the output.

Each enabled partition that is not timed out and lacks ``p`` counts the
cycles in which another enabled partition holds ``p`` and the output has
room. The count starts again at every read. A partition whose count reaches
TIMEOUT is timed out, and it rejoins at the next group start once it holds
that position.

At the first position of a slot, the top counts the cycles in which every
enabled partition that is not timed out holds the position and the output
has room, but the bank lacks the slot's weights. Weights that arrive before
the slot's data are therefore never late. When the count reaches
WT_TIMEOUT, the slot is flagged. It is read from its bank as it stands
(see Weights port) with ``cmb_tuser`` set on every beat, and IRQ_STATUS
bit 1 is set with its first read. If the slot's block completes at least
two cycles before that first read, the slot is read with its own weights
and is not flagged.

Gaps
~~~~

A message that starts above its antenna's next expected position leaves a
gap between the two. Because one antenna runs at most 96 positions ahead of
the other, a message that starts at position ``p`` also leaves a gap in the
other antenna, from its next expected position up to ``p - 96`` rounded down
to a multiple of 128. A later message of that antenna that starts below
this bound is dropped as late.

Each antenna keeps one gap range, which is marked only while its first
position lies in the window. The positions of the range are never written.
They read as zeros, and the partition holds them as soon as the gap is
marked, also where they lie beyond the window. A gap takes the range while
the range is free (before the first gap, and once the read position has
passed the end of the range), and a gap that begins where the range ends
extends it. The write status then shows the gap four cycles after its
message reaches the head of the aligner.

A second gap, which begins after positions written since the range was
marked, is written as zeros instead. One zero is written a cycle, except in a read
cycle, and only inside the window like a sample. The message waits at the
head of the aligner until its last zero is written, and if the read passes
the end of the range meanwhile, the rest of the gap takes the range. An
inferred gap holds back no message, so a second inferred gap is not written
as zeros but waits until the read has passed the end of the range.

GAP_POSITIONS counts each position of a range once for each antenna that
lacks it, in the cycle in which the position is read, and each zero of a
second gap as it is written. Range positions that a resynchronization
leaves unread are not counted.

A partition cannot tell a burst of lost messages from a late RU until the
antenna's next message arrives, so until then the read waits at the first
lost position as it would for a lagging RU. A burst longer than the skew
window of 416 positions can therefore fill the other partitions' windows
and make them drop frames. With the RUs in step at width 100, the loss of
eight pairs of 8-PRB messages (768 positions an antenna) does so, and five
pairs do not.

Stalls ahead of the aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples pass from the FIFO through the unpacker and the derotator to the
aligner, and the estimator takes the pilots from the derotator's output.
The FIFO holds back the last word of each frame, so that no sample of its
message waits at the window inside the unpacker or the derotator once that
word has been read:

* The last word of a frame is read when the whole message lies inside the
  window, and once the first sample of that frame's message has left the
  aligner's head.
* A message that ends below the read position passes at once, because the
  aligner drops its samples as late. The credit is also high while the
  aligner is not running, up to the slot start that follows a reset or a
  resynchronization, and while the unpacker holds no message body.
* Body words are read as the unpacker takes them. A body sample beyond the
  window waits at the aligner's head, and the unpacker and the derotator
  stop behind it, as at release 1.1.

From the read of the last word on, only the unpacker's own pace lies
between the word and the frame's end marker, so a stall at the aligner
holds the rest of the message in the FIFO and does not delay the estimate.
The end marker reaches the estimator 16 to 19 cycles after the read of the
last word, and the estimate is loaded 13 cycles later, 28 to 31 cycles
after the word leaves the FIFO.

=========================  =======================================  ======================================
Stall                      Longest                                  Where it waits
=========================  =======================================  ======================================
window full                as long as the read position stays more  FIFO for the message's last word and
                           than 511 positions below the message's   the frames behind it, the unpacker
                           end (``cmb_tready`` held low, an RU      and the derotator for the body
                           beyond the skew window, a gap that       samples already read
                           reaches beyond the window, or an RU
                           near the skew limit)
gap                        two cycles before a message that starts  FIFO for the message's last word, the
                           above its antenna's next position, or    unpacker for its other words
                           ``N + 1`` cycles and one for each read
                           meanwhile when a second gap of ``N``
                           positions is written as zeros
slot start after a         until the top starts the read, 8 cycles  FIFO for the message's last word
resynchronization          after a slot start reaches the head of
                           an enabled partition
derotator hold after a     until the cycle after the load, 14       FIFO for the message's last word
DMRS symbol                cycles after the symbol's last end
                           marker
read before a write in     none, because a completed pair waits in  no stall
an alignment buffer        a register of its own and reads come at
                           most one every 4 cycles
read past a timed-out      none, because a sample below the read    no stall
partition                  position is dropped at once
unpacker's pace            part of the 16 to 19 cycles from the     unpacker
                           read of the last word to its end marker
=========================  =======================================  ======================================

While no position is missing, the output takes every beat and the window
holds no read, a last word waits only for the derotator hold after a DMRS
symbol, or for a cycle or two in a message of one PRB, whose first sample is still on its
way. A frame is unpacked in less time than the next one takes to arrive,
so the FIFO holds at most the frame being received.

Near the skew limit the window can hold reads. The read position trails
the latest RU's data by a whole frame, its unpacking and the read pace, so
the message of an RU that leads by 416 positions can end beyond the
window. That RU's body samples then wait at the aligner's head as at
release 1.1, and its FIFO holds the rest of the body, the last word of the
message and the frames that arrive meanwhile. Up to the specification's skew of 416 positions this must fit
in the 63 words that the FIFO has for frames, with messages of any size,
and no frame may be dropped for want of room.

=================================================  =====================================
Figure                                             Value
=================================================  =====================================
FIFO                                               64 words of 8 bytes, one of them kept
                                                   for an end word
longest frame (8 PRBs with a VLAN tag)             260 bytes, 33 words
line rate plus 100 ppm                             one word every 6.8 ``clk_core`` cycles
arrival of a frame of 8 PRBs                       at least 218 cycles
reading of a frame of 8 PRBs, first word to last   113 cycles, 127 with a derotator hold
arrival of a frame of one PRB with its gap         at least 68 cycles
reading of a frame of one PRB                      38 cycles, 52 with a derotator hold
most words in the FIFO while no read is held       33
=================================================  =====================================

The reading times are the longest of the testbench runs ``workload`` and
``estimate`` (8 PRBs) and ``late_weights`` (one PRB).

Frames are dropped for want of room only while an RU's data lies more than
511 positions above the read position: while the read stops, and after that
until it has caught up.

Performance
-----------

============================================  ===========================================
Figure                                        Value
============================================  ===========================================
output rate                                   one subcarrier per 4 cycles with one complex
                                              multiplier per partition
read latency                                  at most 18 cycles from the output beat that
                                              frees a slot to the beat of the read it allows
estimate latency                              at most 32 cycles from the last pilot leaving
                                              the FIFO to the loaded estimate
============================================  ===========================================

AXI4-Lite port
--------------

The port runs on ``clk_cfg``, with 16-bit byte addresses and 32-bit data.
Only full-word accesses are supported, and ``cfg_wstrb`` is ignored. ``cfg_irq``
is high while any enabled interrupt status bit is set in the top or in a
partition.

=========================  ======  =========================================
Port                       Dir     Notes
=========================  ======  =========================================
cfg_awaddr[15:0]           in
cfg_awvalid, cfg_awready   in/out
cfg_wdata[31:0]            in
cfg_wstrb[3:0]             in      ignored
cfg_wvalid, cfg_wready     in/out
cfg_bresp[1:0]             out     OKAY or SLVERR
cfg_bvalid, cfg_bready     out/in
cfg_araddr[15:0]           in
cfg_arvalid, cfg_arready   in/out
cfg_rdata[31:0]            out
cfg_rresp[1:0]             out     OKAY or SLVERR
cfg_rvalid, cfg_rready     out/in
cfg_irq                    out
clk_cfg_phase              out     ``clk_core`` domain
=========================  ======  =========================================

One access is served at a time. A write and a read that are both pending are
served write first. An address with no register reads 0 and ignores writes,
with OKAY. So do the bits of a register outside its fields.

Address map
~~~~~~~~~~~

==============  ===============================================================
Range           Contents
==============  ===============================================================
0x0000-0x00FF   top configuration registers (``clk_cfg``), always accessible
0x0100-0x01FF   top core registers, SLVERR in core reset
0x1000-0x2FFF   partition N at 0x1000 + 0x400 * N, SLVERR in core reset
0x3000-0x33FF   the same offsets in all eight partitions, write only (a read
                ends with SLVERR), SLVERR in core reset
==============  ===============================================================

Top registers
~~~~~~~~~~~~~

=======  ============  ====  ==========  ===========================================
Offset   Name          Type  Reset       Fields
=======  ============  ====  ==========  ===========================================
0x000    ID            RO    0x554C4301
0x004    CTRL          RW    0           7:0 partition enable mask; 8 resync (reads 0,
                                         a write of 1 starts a resynchronization).
                                         A mask written without the resync bit
                                         applies from a beat shortly after the
                                         write, without a resynchronization.
0x008    WIDTH         RW    273         8:0 PRBs, 1 to 273; taken at resync
0x00C    OUT_SHIFT     RW    3           2:0 output shift, applies from a beat
                                         shortly after the write
0x010    TIMEOUT       RW    4096        15:0 partition time-out in core cycles,
                                         counted as under Alignment
0x014    WT_TIMEOUT    RW    4096        15:0 weight time-out in core cycles,
                                         counted as under Alignment
0x018    IRQ_ENABLE    RW    0           same bits as IRQ_STATUS
0x100    STATUS        RO    0           7:0 timed-out partitions; 8 reading;
                                         9 bank 0 valid; 10 bank 1 valid
0x104    IRQ_STATUS    W1C   0           0 partition timed out; 1 weights late;
                                         2 weight block error; 7:3 reserved;
                                         15:8 interrupt pending in partition N
0x108    WT_BLOCKS     RC    0           good weight blocks
0x10C    WT_ERRORS     RC    0           discarded weight blocks
0x110    OUT_BEATS     RC    0           output beats
=======  ============  ====  ==========  ===========================================

RC counters wrap at 2**32, keep their value when read, and clear on any
write. Bits 15:8 of IRQ_STATUS are copies of the partitions' interrupt
outputs and clear in the partitions.

Partition registers
~~~~~~~~~~~~~~~~~~~

=======  =================  ====  ======  ======================================
Offset   Name               Type  Reset   Fields
=======  =================  ====  ======  ======================================
0x000    DMRS_MASK          RW    0x0004  13:0 DMRS symbols of the slot
0x004    DMRS_CFG           RW    0       0 delta; 1 nSCID; 2 estimate enable
0x008    NID                RW    0       15:0 scrambling identity
0x00C    EST_SLOPE          RO    0       17:0 slope ``s``
0x010    EST_PHASE          RO    0       17:0 phase ``phi``
0x014    EST_LATENCY        RC    0       7:0 largest estimate latency seen,
                                          in core cycles, from the cycle after
                                          the FIFO read of the last word of
                                          the message that completes the DMRS
                                          symbol to the cycle in which the
                                          estimate is loaded into the
                                          derotator, at most 255
0x020    FRAMES_OK          RC    0       frames that passed the header checks
                                          and ended with tuser low, written or
                                          not
0x024    FRAMES_DROPPED     RC    0       frames dropped at the FIFO for no room,
                                          and frames that start in the flush
                                          after a receive reset
0x028    FRAMES_ERRORED     RC    0       frames with tuser at tlast
0x02C    HEADER_ERRORS      RC    0       frames that failed a header check,
                                          at any time
0x030    LATE_MESSAGES      RC    0       messages dropped as late
0x034    GAP_POSITIONS      RC    0       gap positions, counted for each
                                          antenna (see Gaps)
0x038    ESTIMATES          RC    0       estimates loaded
0x03C    ESTIMATES_SKIPPED  RC    0       DMRS symbols with no estimate while
                                          the estimate enable bit is set
0x040    IRQ_STATUS         W1C   0       0 drop; 1 errored frame; 2 header
                                          error; 3 late; 4 gap; 5 estimate
                                          skipped; 6 estimate loaded
0x044    IRQ_ENABLE         RW    0       same bits
=======  =================  ====  ======  ======================================

A counter write and an event in the same cycle leave the counter at 0.
