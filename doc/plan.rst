Rigging-ULC plan
================

Rigging-ULC is built as eight copies of one hardened RU-port partition,
``ulc_port`` (instances ``u_port0`` to ``u_port7``), and a top level,
``ulc_top``, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C). Partition ``N``
serves MAC port ``N`` and RU ``N``. The ports, registers and arithmetic are
given in the interface specification (Rigging-ULC interface).

Data flow
---------

Each partition takes the U-plane messages of its RU from its MAC on
``clk_rx``, passes them through a two-clock FIFO into ``clk_core``, and
unpacks one complex sample a cycle. The samples are derotated with the
partition's current delay and phase estimate and written to the alignment
buffers by running position. On DMRS symbols the derotated pilots also feed
the estimator, which loads a new estimate before the next symbol is
derotated.

The top watches the write position of every enabled partition and launches
an aligned read once all of them hold the next position. The same read goes
to all eight partitions, and each returns the partial sums of its RU for
both layers. The top adds them, rounds and saturates the result, and sends
one beat a subcarrier to the demapper. Weight blocks from the weight-compute
cluster are stored at the top by slot and sent to the partitions one 6-PRB
group ahead of the reads that use them.

Partition units
---------------

==============  ==========  ===============================================================
Unit            Clock       Function
==============  ==========  ===============================================================
port_ingress    clk_rx      captures MAC beats, drops a frame
                            whose first beat finds no room, keeps one FIFO entry for an
                            end word, counts drops
port_fifo       both        64-word two-clock FIFO on ``fakeregfile_64x64``, 7-bit Gray
                            pointers, length and exponent checks of each frame as it is
                            written, a Gray count of complete frames, flush handshake
                            on a reset of either side, reads on the aligner's credit
port_unpack     clk_core    header parsing and checks, BFP unpacking, one sample a cycle
port_derotate   clk_core    phase ``phi + s * k``, sine and cosine, one complex multiply
port_estimate   clk_core    pilot stripping with the Gold sequence, sums, CORDIC, update
port_align      clk_core    alignment buffers (two ``fakeram_256x64``), window, gap ranges,
                            reads with priority over writes, the FIFO's read credit
port_combine    clk_core    current and next weights, ``COMPLEX_MULTIPLIERS`` complex
                            multipliers, partial sums of both layers
port_regs       clk_core    register bus slave, counters, interrupt status
==============  ==========  ===============================================================

The FIFO follows section 3 ("FIFO module design") of "Application of a DMA
Controller in a Navigation Baseband SoC". Its pointers carry one bit more
than the address (7 bits for 64 words) and cross in Gray code through
two-flop synchronizers. The read side is empty when the two Gray pointers
are equal. The write side converts the synchronized read pointer back to
binary and counts the free words, because the ingress needs that count to
keep an entry for an end word and to drop a frame at its first beat. A free
count of zero is the reference's full condition (top two Gray bits
different, the rest equal).

The core side starts a frame only once the whole frame is in the FIFO. The
write side checks the frame's length against its eCPRI payload size and
every PRB exponent as the words go in, and writes the verdict into the side
band of the frame's first word when its last word arrives. A Gray count of
complete frames, which steps by one a frame, crosses to the core side
beside the pointers. The unpacker can then drop a bad frame before any of
its samples is written. A frame is at most 33 words, so it always fits in
64, and the cost is up to one frame time (about 224 ``clk_core`` cycles) of
latency ahead of the unpacker.

Top units
---------

==============  =================  ==========================================================
Unit            Clock              Function
==============  =================  ==========================================================
top_align       clk_core           write positions of the enabled partitions, read launch
                                   at one read per 4 cycles, output credits, partition
                                   time-out, weight prefetch requests, resynchronization
top_weights     clk_core           four-beat input buffer, block checks, writes to the three
                                   weight RAMs by slot bank, prefetch of the next group and
                                   its broadcast in four 32-bit beats a partition
top_sum         clk_core           adder tree over the eight partial sums, valid check,
                                   rounding by OUT_SHIFT and saturation to 16 bits
top_out         clk_core           output register and a skid buffer with one place for
                                   every read in flight
top_cfg         clk_cfg, clk_core  AXI4-Lite slave and top registers on ``clk_cfg``, top core
                                   registers and the toggle-tagged register bus to the
                                   partitions on ``clk_core`` (``top_cfg_core``)
top_clocks      all                ``clk_cfg`` by a clock gate on alternate ``clk_core``
                                   pulses, reset synchronizers
==============  =================  ==========================================================

The top registers every data input once (the ready inputs go straight to
the flops that they hold), puts one pipeline flop on every signal to and from the partitions, and keeps
the read launch, the weight prefetch and the output credits in one unit
(``top_align``) so that they see the same position counter.

