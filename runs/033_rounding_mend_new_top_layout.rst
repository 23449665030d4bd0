033 Rounding mend: the top laid out afresh, a reset crossing and the top's clock leaves
=======================================================================================

The top took OUT_SHIFT at two stages of the adder tree: the rounding term
was formed as the last pair of partial sums was added, and the shift was
applied one cycle later, with layer 1 a cycle behind layer 0. A write in
mid-stream could therefore round one lane with the old term and the new
shift, or the two layers of one beat with different shifts. The mend
(d952ca6) loads the shift once a beat, as layer 0 enters the second adder
stage, and delays it by a cycle for the saturation stage, so the term and
the shift of both layers use one value. It holds down to reads two cycles
apart. The new last segment of the testbench run ``registers`` writes
OUT_SHIFT 25 times while beats flow. On release 1.3 it fails at the first
write:

::

    BENCH FAIL segment 1 beat 19: got fe3a006701a901bc last 0 user 0, expected
    fc7400cf01a901bc last 0 user 0 with the old OUT_SHIFT or fe3a006800d400de with the new one

With the mend every write switches once, in the second or third beat taken
after the write is answered. A bench-only sign-off run on the mend passed
``design`` and ``bench``, and the twelve runs of the sign-off bench took
25.3 s of simulation together, against 18.3 s before the new segment. The partition's RTL did not change, and its
layout came out byte for byte as in run 032. Every trial below laid out the
top at 8 threads in a scratch build folder, with the partition's sign-off
of run 032 beside it.

Trial A, the mend alone
-----------------------

A whole sign-off of the top passed every check but ``crossings``
(``levels`` and ``record`` failed only because the partition's run was
copied and the run was not recorded):

::

    FAIL  crossings    6 of 7 items passed
        fail reset/rst_core_n: rst_cfg_n to out_shift_core[0]: stage 1 of 2 (out_shift_core[0])
        must feed one flip-flop of its own clock and nothing else ... and 98 more

Synthesis had built the test-mode bypass of the configuration reset's
synchronizer as an OA222 with the consensus term, which reads ``rst_cfg_n``
on two inputs, and folded it into the enables of the configuration
registers and of ``out_shift_core``. With ``test_mode`` at 0 the gate does
not depend on the raw reset, but the crossing check follows the gate's
structure and sees ``rst_cfg_n`` reach 101 registers. The netlist of release
1.3 had the bypass as an AND-OR, which the check passes. The fix (f656e02)
gives the synchronizer wrapper a parameter that keeps the bypass term
``test_mode & rst_async_n`` on a net of its own, set on the configuration
reset only. The partition's synchronizers keep the plain form, and its
netlist stays byte for byte the same. With the kept term on every
instance the partition's synthesis gave 40,878 cells against 40,423, where
its area margin is about 4 um2, so that form was not kept.

Trial B, the reset fix
----------------------

``crossings`` passed, and so did slack (setup +106.2 ps, hold +14.1 ps), but
the new placement gave a poor top tree:

::

    fail port_skew/func/SS/clk_core: 0.048625 ns (at most 0.04706),
      u_clocks.cfg_enable$_DFF_P_/CLK at 0.3401, mean 0.2914; 1 of 210 port registers over
    clk_core top sinks 268.9 to 347.7 ps, every sink 268.9 to 382.0 ps: skew 113.1 ps (limit 100)

The tree stage read its tree at 262.7 to 302.2 ps (39.5 ps of skew), and
the root delay was left out because the latest register already stood at
327.3 ps by its estimate. On extracted wires two leaves of the channel
between partition columns 0 and 1 hung on a branch buffer at the south
edge, 155 um of wire away, and came 48 ps after the mean, while a group of
leaves in the top column came 23 ps before it. Against sign-off's
parasitics the estimate had read such long branches up to 27 ps early and
short ones 16 ps late.

Trials C to E, evening out the leaves
-------------------------------------

Trial C padded early leaves and re-hung late ones at the tree stage, on the
estimate. It made the tree worse on extracted wires (267.3 to 348.5 ps,
123.7 ps across the levels), so it was dropped.

The routed ECO stage has extracted wires, so the leaves are evened out
there (a9a4ef1). Every leaf whose registers arrive before 300 ps at SS gets
up to three delay cells at its input, each the cell whose own delay comes
nearest what is missing to 304 ps, and the hold repair follows. Trial D,
with one round of 180 pads, moved the padded leaves by -24.6 to +8.8 ps
against the cells' delays, because a leaf's new wires and the lighter load
on its branch change the branch's delay too, and left the earliest top
sink at 279.4 ps (102.3 ps across the levels). Trial E adds a second round
on the wires of the first, with 105 more pads:

==============================  ===============  ===============  ===============
Figure (top, SS)                Trial A          Trial B          Trial E
==============================  ===============  ===============  ===============
``crossings``                   fail             pass             pass
top ``clk_core`` sinks          290.8 to 327.9   268.9 to 347.7   290.1 to 347.7
skew across the levels          93.3 ps          113.1 ps         91.6 ps
port skew of ``clk_core``       pass             48.6 ps, fail    pass
``clk_cfg`` after the mean      55.6 ps          47.6 ps          26.4 ps
RAM clocks ahead of the mean    -15.6 to 10.3    -5.5 to -3.9     15.2 to 21.0
hold buffers                    4.87%            not run          5.93%
setup, hold (sign-off slack)    +70.3, +13.6     +106.2, +14.1    +107.4, +10.8
==============================  ===============  ===============  ===============

Trial E passed ``slack``, ``clocks`` and ``electrical`` and the clock tree
and hold-buffer checks. The rest of sign-off was left to the clean run of
record (runs/034). The latest top register stays at 347.7 ps, 2.3 ps under
the cap, behind the weight FIFO's clock gate. The pads do not move it.
