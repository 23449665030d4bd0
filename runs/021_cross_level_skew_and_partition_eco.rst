021 Skew across the levels and the partition's hold repair
=========================================================

Run 020 (commit 835a4fc) gave SIGNOFF PASS at both levels, and the
project's checks then found two misses on its layouts:

- ``clk_core`` skew across the levels was 101.1 ps at WC against 100 ps.
  The top's flops came at 291.8 to 329.5 ps and the partitions' at up to
  392.9 ps from the block's clock pin (clock tree check with sign-off's
  parasitics).
- The partition's utilization was 54.02% against 54%. Run 016's layout,
  built before the routed ECO stage existed, had 53.29%.

Every trial below started from a clean build of commit f7e0f98 (which
differs from 835a4fc only in runs/) with ``LAYOUT_THREADS=12``. At that
count the flow repeats exactly: the partition's sign-off slack
(``signoff run --only slack``) came out at +1.035 ps setup and +4.774 ps
hold, as in run 020.

Skew across the levels
----------------------

The skew across the levels is the latest partition flop less the earliest
top flop. The latest partition flops are those of the four outer
partitions (0, 1, 6 and 7), whose spine pins are reached at 211.4 ps by
the tree stage's estimate with no padding, over the 200 ps target. Their
own tree adds up to 179.0 ps. The inner pins are padded to the target.

==================================  ================================================
Attempt                             Result
==================================  ================================================
spine target 190 ps in place of     Only the four inner pins moved (to 194.3 to
200                                 194.8 ps), since the outer ones are not padded.
                                    The latest partition flop stayed where it was.
root delay, smallest step           The loop tried BUFx3 alone: mean 318.1 to
                                    336.5 ps and latest 335.4 to 353.8 ps by the
                                    estimate, over the 338 ps limit, so the step
                                    was left out, as in run 020.
early top leaves lifted by a        At the tree stage no leaf was early: the top's
buffer ahead of their driver        registers were at 307.1 to 335.4 ps by the
                                    estimate. The early flops of the routed
                                    layout (288.7 ps with the flow's own
                                    extraction) come from routing, so the stage
                                    cannot see them. Not kept.
root delay by every root buffer,    Kept. BUFx12f adds the least, 14.1 ps, and
latest limit at the 350 ps cap      brings the estimate to a mean of 332.2 ps and a
                                    latest register of 349.6 ps.
==================================  ================================================

Every root buffer tried added 14 to 22 ps (tree stage, WC):

=========  =========  ===========
Root cell  Mean (ps)  Latest (ps)
=========  =========  ===========
none       318.1      335.4
BUFx3      336.5      353.8
BUFx4f     334.8      352.1
BUFx6f     332.8      350.1
BUFx8      340.5      357.8
BUFx12f    332.2      349.6
BUFx16f    335.4      352.7
=========  =========  ===========

The limit on the latest register moved from 338 ps to the cap itself,
because the tree stage's estimate reads late: in run 020 the latest top
register was at 335.4 ps by the estimate and 329.5 ps on the routed layout
with sign-off's parasitics.

The routed top of the kept attempt was checked with sign-off's parasitics
(``signoff run --only slack`` on each level, then the clock tree check on
its SPEF):

=============================  ==================  ==================
Figure (WC unless named)       run 020             attempt kept
=============================  ==================  ==================
top ``clk_core`` flops         291.8 - 329.5 ps    304.8 - 342.0 ps
top ``clk_core``, RAMs too     266.7 - 329.5 ps    280.7 - 342.0 ps
``clk_cfg`` registers          351.3 - 361.5 ps    352.3 - 362.9 ps
partition flops, latest        392.9 ps            388.2 ps
skew across the levels         101.1 ps            83.4 ps
skew across the levels, BC     77.5 ps             63.2 ps
top setup, sign-off            +84.5 ps            +109.1 ps
top hold, sign-off             +16.8 ps            +16.8 ps
top ECO                        604 added           650 added, 62 resized
top hold buffers               3.76%               4.75% (2,261 cells)
=============================  ==================  ==================

The top's flops moved 13 ps later against the partitions, so the paths
from the partitions into the top need more hold delay, and the hold
buffers rose by one point of the top's cell area.

Partition utilization
---------------------

The ECO stage's hold repair at a margin of 10 ps added 828 hold buffers,
one at each of 828 endpoints (most of them scan inputs of the shift path),
about 55 um2. Only 25 endpoints were under 10 ps, but the repair raised
every endpoint under the margin. The margin was set to 8 ps: the flow's
extraction reads hold about 1.6 ps better than sign-off's, and flat timing
reads hold inside a partition a few picoseconds worse than the partition
alone.

========================================  ==========  ==========  ==========
Partition ECO                             margin 10   margin 8    margin 8,
                                                                  setup 4
========================================  ==========  ==========  ==========
hold buffers added                        828         509         508
setup WC after, flow                      +0.5        +1.2        +2.6
hold BC after, flow                       +6.4        +7.3        +6.3
utilization (project check)               54.02%      53.90%      53.90%
setup SS, sign-off                        +1.0        -2.2        +4.3
hold FF, sign-off                         +4.8        +5.7        +5.0
========================================  ==========  ==========  ==========

At a margin of 8 ps the repair put two hold buffers on the path from
``scan_in[0]`` to a scan input of the slope CORDIC, and sign-off read that
path 2.2 ps short of setup at SS while the flow's extraction read +1.2 ps.
The hold repair now keeps its own setup margin of 4 ps in the partition
(``ECO_HOLD_SETUP_MARGIN``), which covers the 3.4 ps between the two
extractions on that path. Sign-off then read +4.3 ps of setup at SS and
+5.0 ps of hold at FF, both better than run 020's partition.