Memories
--------

==============================================  ======================================  =====  ================================
Instance (wrapper)                              Macro                                   Count  Use
==============================================  ======================================  =====  ================================
u_portN/u_fifo/u_regfile                        ``fakeregfile_64x64`` (8.36 x 28 um)    8      MAC words, written on
                                                                                               ``clk_rx``, read on ``clk_core``
u_portN/u_align/g_buffer[a].u_buffer/u_ram      ``fakeram_256x64`` (16.72 x 42 um)      16     alignment buffer of antenna
                                                                                               ``a``, 512 positions
u_weights/g_ram[i].u_ram                        ``fakeram_256x128`` (16.72 x 84 um)     3      768 weight words
==============================================  ======================================  =====  ================================

An alignment buffer word holds two adjacent positions of one antenna (16-bit
I and Q each). The RAM has no write mask, so the even position is staged in
flops and the word is written with the odd one.

A weight word holds the four complex weights of one RU for one 6-PRB group.
The word for slot bank ``b``, RU ``r`` and group ``g`` is entry
``b*384 + r*48 + g``, stored in RAM ``entry / 256`` at row ``entry mod 256``.
A carrier has at most 46 groups (273 / 6 rounded up), padded to 48 so that
the RU stride is a constant. The addresses follow the two-level index scheme
of section 2.4 (address generation module) of "Design and Verification of a
DMA Controller in a Real-Time Image Processing System". The block writer
steps by 1 within an RU and jumps to the next 48-entry frame at the RU's
last group, and the prefetch steps by 48 from RU to RU.

The two banks take 768 entries, exactly three 256-word RAMs. Bank 0 fills
RAM 0 and the first half of RAM 1, bank 1 the second half of RAM 1 and
RAM 2. A fourth RAM would give each bank its own pair, at the cost of
1,404 um2 of macro and another 139 input pins to protect for hold. With the
middle RAM holding both banks, a block write can meet a prefetch read of
the other bank in RAM 1. The write then waits one cycle, the four-beat
input buffer absorbs it, and ``wt_tready`` falls for a cycle.

Interface between the levels
----------------------------

Every port between the levels is registered inside the partition, except
clocks, resets and test ports, and runs through one pipeline flop in the top
each way. Names are those of the partition's ports. "Common" marks a signal that goes
to all eight partitions alike.

================  =====  ====================================================================
Port              Dir    Notes
================  =====  ====================================================================
clk_core          in
clk_rx            in
rst_core_n        in     core reset, already synchronized by the top (active low)
rst_rx_n          in     raw receive reset from the block's pin, synchronized inside
test_mode         in
scan_en           in
scan_in[3:0]      in     0 to 2 ``clk_core``, 3 ``clk_rx``
scan_out[3:0]     out
fh_tdata[63:0]    in     fronthaul, ``clk_rx``, straight from the block's pins
fh_tkeep[7:0]     in
fh_tvalid         in
fh_tlast          in
fh_tuser          in
rd_cmd[1:0]       in     0 idle, 1 read, 2 start, 3 resync (common)
rd_group          in     with a read: first subcarrier of a weight group (common)
rd_pos[12:0]      in     read or start position; with resync, bits 8:0 carry the width
wb_data[31:0]     in     weight broadcast data (common)
wb_beat[1:0]      in     quarter of the 128-bit weight word (common)
wb_load           in     this partition takes the beat (one per partition)
reg_req           in     toggles for each request (common)
reg_sel           in     the request is for this partition (one per partition)
reg_write         in     (common)
reg_addr[7:0]     in     word offset (common)
reg_wdata[31:0]   in     (common)
reg_ack           out    toggles when the request with the same toggle value is done
reg_rdata[31:0]   out    read data, valid with the acknowledge
st_wpos[12:0]     out    every position below it is written or marked as a gap for both
                         antennas, or with st_seen, the position of a slot start seen
                         while waiting
st_valid          out    the partition has started writing
st_seen           out    one-cycle pulse when a slot start is seen while waiting
st_slot[7:0]      out    slot number (mod 256) with st_seen
st_irq            out    an enabled interrupt status bit is set
ps_valid          out    partial sum
ps_layer          out    layer of the partial sum
ps_re[17:0]       out
ps_im[17:0]       out
================  =====  ====================================================================

A read at position ``p`` that reaches the partition's ``rd_`` input flop at
edge ``E`` gives layer 0 in the ``ps_`` output flop from edge ``E + 7`` and
layer 1 from ``E + 8``, for both values of ``COMPLEX_MULTIPLIERS``. Reads
come at most one every 4 cycles with one multiplier and one every 2 cycles
with two. The weights for a read with ``rd_group`` set are the ``next``
weights, loaded before it by four ``wb_`` beats (beat 0 is bits 31:0).

