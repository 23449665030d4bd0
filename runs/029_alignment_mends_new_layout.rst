029 Alignment mends and a new layout of both levels
===================================================

Four defects of release 1.2 lost or corrupted data, or stopped the output,
with legal input. All four are mended in the RTL, and both levels were laid
out afresh from it, so that the block is laid out once. The RTL of ECO 1
was folded into rtl/ and tb/ first (26c9841), which makes rtl/ the RTL that
ships, and CI now runs every step on it. This record covers the mends, the
trial layouts and the clock tree changes. The sign-off runs are in
runs/030 and runs/031, and the run of record is run 032.

Defects and mends
-----------------

==========================  ==========================================  ==========================================
Defect (release 1.2)        Cause                                       Mend
==========================  ==========================================  ==========================================
A block sent before any     The weight time-out counted whenever the    The time-out counts only while every
data of its slot is         slot's first position waited, and the       active partition holds the position, the
refused, and the slot is    decision marked the bank as being read.     output has room and only the weights are
read with slot n-2's                                                    missing. A bank counts as being read from
weights, flagged                                                        its slot's first read, and a block that
                                                                        completes before that read is used.
A burst of lost messages    A gap was filled one position a cycle, for  Each antenna keeps one gap range that
drops more frames, and a    the head beat's antenna alone, and the      reads as zeros. A message of one antenna
gap past the window stops   other antenna's message waited behind it    at position p also marks the other
the output                  in the same stream.                         antenna's positions below p - 96, rounded
                                                                        down to 128, as gap.
Every partition lacking     Each active partition's time-out counted    A partition's time-out counts only while
the next position is timed  while it lacked the position, whether or    another enabled partition holds the
out and the read runs away  not another held it.                        position, so the read waits while none
                                                                        holds it.
A resynchronization starts  A slot start held at the aligner's head     At a resynchronization the FIFO records
from a frame received       before the write started the new stream.    how many frames it holds whole, and the
before the write                                                        aligner drops them before it waits for a
                                                                        slot start.
==========================  ==========================================  ==========================================

The interface specification states each rule (sections Alignment, Clocks
and resets, and Weights port). A burst of lost positions looks to the
partition like lateness until its antenna's next message arrives, so a
burst longer than the 416-position skew window still makes the other
partitions drop frames. Eight lost message pairs at width 100 with the RUs
in step did so in a scratch run, and five pairs did not.

Each defect has testbench segments that fail on release 1.2 and pass on the
mended RTL. The sign-off bench allows twelve runs, so the segments were
appended to the runs on the same subject:

============  ============================================================================================
Run           First failure on release 1.2's RTL
============  ============================================================================================
skew          ``BENCH FAIL segment 2 beat 1152: got 004effe300970017 last 0 user 0, expected 003bffff00a1001d``
late_ru       ``BENCH FAIL segment 1 beat 192: got 0000000000000000 last 0 user 1, expected 005d01d3ff1f01d2``
late_weights  ``BENCH FAIL segment 1 beat 672: got ff7df8ba0393f68b last 0 user 1, expected 02e10633fe18f4e2``
recovery      ``BENCH FAIL segment 12 beat 0: got ff91fdbcfc87fe6c last 0 user 1, expected f94cfeb5fdcffe88``
============  ============================================================================================

A run stops at its first failure, so the second part of the gap segments
(width 100) and of the resynchronization segments (the bring-up) were not
reached on release 1.2. Together the twelve runs took 18.4 to 22.4 s of
simulation, against 40 s.

Partition outline
-----------------

The floorplan sizes the partition from its netlist, and the outline of
119.88 x 128.52 um is a locked limit. The first form of the gap mend kept
one bit per buffer word, 512 flops with their decoders and a 256-to-1
lookup. It took synthesis from 40,082 to 42,924 cells and the outline to
123.12 x 131.76 um. One gap range per antenna took its place:

===============================  ========  ======  ====================  ================
Partition netlist                Cells     Flops   Cell area (um2)       Outline (um)
===============================  ========  ======  ====================  ================
release 1.2's RTL                40,082    6,703   6,009.4               119.88 x 128.52
gap mend, a bit per word         42,924    7,369   6,460.7               123.12 x 131.76
gap mend, a range per antenna    40,291    6,741   6,040.2               119.88 x 128.52
===============================  ========  ======  ====================  ================

