023 Sign-off of record at 7339fa9, release 1.0
==============================================

``make signoff LAYOUT_THREADS=12 SIGNOFF_JOBS=14`` was run from a clean
clone of commit 7339fa9 with an empty build folder and an empty HOME. It
built both levels to GDS through their ECO stages, signed each off, and
then ran the project's checks, the two testbench runs outside sign-off,
the hand-off views, the tables and the pictures. Both levels gave SIGNOFF
PASS. Two of the project's own checks failed: the clock tree check, on the
lag of the ``clk_cfg`` registers behind the ``clk_core`` flops (67.2 ps
against the plan's 60 ps), and the scan path check, whose rule was wrong
for the ``clk_cfg`` gate. Both are described below.

The run started at 16:00. The partition was built and signed off by
16:27, the top was routed by 16:35 and signed off at 17:31, 58 minutes of
which the DRC deck took most, and the project's checks then ran in turn.
Flat timing took 23 minutes at SS and 24 at FF. CI (``.ci/run``) ran from a
fresh clone of 65abe00 with an empty HOME beside the top's sign-off and
passed 9 steps of 9 in 25 minutes. 65abe00 differs from 7339fa9 only in
runs/.

Sign-off
--------

============================  ==================================  ==================================
Figure                        ulc_port                            ulc_top
============================  ==================================  ==================================
verdict                       SIGNOFF PASS, 28 checks passed      SIGNOFF PASS, 29 checks passed
setup SS / TT / FF (func)     +4.3 / +168.4 / +251.2 ps           +88.9 / +227.1 / +286.5 ps
hold SS / TT / FF (func)      +27.5 / +15.7 / +5.0 ps             +44.1 / +27.1 / +17.5 ps
setup / hold FF (shift)       +629.5 / +5.0 ps                    +2,773.7 / +17.5 ps
worst slew (SS)               0.286 ns of 0.32                    0.250 ns of 0.32
static IR drop                0.29% (2.05 mV, VSS) of 0.5%        2.00% (14.0 mV, VSS) of 2.5%
power (TT, workload)          33.1 mW                             307.4 mW
DRC                           0 on 36 of 156 windows; 17,941      0 on 354 of 1,770 windows;
                              stock markers in 12 rules           286,506 stock markers in 14 rules
mutants caught, control       90%, 80%                            93.3%, 90%
lines, branches covered       99.6%, 99.1%                        99.2%, 98.4%
cells: synthesis, placed      40,471, 44,753                      12,105, 22,313
die                           15,407.0 um2                        171,639.3 um2
testbench, RTL                30.4 s                              29.4 s
============================  ==================================  ==================================

The checks ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record``
were not applicable at both levels (no frozen table, no antenna rules in
the kit, no committed views, no fault listed, and ``--record`` writes
runs/signoff.csv without comparing), and ``levels`` at the partition. The
top's ``levels`` check counts 335,010 cells over all levels.

From the top's sign-off log:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 194 s
   PASS  slack        36 of 36 items passed, 197 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
   SIGNOFF PASS ulc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ECO stage
---------

=================================  ==============  ==============
Figure (flow's extraction, ps)     ulc_port        ulc_top
=================================  ==============  ==============
cells added                        508             804
cells resized                      71              197
nets rerouted                      1,156           1,847
hold cells made buffers (rounds)   none            118, 13, 1
setup WC, before and after         +2.7, +2.6      +72.3, +75.5
hold BC, before and after          +4.7, +6.3      +10.9, +17.7
slew misses, before and after      0, 0            0, 0
=================================  ==============  ==============

Project checks
--------------

==========================  ==================================================  ========
Check                       Result                                              Verdict
==========================  ==================================================  ========
SLVT share                  6.2% partition, 4.8% top, of 32%                    pass
utilization, channels       53.90% of 54%; 20 channels, widest 11.90 um         pass
hold buffers                2.27% partition (2,087 cells, 144.8 um2) of 8%;     pass
                            5.43% top (2,580 cells, 173.2 um2) of 10%
clock tree                  see below; ``clk_cfg`` 67.2 ps after the            fail
                            ``clk_core`` flops' mean at SS, plan 60 ps
scan shift                  4 chains of the partition and 37 of the top shift   pass
scan paths                  the ``clk_cfg`` gate's SE reaches ``test_mode``     fail
four-state reset            every control output 0 or 1 for 400 cycles          pass
flat timing                 SS: every clock pair met, ``clk_core`` setup        pass
                            +29.1 ps and hold +27.5 ps; FF: hold +10.4 ps
                            (``clk_core``), +18.5 (``clk_cfg`` and between
                            it and ``clk_core``), +14.7 (``clk_rx``)
189-PRB slot boundary       ``slot189`` passed after 137,655 core cycles        pass
hierarchy probes            estimate latency 31 in ``workload``, 53 in          pass,
                            ``recovery``; three assertions hold                 53 open
hand-off views              26 views of both levels in                          pass
                            build/handoff/manifest.txt
tables, pictures            written                                             pass
==========================  ==================================================  ========

Clock tree check at SS on sign-off's parasitics:

.. code-block:: text

   ulc_top, WC parasitics spef
     clk_cfg        274     351.9     366.8     380.7      28.9     420  ok
                latest register 67.2 ps after the clk_core flops' mean (limit 60)  FAIL
     clk_core      4147     271.2     313.5     345.0      73.8     350  ok
     clk_core top sinks 299.1 to 345.0 ps, every sink 299.1 to 391.9 ps: skew 92.8 ps (limit 100)

The lag of the ``clk_cfg`` registers is the plan's own target, set so that
the half-rate paths between the two clocks keep their margins. Sign-off
timed every crossing between them and passed at every corner. It stays
open in signoff/pending.

The scan path check expected every clock gate's test enable to follow
``scan_en``. The ``clk_cfg`` gate, which makes a clock rather than gating
a register bank, takes ``test_mode`` by design, so that it stays open in
shift and capture alike (Rigging-ULC integration, section Test). The check
was wrong for that gate: it now takes the gate's name from the make file
and holds that gate to ``test_mode`` and every other gate and scan flop to
``scan_en`` (commit f48ed4c). Run on run 023's netlists it passes, and it
fails when the name is missing from the netlist or when a register bank's
gate is named instead. The whole ``make signoff`` was not run again after
that change.

The hierarchy probes, the 189-PRB run, the hand-off, the tables, the
pictures and flat timing at FF were also run apart, in the run's checkout
and on the same build, while the run's own flat timing went on, because
the run would not have reached them in the time available. The figures
above are from those runs where the run's own steps had not yet reached
them. Once they had all passed, the run itself was stopped in its flat
timing at FF, so its closing list of failed steps was not printed.