Read latency
------------

===========================================  ======
Stage                                        Cycles
===========================================  ======
read launch register in top_align            1
down: top pipeline flop, partition input      2
RAM address and read                          2
combiner to layer 1 partial sum flop          6
up: partition output, top pipeline flop       1
adder tree                                    3
rounding, saturation and output register      2
total                                         17
===========================================  ======

The launch is decided a cycle ahead, into a register of its own, from
registered comparisons of every partition's write position with the read
position, so that the eight comparisons and the launch do not share one
cycle. This works because reads are at least 4 cycles apart with one
multiplier. The adder tree takes the masked partial sums into registers of
its own and uses parallel-prefix adders in each stage.

The 17 cycles leave one of the 18 allowed by the interface. ``top_out`` holds
one place for every read in flight, so that a read launched on a credit
always finds room. At one read every 4 cycles that is 6 places.

Throughput
----------

A carrier of 273 PRBs has 3,276 subcarriers a symbol and 28,000 symbols a
second (14 symbols a 0.5 ms slot), so the output must carry 91.7 million
subcarriers a second, one every 11.6 ``clk_core`` cycles. Each subcarrier
needs four complex products (two layers times two antennas). With one
complex multiplier a partition finishes one subcarrier every 4 cycles,
2.9 times the need. Two multipliers would halve that, and are kept only as
the size parameter ``COMPLEX_MULTIPLIERS``.

On the input side a 10GbE MAC carries at most 536 million samples a second
(28 bytes for 12 complex samples). The partition unpacks one sample a
``clk_core`` cycle, about twice line rate, so the FIFO drains faster than it
fills whenever the alignment window lets it.

Estimate latency
----------------

The next symbol follows the DMRS symbol directly and its samples wait for
the new estimate, so the estimate must be loaded within 32 cycles of the
last pilot leaving the FIFO. The figure counts from the cycle in which the
FIFO macro presents the last word of the message that completes the
symbol, one cycle after its read, to the cycle in which the estimator's
load reaches the derotator.

=================================================================  =========
Stage                                                              Cycles
=================================================================  =========
FIFO macro output of the last word to its end marker on stream B   15 to 18
end marker on stream B to the loaded estimate                      13
total                                                              28 to 31
=================================================================  =========

The first stage depends on how many samples of the message are still in
the splitter, the parser and the emitter when the last word is read. The
phase sum takes only the pilots of the middle six PRBs, which a PRB count
in the estimator marks as they arrive, so it adds no stage.

Each partition counts the figure in the estimator and keeps the largest in
EST_LATENCY. The unpacker marks the last word of every frame that reached
its body as the splitter takes it, one cycle after the FIFO read, and the
estimator restarts its count there. The count is held from the symbol's
last end marker to the load, so frames read in between do not restart it.
Frames that the parser drops never restart it, and once the FIFO reads on
the aligner's credit (below) no second frame with samples can be read
before the end marker of the frame before it has reached stream B.

Flow control ahead of the aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stall of the aligner that catches the symbol's last end marker in the
unpacker or the derotator adds its whole length to the estimate latency.
At release 1.1 that gave 53 cycles in the testbench run ``recovery`` (run
026), where the held read had filled the window. The FIFO therefore reads
against a credit from the aligner, so that a stall waits in the FIFO,
which has room for it. The estimator keeps taking its pilots from the
derotator's output, because it updates the estimate from derotated pilots
and a tap ahead of the derotator would need a second derotator.

The FIFO holds back only the last word of each frame, on two conditions:

* The aligner raises a registered credit while the message in the
  unpacker's body ends inside the window. It works from the position and
  PRB count of that message, taken from its header check, and from the
  read position.
* The aligner counts message starts between the emitter and its head. The
  last word waits until the count is zero, so a gap, the slot start
  wait after a resynchronization and the derotator's hold have already let
  the message's first sample through.

Body words are read as in release 1.1, and a body sample beyond the window
waits at the aligner's head with the unpacker and the derotator stopped
behind it. The last word of its frame then stays in the FIFO. It is read
only once the whole message lies inside the window, and by then every
sample ahead of it can be written, so from that read on the rest of the
message meets no stall but the unpacker's own pace. The FIFO reads the
last word only after its output register and the splitter are empty, as
at release 1.1, so the samples ahead of it are those of a flowing
pipeline.

The credit is high outside the running state, where there is no read
position to compare with, and while the unpacker holds no message body. A
message that ends below the read position also passes, because the
aligner drops its samples as late, so a late RU's FIFO keeps moving.

Stalls and their longest durations are listed in the interface
specification (Rigging-ULC interface, section Stalls ahead of the
aligner), with the figures of the FIFO.

