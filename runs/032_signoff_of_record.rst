032 Sign-off of record at 576f39e, release 1.3
==============================================

``make signoff LAYOUT_THREADS=8 SIGNOFF_JOBS=12`` was run from a fresh clone
of commit 576f39e with empty build and home folders. The commit holds the
alignment mends (runs/029), the second-gap mend (design review row W1), the
tree buffers moved next to their rail vias (runs/030) and the root delay
limit of runs/031. The run built both levels to GDS through their ECO
stages, signed each off, and ran the project's checks, the testbench runs
outside sign-off, the hand-off views, the tables and the pictures. Both
levels gave SIGNOFF PASS, and every one of the project's checks passed. The
run started at 08:55 and ended with no failed step at 10:00.

The partition is the same as in run 031. The top's tree stage put the
registers at a mean of 312.6 ps and the latest at 329.9 ps by its
estimate, and with the new limit it added no root delay. Sign-off's
parasitics put the top's ``clk_core`` sinks at 294.4 to 338.3 ps.

Sign-off
--------

============================  ==================================  ==================================
Figure                        ulc_port                            ulc_top
============================  ==================================  ==================================
verdict                       SIGNOFF PASS, 27 checks passed      SIGNOFF PASS, 28 checks passed
setup SS / TT / FF (func)     +4.4 / +163.2 / +250.0 ps           +57.7 / +193.9 / +261.8 ps
hold SS / TT / FF (func)      +36.2 / +21.6 / +6.3 ps             +42.5 / +26.5 / +17.4 ps
setup SS / TT / FF (shift)    +289.9 / +499.8 / +612.3 ps         +2,505.1 / +2,687.4 / +2,787.5 ps
static IR drop                0.29% of 0.5%                       1.99% of 2.5%
power (TT, workload)          33.0 mW                             307.4 mW
DRC                           0 on 36 of 156 windows              0 on 354 of 1,770 windows
mutants caught, control       90%, 80%                            100%, 90%
lines, branches covered       99.7%, 99.3%                        99.2%, 98.7%
cells: synthesis, placed      40,420, 44,083                      12,014, 22,550
die                           15,407.0 um2                        171,639.3 um2
============================  ==================================  ==================================

The checks ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record`` were not applicable at both levels, and ``levels`` at the
partition. Shift mode's hold equals func's at every corner at both levels.

Project checks
--------------

==========================================  ============================================
Check                                       Result
==========================================  ============================================
clock tree, SS                              top ``clk_core`` 294.4 to 338.3 ps (cap 350),
                                            skew 43.9 ps; across the levels 89.5 ps
clock tree, FF                              across the levels 63.1 ps
``clk_cfg`` after the ``clk_core`` mean      22.5 ps at SS, 21.8 ps at FF (plan 60)
hold buffers                                1.91% partition, 5.71% top
utilization, channels                       53.76%, 11.90 um at most
SLVT                                        8.9% partition, 5.3% top
flat timing                                 every clock pair met at SS (clk_core setup +28.7 ps, hold +36.2 ps) and at FF (clk_core hold +12.2 ps, clk_cfg and the crossings between clk_core and clk_cfg +17.5 ps, clk_rx +14.1 ps)
==========================================  ============================================

The weight RAM clocks came 6.8 to 7.8 ps after the mean of the registers
that write them at SS (Sign-off tables), outside the plan's lead of 8 to
22 ps. The RAM lead is
set at the tree stage against the estimate's register mean, which here
read 5.6 ps later than sign-off's (312.6 against 307.0 ps).

Survivors of the mutant draws, none analysed: 6, 22, 24, 98, 102, 106 and
108 of the partition and 90 and 92 of the top. ``signoff run --release``
was not run on this commit.
