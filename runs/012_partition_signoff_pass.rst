012 Partition signed off
========================

One whole sign-off run of ``ulc_port`` at commit 50a9ec3, on the layout of run
008 (built at 66cf40e; the partition's RTL and constraints are unchanged
since), with ``--record``, in 25 minutes on 14 cores:

.. code-block:: text

   PASS  placement, grid, size, structure, design, crossings, macros, equiv,
         bench, parasitics, electrical, slack, corners, coverage, lvs,
         routing, constrained, clocks, exceptions, sdc, rtl, drc
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=40173 cell_area_um2=6288.5 power_mw=32.961
            setup_slack_ns=0.009005 hold_slack_ns=0.00557
   SIGNOFF PASS ulc_port: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

runs/signoff.csv holds the figures that later runs are held to.