Note that the window can hold a read even while every RU is within the
skew window. The read trails the latest RU's data by a whole frame, its
unpacking and the read pace, so at 416 positions of skew a leading RU's
message can end beyond the window. A first form of the credit held every
word of such a message in the FIFO until the whole message fitted, long
enough for the FIFO to overflow with messages of 8, 1, 1 and 8 PRBs
(design review, row V1). A second form judged each body word by its own
samples and needed a 13-bit sum of the splitter's word count, which the
routed ECO missed by 384.6 ps at SS. Holding only the last word keeps
release 1.1's flow for the body, and the FIFO holds one word more than it
did there for each message that waits at the window.

Clocks, resets and modes
------------------------

================  ===========  ============================================  ===========  =====================
Clock             Period       Source                                        Setup unc.   Insertion cap
================  ===========  ============================================  ===========  =====================
clk_core          941.2 ps     port, chip PLL                                28.3 ps      350 ps at top flops
                                                                                          and macros, 595 ps
                                                                                          in partitions
clk_cfg           1,882.4 ps   clock gate in ``top_clocks``, open on every   56.5 ps      420 ps
                               second ``clk_core`` pulse
clk_rx0..7        6,399 ps     ports, asynchronous to all other clocks       192 ps       595 ps
all, in shift     10 ns        the same ports, ``clk_cfg`` flops on          300 ps
                               ``clk_core``
================  ===========  ============================================  ===========  =====================

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. The
``clk_rx`` period is 6.4 ns less 100 ppm.

Clock latency plan
~~~~~~~~~~~~~~~~~~

Skew may reach 80 ps within a level and 100 ps across the levels. Top flops
are capped at 350 ps, so partition flops must land by 450 ps to stay within
100 ps of them, well before their own cap of 595 ps. The spine from the
block's pin to a partition's ``clk_core`` pin takes 195 to 280 ps depending
on the column, so a partition tree longer than about 255 ps would pass its
own level and still fail against the top. The caps alone therefore do not
place the partitions, and every segment gets a fixed target:

==============================================  ===============================
Segment                                         Target
==============================================  ===============================
spine, block pin to each partition's pin        200 ps, within 15 ps
partition tree, ``clk_core`` pin to sinks       150 ps, within 20 ps
top tree, block pin to top flops                330 ps mean, latest 350 ps
``clk_cfg`` gate and its registers              registers within 60 ps after the
                                                top flops' mean, cap 420 ps
weight RAM clock pins                           8 to 22 ps before the flops
                                                that write them
==============================================  ===============================

Every ``clk_core`` flop then lands between about 300 and 390 ps. The
weight RAM clock pins count in the skew across the levels as well, so
their lead is small enough that they land no earlier than the earliest top
flops, and the skew across the levels stays below its limit. The lead
still gives the RAM inputs part of their 50 ps hold time. The top's tree is built with 20 ps of skew and
80 ps of slew at its leaves. The latest flops sit behind the weight
FIFO's clock gates, and the wider slew brought them from 378 to 352 ps on
a routed trial layout (runs/017). With 30 ps of skew the tree came out
faster by the tree stage's estimate but, on the routed layout, 125 ps apart
between the gated and the free branches (runs/017).

The tree builder is given BUFx12f, BUFx16f and BUFx24 only. With BUFx8
as well, one placement got three levels of BUFx8 on the path to the latest
flops, at up to 95 ps of slew, and a tree 43 ps later than the placement
before it (runs/022).

The tree is then delayed at its root until its mean reaches 330 ps, but
never so far that its latest flop passes 354 ps by the tree stage's
estimate, which read the latest flop 7.6 ps later than sign-off's
parasitics did in run 021. The root cell drives the whole tree, so each
step tries the buffers from BUFx3 to BUFx16f and keeps the one that lands
nearest the target. One step adds 14 to 23 ps. The root delay matters
across the levels, because the earliest top flops and the latest partition
flops set the skew there: without it the top's flops began at 291.8 ps
against the partitions' 392.9 ps, 101.1 ps apart (run 020). In run 026
a root delay of one BUFx8 put the top's flops at 298.8 to 343.6 ps, 90.0 ps
from the partitions' latest.

The tree stage balances on estimated wires, which can read a long branch
up to 27 ps early and a short one 16 ps late. The routed ECO stage
therefore evens out the top's leaves on extracted wires. Each leaf whose
registers arrive before 300 ps at SS gets up to three delay cells at its
input, aimed at 304 ps, ahead of the hold repair. New wires at a leaf
change the delay of its branch as well, so the stage pads twice, the second
time on the wires of the first. On the placement of runs/033 the top's
flops moved from 268.9 to 347.7 ps to 290.1 to 347.7 ps, and the skew
across the levels from 113.1 to 91.6 ps.

