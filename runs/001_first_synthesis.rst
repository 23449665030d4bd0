001 First synthesis
===================

Both levels were synthesized at full size at commit d620611, at the slow
corner, with the real constraints and ``COMPLEX_MULTIPLIERS`` = 1. The
partition was then synthesized once more with the parameter at 2, from a
copy of the RTL with only that default changed.

=========================  ===============  ===============  ==========
Figure                     ulc_port (1)     ulc_port (2)     ulc_top
=========================  ===============  ===============  ==========
cells                      34,854           37,323           10,001
flip-flops                 6,285            6,517            3,638
area, um2 (macros incl.)   6,474.7          6,852.9          5,808.9
SLVT share                 4.4%                              2.3%
worst slack (estimate)     -129.9 ps        -178.4 ps        -90.6 ps
=========================  ===============  ===============  ==========

The specification plans 24,000 cells a partition and 15,000 at the top. One
complex multiplier gives the count nearest the plan, so the parameter stays
at 1. The partition is 45% over the plan. The derotator and the estimator
alone take about 22,900 cells (two CORDIC angle units of about 4,200 each,
the Gold sequence start, the pilot correlator and the sums); an iterative
CORDIC would save about 7,000 cells but cannot run two iterations a cycle at
941 ps. The top is 33% under the plan. The block comes to 288,833 cells
against 207,000 planned.

The worst slack is the synthesis tool's own estimate with wires by fan-out,
before any repair; placement (run 002) gives the figures that count.
