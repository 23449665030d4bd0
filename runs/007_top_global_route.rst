007 Top through global route
============================

The top was taken through its clock tree and global route at commit 2ad752f
(RTL of b5b723f, partition views from run 004's flow at 37b8996), in a
series of runs that each changed what the last one showed.

The first run reproduced the plan's failures: 2,216 overflowing edges,
setup -197.8 ps and hold -260.3 ps at SS, and every clock pin about 60 ps
later after repair than right after the tree. The causes, read from the
layout and the paths:

- The clk_cfg divider's branch was hung on the clk_core port net
  after the latencies were tuned, with its first buffer 95 um away. The
  port's driving cell then saw 16.5 fF more and the first spine buffer's
  input arrived at 65 to 77 ps instead of about 10, which delayed every
  clock pin behind it. Repair had not touched the tree.
- The hold miss was a single path from the divider flop, clocked early by
  its own branch, into a scan input whose clock arrives at 508 ps. Repair
  could not pad it because the divider's output lies on the clock path.
- 2,124 of the 2,216 overflowing edges were in the middle channel over
  columns 1 and 2, where 438 nets crossed about 450 tracks: every bus of the
  column 0 and 3 partitions, the north row's fronthaul, scan and
  configuration. The router's crosstalk repair added 6,771 buffers on nets
  over the blocks.

Fixes: one root buffer beside the port drives spine, top tree and divider
branch, built before the latencies are tuned; the divider's scan output is
isolated by a buffer so its hold can be padded; the RAM clock taps are
searched within 120 um; the pipeline flops of the far partitions sit in the
edge channels; scan lanes and the north row's fronthaul go on M6 and M7
over the partitions; crosstalk repair is off.

=================================  =====================  =====================
Figure                             first run              last run
=================================  =====================  =====================
tree: setup SS / FF, ps            -237.7 / +103.3        -84.5 / +214.6
tree: hold SS / FF, ps             -163.8 / -124.1        +30.6 / +10.0
spine at partition pins, ps        261 to 272             199.8 to 210.5
top flops, mean, ps                392.9                  340.1
weight RAM clock lead, ps          -8, +20, +18           40.4, 41.5, 40.0
clk_cfg insertion, ps              546.5                  436.1
global route: setup SS, ps         -197.8                 -126.0 (scan ports)
global route: hold SS / FF, ps     -260.3 / -215.9        +36.9 / +11.8
overflowing edges                  2,216                  91
buffers added at global route      6,771 + 1,173 hold     33 + 1,904 hold
=================================  =====================  =====================

Open. Setup misses only on the 37 scan ports of the partitions (worst
-128 ps into u_port6): a 300 ps outside budget and the partition's own
budget leave about 200 ps for up to 550 um of wire from columns 2 and 3 to
the west edge. 91 edges still overflow where the middle channel meets the
top column. clk_cfg lands at 436 ps against its 420 ps cap. Detailed
routing was not started.