The ``clk_cfg`` registers sit behind a clock gate on ``clk_core``
(``u_clocks.u_cfg_gate``), so they take the ``clk_core`` tree's edges one
gate later. The gate is fed from the clock root by a branch of its own and
is kept off the ``clk_core`` tree while that tree is built, because the
tree builder balances every branch behind a gate against the rest and
would otherwise delay the top flops to the gated registers. The branch
places a BUFx16f every 90 um and ends in a wire that drives the gate
directly. A buffer on the gate itself would add a stage of about 18 ps
with nothing to drive, and with it the latest ``clk_cfg`` register came
67.2 ps after the top flops' mean at SS (run 023). Without it the
``clk_cfg`` registers land at 334.8 to 361.1 ps, 47.1 ps after that mean
(run 026).

Input capture
~~~~~~~~~~~~~

Every block input is captured on the rising edge of its clock. The outside
delays count from the mean arrival of the clock at the block's registers, as
the clock spine's fixed latency lets the neighbours assume, so a minimum
input delay of 0 asks the hold fix to cover only the skew of one register
against that mean (at most 30 ps on ASAP7 for registers on port paths), not
the whole insertion delay. Capturing on the falling edge instead was
weighed and rejected, because the weight inputs would then have 470.6 ps
less their 470 ps budget and 28.3 ps of uncertainty, which is negative. The
ready inputs ``cmb_tready``, ``cfg_bready`` and ``cfg_rready`` go straight
into the flops that they hold, because a handshake must be seen on the edge
where it happens.

Scan, clock gating and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop is on a scan chain, and a chain holds flops of one clock only,
so no lockup latches are needed. No chain ends on the first stage of a
synchronizer.

=========================  ======================================================
Chains                     Domain
=========================  ======================================================
4k to 4k+2                 partition k, ``clk_core``
4k+3                       partition k, ``clk_rx``
32 to 34                   top, ``clk_core``
35, 36                     top, ``clk_cfg``
=========================  ======================================================

Register banks of 32 bits or more that load under one enable are clocked
through ``ulc_clock_gate``, a wrapper around the kit's ICG cell with its
test enable on ``scan_en``, so every gate is open while the chains shift.
The clock is managed by mode as in "A DSP Processor Design Based on Power
Management", where each working mode runs on its own clock. In ``func``
``clk_cfg`` runs at half ``clk_core``: the ``clk_cfg`` gate in
``top_clocks`` is enabled by a ``clk_core`` flop that toggles every cycle,
so it passes every second ``clk_core`` pulse. ``clk_cfg`` then rises with
alternate rising edges of ``clk_core`` and falls at the falling edge
between them, which no flop uses. The same flop drives ``clk_cfg_phase``,
which is high in the ``clk_core`` cycle that ends on a ``clk_cfg`` edge.
In ``shift`` (``test_mode`` and ``scan_en`` at 1) every clock runs at
100 MHz, and ``test_mode`` on the gate's test enable holds it open, so
the ``clk_cfg`` flops take every ``clk_core`` pulse. Because the gated
edge comes from ``clk_core`` through a latch and an AND, a simulator
takes both clocks' edges in the same time step, and the ``clk_cfg``
registers sample what the ``clk_core`` registers held before the edge,
as the chip does.

All resets are synchronous and active low, because ASAP7 scan flops have no
asynchronous reset. Each reset pin enters a two-stage ``ulc_reset_sync`` in
its own domain, bypassed when ``test_mode`` is 1. ``rst_core_n`` and
``rst_cfg_n`` are synchronized in ``top_clocks``, and each ``rst_rxN_n``
goes straight to its partition, which synchronizes it on ``clk_rx``. The
configuration reset's synchronizer keeps its bypass term
(``test_mode & rst_cfg_n``) on a net of its own. Synthesis once built that
bypass with a consensus term that reads ``rst_cfg_n`` whatever ``test_mode``
is, and folded it into the register enables, and the crossing check then
saw the raw reset reach 101 registers (runs/033). The
toggle flop of the ``clk_cfg`` gate runs through every reset, so that
``clk_cfg`` keeps running and the configuration domain takes its reset
while both resets are low. A synchronizer of its own, held while both
``rst_core_n`` and ``rst_cfg_n`` are low, clears the toggle once in the
cycle after such a reset ends, which gives it a known value in four-state
simulation. That can skip one ``clk_cfg`` edge and never shortens a
``clk_cfg`` period. ``rst_cfg_n`` still rises at least three ``clk_cfg``
cycles after ``rst_core_n`` at power-up, so that the four-state run resets
the configuration domain on known edges.

Timing budgets
--------------

