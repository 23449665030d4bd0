026 Sign-off of record at 398c550, release 1.1
==============================================

``make signoff LAYOUT_THREADS=12 SIGNOFF_JOBS=12`` was run from a clean
clone of commit 398c550 with an empty build folder and an empty HOME. The
commit adds the ``clk_cfg`` branch of run 025 to run 024's tree. The run
built both levels to GDS through their ECO stages, signed each off, and
ran the project's checks, the two testbench runs outside sign-off, the
hand-off views, the tables and the pictures. Both levels gave SIGNOFF
PASS, and every one of the project's checks passed.

The run started at 20:11. The partition was signed off at 20:38 and the
top at 21:32, after 49 minutes of sign-off, most of them in the DRC deck.
The project's checks followed, flat timing took 17 minutes at SS and 18
at FF, and the run ended at 22:32 with no failed step, after 2 hours 21
minutes. Every step ran inside the run.

The partition is the same as in runs 023 and 024, figure for figure. The
top's placed database has the same checksum in the flow's log as in run
024, and at the tree stage the ``clk_core`` arrivals came out the same
with and without the change (run 025). From there on the ``clk_cfg``
branch, which has one buffer less, changes the repairs and the routing.

Sign-off
--------

============================  ==================================  ==================================
Figure                        ulc_port                            ulc_top
============================  ==================================  ==================================
verdict                       SIGNOFF PASS, 28 checks passed      SIGNOFF PASS, 29 checks passed
setup SS / TT / FF (func)     +4.3 / +168.4 / +251.2 ps           +72.1 / +215.9 / +277.4 ps
hold SS / TT / FF (func)      +27.5 / +15.7 / +5.0 ps             +42.3 / +27.1 / +17.1 ps
setup SS / TT / FF (shift)    +328.0 / +524.3 / +629.5 ps         +2,457.0 / +2,663.8 / +2,773.1 ps
hold SS / TT / FF (shift)     +27.5 / +15.7 / +5.0 ps             +42.3 / +27.1 / +17.1 ps
worst slew (SS)               0.286 ns of 0.32                    0.254 ns of 0.32
static IR drop                0.29% (2.05 mV, VSS) of 0.5%        2.00% (14.0 mV, VSS) of 2.5%
power (TT, workload)          33.1 mW                             307.3 mW
DRC                           0 on 36 of 156 windows; 17,941      0 on 354 of 1,770 windows;
                              stock markers in 12 rules           286,536 stock markers in 14 rules
mutants caught, control       90%, 80%                            93.3%, 90%
lines, branches covered       99.6%, 99.1%                        99.2%, 98.4%
cells: synthesis, placed      40,471, 44,753                      12,105, 22,434
die                           15,407.0 um2                        171,639.3 um2
============================  ==================================  ==================================

The checks ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record``
were not applicable at both levels, and ``levels`` at the partition. The
top's ``levels`` check counts 335,010 cells over all levels.

The top's worst setup path at SS moved from a partition's reset input
(+88.9 ps in run 023) to the weight FIFO's read pointer into the weight RAM
write data (+72.1 ps). The worst path from ``clk_core`` into ``clk_cfg``,
whose capture edge now comes earlier, has +257.8 ps at SS, against
+101.9 ps in run 023, because the repairs after the tree took a different
course.

ECO stage
---------

