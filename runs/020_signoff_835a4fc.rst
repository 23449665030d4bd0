020 Whole sign-off at 835a4fc, cut off in the project's checks
==============================================================

``make signoff LAYOUT_THREADS=12 SIGNOFF_JOBS=14`` was run from a clean
clone of commit 835a4fc with an empty build folder and an empty HOME. Both
levels were built, routed through their ECO stages and signed off. The
machine was replaced while the project's checks were running, so the run
never reached the testbench targets, the hand-off views, the tables or
the pictures, and its logs and reports were lost. The figures below were
noted from the sign-off command's summaries and the clock tree check
while the run went on. They are the only record of this run.

Sign-off
--------

=========================  ================================  ================================
Figure                     ulc_port                          ulc_top
=========================  ================================  ================================
verdict                    SIGNOFF PASS, 28 checks passed    SIGNOFF PASS, 29 checks passed
setup, worst               +1.0 ps (SS)                      +84.5 ps (SS)
hold, worst                +4.8 ps (FF, func and shift),     +16.8 ps (FF); +27.0 TT,
                           +19.2 TT                          +42.1 SS
shift setup                                                  +2,427 ps
static IR drop             0.29% (2.05 mV)                   2.00% (13.99 mV)
power (TT, workload)       33.1 mW                           306.9 mW
DRC                        0 on 36 of 156 windows            0 on 354 of 1,770 windows
mutants caught             90% (control 80%)                 93.3% (control 90%)
line and branch coverage   99.6%, 99.1%                      99.2%, 98.4%
cells, synthesis / placed  40,471 / 45,073                   12,105 / 22,293
ECO stage                  828 hold buffers, 66 resized      604 added, 30 resized
=========================  ================================  ================================

The checks ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record``
were not applicable at both levels, and ``levels`` at the partition.

Project checks
--------------

The clock tree check, on sign-off's parasitics, failed on one figure. The
top's ``clk_core`` flops came at 291.8 to 329.5 ps and the latest partition
flop at 392.9 ps from the block's clock pin, so the skew across the levels
was 101.1 ps at WC against 100 ps (77.5 ps at BC).

``clk_cfg`` reached its registers at 351.3 to 361.5 ps, within its 420 ps
cap and 56.4 ps after the top's ``clk_core`` flops' mean (limit 60 ps).
The top's ``clk_core`` sinks, RAMs included, were 266.7 to 329.5 ps, 62.9 ps
wide within the level. The partition's utilization was not seen before the
run was cut off. The same layout, built again at f7e0f98 in run 021, read
54.02% against 54%.

Both misses are taken up in run 021. The next whole run is run 022.