=================================  =========  ==============  =======================================
Ports                              Clock      Outside delay   Notes
=================================  =========  ==============  =======================================
fh0_* to fh7_*                     clk_rxN    2.6 ns of 6.4   captured in the partition
wt_tdata, wt_tvalid, wt_tlast      clk_core   470 ps          ``wt_tready`` gets 470 ps as an output
cmb_*                              clk_core   380 ps          ``cmb_tready`` gets 380 ps as an input
cfg_*                              clk_cfg    850 ps          each way, of 1,882 ps
clk_cfg_phase                      clk_core   380 ps
scan_in, scan_out                  per chain  300 ps
=================================  =========  ==============  =======================================

Each budget counts from the mean arrival of the port's clock at the block's
registers. The windows of every input are worked out in Timing constraints,
section Top budgets.

Paths between ``clk_cfg`` and ``clk_core`` are timed as they are, in one
``clk_core`` cycle on both edges, with no multicycle path. ``clk_cfg`` is
made from ``clk_core`` on the block, so the two are synchronous and the
logic on either side needs no synchronizer.

Paths between the levels run from a flop to a flop in one ``clk_core``
cycle less the top's wire. The partition's interface inputs and outputs
carry a minimum delay of -100 ps, the planned skew across the levels, so
that their hold is repaired inside the partition and the top needs no hold
buffers on them. The split of the cycle is given in Timing constraints,
section Partition budgets.

Hold buffers
------------

Hold buffers are budgeted by hazard, as a share of each level's
standard-cell area.

==================================================  ===============  ==========
Hazard                                              Partition (8%)   Top (10%)
==================================================  ===============  ==========
macro inputs (50 ps hold at every corner)           3%               3%
scan chains, ordered by placement                   2%               3%
half-rate ``clk_cfg`` and ``clk_core`` paths        none             1%
paths between the levels                            2%               none
block inputs, local skew only                        none             1%
reserve                                             1%               2%
==================================================  ===============  ==========

The block inputs need only the skew of their registers against the mean
clock arrival, because their budgets count from it. At the top
the weight write data leaves one register for all three RAMs, so it gets
one delay chain before it fans out, and the RAM clocks' lead cuts the rest.
Five hold buffers a pin on all 414 inputs of the three weight RAMs would
take about 151 um2, nearly the whole top budget of about 159 um2 at the
planned 15,000 cells.

Floorplan
---------

The outline is a rectangle of about 2:1. The partitions sit in two rows of
four, and a top column runs from south to north between partition columns 1
and 2. Partition ``u_portN`` is in column ``N / 2``, the south row for even
``N`` and the north row for odd ``N``, so MAC ports 2k and 2k+1 feed the
south and north partition of column k and the fronthaul pins stay in port
order along the south edge. Columns 0 and 1 are placed R0 and columns 2 and
3 MY, so every partition's interface pins face the top column or the
channel that runs to it. Channels between partitions, and between the
partitions and the die edge, are 11.88 um wide (at most 12 um). The top
places its repeaters and pipeline flops in them. At 10.8 um the south
channel overflowed in global routing where the outer column's buses turn
into it beside the fronthaul of the inner column (runs/ 013).

=========================  =====================================================================
Edge                       Pins
=========================  =====================================================================
south                      ``fhN_*``, ``clk_rxN`` and ``rst_rxN_n``, under partition N, in MAC
                           port order
north                      ``wt_*`` over the top column, ``clk_core`` at the middle of the column
east                       ``cmb_*``
west                       ``cfg_*``, ``clk_cfg_phase``, ``scan_*``, ``test_mode``,
                           ``rst_core_n``, ``rst_cfg_n``
partition, south           ``fh_*``, ``clk_rx``, ``rst_rx_n``
partition, east            top interface (inputs below the middle, outputs above), and
                           ``clk_core`` at the middle so that both rows see the same branch
=========================  =====================================================================

In a partition the FIFO sits over the fronthaul pins, and the two
alignment buffers stand one above the other by the east edge, either side
of the ``clk_core`` pin, with a strip for the interface flops between them
and the pins. At the top the three weight RAMs stand side by side at the
north end of the top column, under the weight pins. The adder tree, the
aligner and the read launch sit at mid height, where the partial sums and
the read lines meet. The adder tree's first stage adds the partial sums of
two partitions of one row ({0, 2}, {4, 6}, {1, 3} and {5, 7}), and its
second stage those of a whole row, so that only its last stage crosses from
one row to the other. Pairs within a column, as first built, carried every
partial sum across the die's height in the first stage, and those paths
were the worst of the placed top (run 015).

Every macro has its pins toward the logic and a soft keep-out on its pin
side wide enough for five hold buffers a pin at half density, never less
than 2.16 um. That is 2.16 um for all three macros.

Sizing
~~~~~~

