008 Partition sign-off, all but gate simulation
===============================================

The partition was rebuilt from synthesis to GDS and views at commit
66cf40e (2 minutes 49 seconds on 8 threads) and the sign-off command ran
every check except gate simulation, in 21 minutes on 10 cores. Every check
that ran passed; the only failure is the pending row for IR drop, which
nothing fails under any more. Excerpt:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row ulc_port:ir
   PASS  goals        1 of 1 items passed
   figures: bench_read_latency_cycles=18 bench_cycles_per_subcarrier=4
            bench_estimate_latency_cycles=31 synth_cells=40173
            die_area_um2=15407 core_area_um2=14875 cell_area_um2=6288.5
            power_mw=32.961 setup_slack_ns=0.009005 hold_slack_ns=0.00557

What changed since run 005, and what it gained:

==================================  =========================  ==========================
Item                                run 005                    run 008
==================================  =========================  ==========================
hold, shift mode, FF                -51.1 ps, 263 endpoints    met (rst_core_n bounded in
                                                               shift, commit e6380dd)
V1.S.3 markers                      46 in 36 windows           0 (grid's M2 pads
                                                               lengthened)
static drop VDD / VSS               0.86% / 1.29%              within 0.5% (M2 rails,
                                                               centred straps, narrower
                                                               macro halo)
utilization                         55.98%                     53.29% (sized for growth)
setup / hold, sign-off              +9.2 / -51.1 ps            +9.0 / +5.6 ps
==================================  =========================  ==========================

The project's own checks on the same layout: utilization 53.29% (limit
54%), hold buffers 1.66% of the standard-cell area (limit 8%), SLVT 7.5%
(limit 32%). The flow's figures: setup +8.5 ps at SS, hold +4.8 ps at FF,
clk_core insertion 163.0 ps mean with 19.4 ps of spread at SS, clk_rx
97.0 ps, no overflow and no router markers.

Not run: gate simulation (``gatesim``), the ``record`` check and the
partition's own ``levels`` and ``faults`` entries (none are configured).