The outline stays for cell areas of about 5,996 to 6,059 um2. The range
form left about 19 um2, and the second-gap mend below took 15 of them.

Clock tree of the top
---------------------

The skew across the levels counted registers only. In run 028 at SS the
clock pin of ``u_weights.g_ram[2]`` came at 273.0 ps and the latest
partition register at 389.0 ps, 116.0 ps apart, while the count read
90.1 ps. The clock tree check and the sign-off tables now count the
macros' clock pins at both levels. On the arrivals of the third trial below
with that RAM pin set back to 273.0 ps the check fails (``across: clk_core skew 112.8 ps over
100``), and on the arrivals as routed it passes. The RAM clocks now lead
the registers that write them by 8 to 22 ps, not 30 to 50, so that they
land no earlier than the earliest top flops.

The first layout of the folded RTL (26c9841, with the old lead) put the
top's ``clk_core`` registers at 313.0 to 365.1 ps, over the 350 ps cap.
The tree builder kept back 46 ps for routing (CTS-0911) and built the tree
at 324.1 to 361.2 ps. Before any root delay the stage's estimate put the
registers' mean at 363.2 ps and the latest at 382.3 ps, where run 020's
placement had given 318.1 and 335.4 ps (runs/021). Three changes of the tree's limits were each taken
to GDS on one placement (folded RTL, new RAM lead) and read with sign-off's
parasitics (``signoff run --only slack``, then the clock tree check, SS):

=====================================  ================  ======  ============  ========  ================
Top tree                               Top clk_core      Skew    Across the    Top       Clock-pin slew
                                       (ps)              (ps)    levels (ps)   setup     at TT (ps)
=====================================  ================  ======  ============  ========  ================
skew 20, slew 80, leaves of 64         313.0 - 365.1     52.0    71.0          +68.6     not run
skew 30, slew 80, leaves of 64         290.6 - 345.3     54.7    91.6          +101.4    not run
skew 20, slew 80, leaves of 32         297.1 - 343.7     46.6    88.7          +70.4     41.7
skew 20, slew 100, leaves of 64        298.4 - 339.8     41.5    84.8          +53.8     58.6
=====================================  ================  ======  ============  ========  ================

The first row is the old RAM lead, the others the new one. The sign-off
check holds the clock-pin slew at TT to 60 ps on ASAP7, so a slew of 100
leaves too little, and 30 ps of skew let gated and free branches drift
apart on a routed layout before (runs/017). Leaves of 32 registers were
kept (tools/layout.mk).

Trial of the mended RTL
-----------------------

Commit 1f5607b, which holds the four mends, was laid out at 8 threads and
read by ``signoff run --only slack`` and the project's clock, utilization
and hold-buffer checks. A layout of the same commit in the working build
had DEFs with the same checksums, and the first sign-off run of runs/030,
at 21367b2, gave the same slack.

===================================  ==========================  ==========================
Figure                               ulc_port                    ulc_top
===================================  ==========================  ==========================
setup, sign-off slack check          +6.9 ps                     +63.7 ps
hold, sign-off slack check           +9.5 ps                     +9.1 ps
flow's routed setup (WC)             +4.6 ps                     -
utilization                          53.68% of 54%               -
hold buffers                         1.80% of 8%                 -
clk_core at SS                       152.4 - 177.8 ps            305.9 - 342.9 ps
skew across the levels, SS and FF    87.6 and 62.1 ps            -
===================================  ==========================  ==========================

Not checked here: the gap segments were not played with a gap that starts
on an odd position, which follows an RU that returns from a time-out. The
trial's RTL made an antenna that meets a second, separate gap wait until
the read had passed its first. A review then showed that this stalls for
good when the other antenna's next message waits behind it (design review
row W1). Since 8f95762 such a gap is written as zeros, and the last two
segments of ``skew`` play the case. That mend took the partition from
40,291 to 40,423 cells and its cell area from 6,040.2 to 6,055.2 um2, and
the outline stayed.