The partition's core is its standard-cell area plus its macros
(234 um2 of FIFO and 2 x 702 um2 of buffers, 1,639 um2 in all), divided by
the 54% utilization. Its height must hold both buffers and the gap between
them (at least 92.6 um). The top column is the wider of the weight RAM row
(3 x (16.72 + 2.16) + 2.16 = 58.8 um) and the top's standard-cell area at
50% plus the three RAMs (3 x 1,404 um2), spread over the height of the two
rows. The outline is then 4 partitions, 4 channels and the column wide and
2 partitions and 3 channels high. A 2:1 outline fixes the partition's shape
at width = height + (2 x channel - column) / 4, and its area fixes the
rest. The floorplan generator solves this from the synthesized netlists.
Repair and the clock tree add about 5% to the partition's cell area (a
factor of 1.0543 in runs/004), so the core is sized for 54% after routing,
which is 51.8% of the synthesized area.

========================================  ==================================================
Figure                                    Value
========================================  ==================================================
partition macro area                      1,639 um2
partition utilization                     54%
top column, weight RAM row                58.8 um wide at least
channel                                   11.88 um (runs/013)
partition cells, first synthesis          34,854 (runs/001)
partition core, first placement           110.16 x 120.96 um (runs/002)
partition core, sized for routing         117.72 x 126.36 um, die 119.88 x 128.52 (runs/008)
top die                                   586.44 x 292.68 um, 2.00:1, 171,640 um2 (runs/013)
========================================  ==================================================

The requirements estimate about 207,000 cells for the block: 24,000 in
each partition and 15,000 at the top. The block is 62% larger after
synthesis and 84% larger after routing (run 026). Counts are of standard
cells, with the macros aside. The routed counts leave out taps and fillers
but include the clock trees, repair and hold buffers.

=================================  ========  =========  =======  ==================
Level                              Estimate  Synthesis  Routed   Runs
=================================  ========  =========  =======  ==================
partition                          24,000    40,471     44,753   run 026
top                                15,000    12,105     22,434   run 026
block, 8 partitions and the top    207,000   335,873    380,458  run 026
=================================  ========  =========  =======  ==================

The ``cells`` figures of the locked sign-off limits (48,000 and 30,000)
are ceilings at twice each level's estimate, not estimates, because
synthesis settings alone can move a count by half.

You can get the cells of each unit with ``make unit-cells``
(tools/unit_cells.tcl). It synthesizes each level again with the same
libraries, constraints and settings but with the borders of its units
kept, and counts every unit with the modules below it. At 2e2c975 it gave
the figures below. The flat synthesis merges logic across the borders, so
it comes out 438 cells (1.1%) smaller in the partition and 636 cells
(5.3%) smaller at the top.

=====================  ======  =====  ==========
Partition unit         Cells   Flops  Area (um2)
=====================  ======  =====  ==========
port_estimate          21,389  2,419     2,794.7
port_derotate           5,871  1,071       816.0
port_combine            4,797    906       703.4
port_unpack             2,641    806       407.7
port_fifo               2,007    411       264.3
port_align              1,846    502       260.5
port_regs               1,716    363       229.6
port_ingress              323    150        52.8
ulc_port itself           319    152        52.2
sum of the units       40,909  6,780     5,581.2
flat synthesis         40,471  6,698     5,542.2
=====================  ======  =====  ==========

=====================  ======  =====  ==========
Top unit               Cells   Flops  Area (um2)
=====================  ======  =====  ==========
top_sum                 2,563    769       409.9
top_align               2,471    459       329.7
top_weights             2,219    951       404.0
top_cfg_core              941    190       126.3
top_cfg, without core     695    213       100.6
top_out                   853    414       163.8
top_clocks                 54     14         7.4
ulc_top itself          2,945  1,432       487.9
sum of the units       12,741  4,442     2,029.6
flat synthesis         12,105  4,418     2,003.7
=====================  ======  =====  ==========

The estimator and the derotator alone take 27,260 cells, more than the
partition's whole estimate, and 12,119 of them are the estimator's two
CORDIC angle units, which run two iterations a cycle. Flops make up 17% of
the partition's cells, every one a scan flop after layout, and routing
adds 4,282 cells, 2,087 of them hold buffers (run 026). The top is under
its estimate after synthesis, although 1,224 of its flops are the pipeline
flops to and from the partitions (one copy for each), and the repeaters
and hold buffers in its channels double its count after routing.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route signals on M2 to M6 and bring their supply pins out on M6.
The top routes signals up to M7, and only M7 crosses a partition. M8 and
M9 carry power only.