=================================  ==============  ==============
Figure (flow's extraction, ps)     ulc_port        ulc_top
=================================  ==============  ==============
cells added                        508             776
cells resized                      71              191
nets rerouted                      1,156           1,791
setup WC, before and after         +2.7, +2.6      +65.2, +65.9
hold BC, before and after          +4.7, +6.3      +9.6, +17.6
slew misses, before and after      0, 0            0, 0
=================================  ==============  ==============

Project checks
--------------

==========================  ==================================================  ========
Check                       Result                                              Verdict
==========================  ==================================================  ========
SLVT share                  6.2% partition, 4.1% top, of 32%                    pass
utilization, channels       53.90% of 54%; 20 channels, widest 11.90 um of 12   pass
hold buffers                2.27% partition (2,087 cells, 144.8 um2) of 8%;     pass
                            5.70% top (2,678 cells, 180.5 um2) of 10%
clock tree                  every cap and skew met; ``clk_cfg`` 47.1 ps after   pass
                            the ``clk_core`` flops' mean at SS, plan 60 ps
scan shift                  4 chains of the partition and 37 of the top shift   pass
scan paths                  37 scan inputs reach their chains; 58,391 SE        pass
                            pins follow ``scan_en``, the ``clk_cfg`` gate's
                            ``test_mode``; 37 scan outputs
four-state reset            every control output 0 or 1 for 400 cycles          pass
flat timing                 SS: every clock pair met, ``clk_core`` setup        pass
                            +29.1 ps and hold +27.5 ps; FF: hold +10.4 ps
                            (``clk_core``), +18.6 (``clk_cfg`` and between
                            it and ``clk_core``), +14.7 (``clk_rx``)
189-PRB slot boundary       ``slot189`` passed after 137,655 core cycles        pass
hierarchy probes            estimate latency 31 in ``workload``, 53 in          pass,
                            ``recovery``; three assertions hold                 53 open
hand-off views              26 views of both levels in                          pass
                            build/handoff/manifest.txt
tables, pictures            written from this run and committed                 pass
==========================  ==================================================  ========

The estimate latency of 53 cycles in ``recovery`` stays open in
signoff/pending (estimate_latency_stalled). The probe run passes, because
it judges the assertions and reports the latency, which the pending row
holds against the specification's 32 cycles.

Clock tree check at SS on sign-off's parasitics:

.. code-block:: text

   ulc_top, WC parasitics spef
     clock        sinks    min ps   mean ps    max ps   skew ps  cap ps
     clk_cfg        274     334.8     348.3     361.1      26.3     420  ok
                latest register 47.1 ps after the clk_core flops' mean (limit 60)  ok
     clk_core      4147     273.0     314.0     343.6      70.6     350  ok
                      3 macro clock pins 37.1 to 41.0 ps ahead of the flops' mean
     clk_core top sinks 298.8 to 343.6 ps, every sink 298.8 to 388.8 ps: skew 90.0 ps (limit 100)
   PASS: insertion and skew within limits

==================================  ===================  ===================
Figure (SS)                         run 023              run 026
==================================  ===================  ===================
``clk_cfg`` registers               351.9 to 380.7 ps    334.8 to 361.1 ps
lag after the ``clk_core`` mean     67.2 ps (fail)       47.1 ps
lag at FF                           57.0 ps              43.3 ps
top ``clk_core`` flops              299.1 to 345.0 ps    298.8 to 343.6 ps
across the levels                   92.8 ps              90.0 ps
top hold buffers                    5.43%                5.70%
==================================  ===================  ===================

Release runs
------------

``signoff run signoff/NAME.toml --release`` was run on run 026's build,
one level at a time, each with its own output folder: the partition from
21:33 to 21:56, beside the run's own project checks, and the top from
21:56 to 22:48. The release bars also compare the figures with
runs/signoff.csv, which the run's sign-off had written, and every figure
matched.

==========  ==========================================================
Level       Release run
==========  ==========================================================
ulc_port    SIGNOFF PASS, 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults
ulc_top     SIGNOFF PASS, 30 passed; not applicable: frozen, antenna,
            rebuilt, faults
==========  ==========================================================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3091 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ulc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC deck ran on the same windows as the sign-off run (36 of 156 in
the partition, 354 of 1,770 at the top), so the rest of each die is still
unchecked. The signoff/pending list held one row under a key of the
project's own, the estimate latency in ``recovery``, and both release
runs passed with it listed.
