022 Whole sign-off at 50aadba: the top fails on four slews
=========================================================

``make signoff LAYOUT_THREADS=12 SIGNOFF_JOBS=14`` was run from a clean
clone of commit 50aadba with an empty build folder and an empty HOME. It
stopped after 80 minutes, when the top's sign-off failed, so the project's
checks and the hand-off did not run.

============================  ==================================  ==================================
Figure                        ulc_port                            ulc_top
============================  ==================================  ==================================
verdict                       SIGNOFF PASS, 28 checks passed      SIGNOFF FAIL, 28 passed,
                                                                  ``electrical`` failed
setup SS / TT / FF (func)     +4.3 / +168.4 / +251.2 ps           +109.6 / +229.5 / +290.1 ps
hold SS / TT / FF (func)      +27.5 / +15.7 / +5.0 ps             +42.7 / +27.5 / +16.9 ps
hold FF (shift)               +5.0 ps                             +16.9 ps
static IR drop                0.29% (2.05 mV, VSS)                2.00% (14.0 mV, VSS)
power (TT, workload)          33.1 mW                             306.8 mW
mutants caught, control       90%, 80%                            93.3%, 90%
lines, branches covered       99.6%, 99.1%                        99.2%, 98.4%
============================  ==================================  ==================================

The top's failure, from sign-off's slew report at SS:

.. code-block:: text

   rebuffer9853/A    0.320000    0.375245   -0.055245 (VIOLATED)
   rebuffer6630/Y    0.320000    0.374024   -0.054024 (VIOLATED)
   rebuffer9851/A    0.320000    0.324670   -0.004670 (VIOLATED)
   rebuffer9848/Y    0.320000    0.323774   -0.003774 (VIOLATED)

``rebuffer6630`` is an HB1xp67 that drives 16.2 fF on the north
fronthaul lane of port 7 (``fh7_tdata[46]``). The ECO stage's own count
was two slew misses before and after the stage. Its slew repair runs
before the hold repair, and the hold repair turns buffers into hold cells
(HB1xp67) to add delay, some of them on the long lanes of the top. The
slew repair then only resizes such a cell within its own kind. Two
attempts on run 022's layout and on the layout of the next commit did not
cure it: a second slew repair after the hold repair left the two misses,
and swapping back only the cells that the ECO's hold repair had changed
left two misses on a hold cell that an earlier stage had made. The stage
now makes every hold cell that drives a wire longer than 40 um a BUFx2,
keeps those cells as they are, and repairs hold again, for up to four
rounds. On the next layout that took 118 cells, then 13 and 1, and the
stage ended with no slew miss by its own count.

The top's clock tree also came out 43 ps later than in runs 020 and 021,
although only the partition's timing views had changed: the partition's
new ECO margins changed its views, the top's timing-driven placement moved
with them, and the tree builder chose BUFx8 cells on three levels of the
path to the latest flops (95 ps of slew after the first). At the tree stage
the top's flops had a mean of 361.5 ps and a latest of 377.1 ps (317.4 to
352.8 ps by the tree builder), against 318.1 and 335.4 ps before, and the
``clk_cfg`` registers were at 417.5 ps. The routed layout, read with the
flow's own extraction, had the top's flops at 318.6 to 359.4 ps (cap
350 ps) and the ``clk_cfg`` registers at 404.6 to 416.0 ps, 75.8 ps after
the ``clk_core`` flops' mean (limit 60 ps). The clock tree check was not
run on sign-off's parasitics, because the run stopped before it. The
tree is now built without BUFx8 (run 023).