The partition grid has M1 and M2 rails, M5 straps on a 3.24 um pitch and
M6 straps on 4.32 um, both centred in the core so that no edge is left
unfed, and M5 straps at 1.08 um over its macros. The macro halo is 0.27 um
above and below, so that the core straps reach the last rail beside each
macro; a wider halo left that rail without a via and put 1.29% of drop on
it (runs/ 005). The M2 pads of the rail vias are lengthened past their
cuts, because the deck counts an end of exactly 5 nm as none and then asks
30 nm to the via on the next track. The top adds M7 straps on a
10.8 um pitch and M8 and M9 straps 2.0 um wide on 10.8 um, and joins the
partitions' M6 pins through M7 vias. Its rails get the same lengthened
pads. The weight RAMs' own grid has M5 straps on 2.16 um only, joined to
the core's M6, with the same 0.27 um halo above and below. A RAM grid
with straps of its own on M6 to M9 cuts the core's straps on those layers
over the RAM column and leaves an island that meets the mesh only at the
column's edges: it dropped 5.5% of VDD with M8 and M9 of its own and
47.6% with M6 to M9 (runs/ 013).

The static IR drop limit of 3% a rail is split between the levels, because
their drops add: 0.5% inside each partition and 2.5% at the top. The macros
draw 128 mW (5 mW a 256x64, 8 mW a 256x128, 3 mW a FIFO macro). The top's
drop is checked with the supply fed at points on a 50 um bump grid, not
over every M9 strap.

Clock spine
~~~~~~~~~~~

``clk_core`` enters on the north edge above the top column, runs down the
column to its middle, and then along the channel between the rows as a
balanced trunk to each partition's ``clk_core`` pin. The near columns get
the delay that evens them with the far ones, so every pin sees the spine's
200 ps. Each ``clk_rxN`` runs from its pin on the south edge up the column
channel to its partition.

Verification
------------

The reference model (``model/ulc_model.py``) computes every output bit and
every partition counter from the arithmetic of the interface specification,
and ``tests/test_model.py`` checks it against independent calculations and
the physical cases of the design review. The test input files are
generated from the model.

The self-checking top-level testbench (``tb/ulc_tb.sv``) plays one folder of
``tests/cases/`` a run and compares every output beat with the model's.

==============  ===================================================================
Run             Covers
==============  ===================================================================
workload        eight RUs at line rate with back-pressure, throughput, read and
                estimate latency, activity for power
estimate        CDM ports with the stronger port 1, 10 ns delay, FCS error on a
                DMRS frame, VLAN tag, header errors, saturation, interrupts
skew            300 positions of skew between RUs, then one RU past the window
slot189         189 PRBs across a slot boundary with 360 positions of skew
slot273         the same at 273 PRBs
resets          each reset alone in mid-traffic, pulses of 1 to 40 core cycles
registers       reset values, fields, unmapped and broadcast addresses, accesses
                next to and during resets
late_ru         two RUs 6 us late and timed out, one lost message read as zeros
late_weights    short weight block, late weights read with ``cmb_tuser`` set
==============  ===================================================================

Sign-off runs at both levels on the RTL and netlists with the testbench,
coverage and mutants, and covers equivalence, clock-domain crossings,
setup and hold in both modes at the slow and fast corners, port budgets,
electrical rules, the power grid and IR drop, DRC and LVS. The project's own
scripts cover the rest:

=====================================  =================================================
Script                                 Purpose
=====================================  =================================================
flow/floorplan/gen_floorplan.py        writes the outline, pins and macro placement of
                                       a level from its netlist
scripts/check_floorplan.py             holds a placed level to the floorplan and scan
                                       targets (utilization, keep-outs, pin sides,
                                       macro orientation, chains, layers)
scripts/layout_picture.py              draws a placed level
scripts/gen_trig_table.py              writes the derotator's quarter-wave sine table
scripts/gen_gold_matrix.py             writes the Gold sequence start state table
tests/cases/gen_cases.py               writes the testbench runs from the model
tests/scan/run_scan_shift.py           shifts a pattern through every scan chain of a
                                       routed level in gate simulation
scripts/check_scan_paths.py            proves that the scan ports carry no functional
                                       path while ``scan_en`` is 0
scripts/flat_timing.tcl                times both levels flat, register to register,
                                       at SS and FF with the sign-off SPEFs
scripts/check_clock_tree.py            insertion delay and skew per clock, at each
                                       level and across the levels
scripts/check_hold_buffers.py          hold buffers as a share of cell area
scripts/check_slvt.py                  share of SLVT cells
scripts/check_utilization.py           utilization of the routed levels
scripts/gen_bump_sources.py            writes the bump feed points for the IR analysis
                                       from the routed top's M9 straps
=====================================  =================================================

The four-state simulation after reset runs from ``make check-fourstate``.
``make checks``, ``make check-fourstate`` and ``make check-flat-timing``
run every one of these on the routed levels.

Figures that rest on the three SRAM macros are estimates, because the
macros have a typical timing view only.
