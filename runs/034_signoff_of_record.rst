034 Sign-off of record at a9a4ef1, release 1.4
==============================================

``make signoff LAYOUT_THREADS=8 SIGNOFF_JOBS=12`` was run from a fresh clone
of commit a9a4ef1 with empty build and home folders. The commit holds the
rounding mend, the kept bypass of the configuration reset's synchronizer and
the clock pads of the top's routed ECO (runs/033). The run built both levels
to GDS through their ECO stages, signed each off, and ran the project's
checks, the testbench runs outside sign-off, the hand-off views, the tables
and the pictures. Both levels gave SIGNOFF PASS, and every one of the
project's checks passed. The run started at 17:50 and ended with no failed
step at 19:10.

The partition came out byte for byte as in run 032, and the top byte for
byte as in trial E of runs/033. The top's ECO added 180 clock pads in its
first round and 105 in its second.

Sign-off
--------

============================  ==================================  ==================================
Figure                        ulc_port                            ulc_top
============================  ==================================  ==================================
verdict                       SIGNOFF PASS, 27 checks passed      SIGNOFF PASS, 28 checks passed
setup SS / TT / FF (func)     +4.4 / +163.2 / +250.0 ps           +107.4 / +224.7 / +282.2 ps
hold SS / TT / FF (func)      +36.2 / +21.6 / +6.3 ps             +40.2 / +25.3 / +10.8 ps
setup SS / TT / FF (shift)    +289.9 / +499.8 / +612.3 ps         +2,542.0 / +2,706.8 / +2,800.0 ps
static IR drop                0.29% of 0.5%                       2.00% of 2.5%
power (TT, workload)          33.0 mW                             307.3 mW
DRC                           0 on 36 of 156 windows              0 on 354 of 1,770 windows
mutants caught, control       90%, 80%                            100%, 90%
lines, branches covered       99.7%, 99.3%                        99.2%, 98.7%
cells: synthesis, placed      40,420, 44,083                      12,060, 23,215
die                           15,407.0 um2                        171,639.3 um2
============================  ==================================  ==================================

The checks ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record`` were not applicable at both levels, and ``levels`` at the
partition. The top's worst hold endpoint at FF is now a weight input
register (``wt_data_q[38]``, +10.8 ps) where it was a scan link in run 032.

Project checks
--------------

==========================================  ============================================
Check                                       Result
==========================================  ============================================
clock tree, SS                              top ``clk_core`` 290.1 to 347.7 ps (cap 350),
                                            skew 57.6 ps; across the levels 91.6 ps
clock tree, FF                              across the levels 66.4 ps
``clk_cfg`` after the ``clk_core`` mean      26.4 ps at SS, 27.8 ps at FF (plan 60)
weight RAM clocks ahead of the mean          15.2 to 21.0 ps at SS (plan 8 to 22)
hold buffers                                1.91% partition, 5.93% top
utilization, channels                       53.76%, 11.90 um at most
SLVT                                        8.9% partition, 7.6% top
flat timing                                 every clock pair met at SS (clk_core setup +28.7 ps, hold +36.2 ps) and at FF (clk_core hold +12.2 ps, clk_cfg and the crossings between clk_core and clk_cfg +16.6 ps, clk_rx +14.1 ps)
scan shift, four-state reset                4 chains of the partition and 37 of the top shift; no control output unknown
==========================================  ============================================

``make bench-slot189``, ``make bench-probes`` and ``make
bench-combined-resets`` passed, and the hand-off views were written.

Compared with run 032 the latest top register sits 9.4 ps later, 2.3 ps
under the cap, and the earliest 4.3 ps earlier. The hold buffers grew from
5.71% to 5.93% of the top's cell area, as the hold repair follows the pads.

Survivors of the mutant draws, none analysed: 6, 22, 24, 98, 102, 106 and
108 of the partition and 90 and 92 of the top, as in run 032.
``signoff run --release`` was not run on this commit. ``bash .ci/run``
passed all nine steps at a9a4ef1 in a fresh clone with an empty home
folder, beside this run, in about 16 minutes.
