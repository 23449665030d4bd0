005 First sign-off of the partition layout
==========================================

The sign-off command ran on the routed partition of run 004 (commit
7ac2d65) with every check except the function group (bench, coverage,
mutants, gate simulation), which ran on their own, in 21 minutes on 8
cores. Excerpt of its report:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 16 unread inputs not listed under [[allow]]
           what = "unread_input": reg_wdata[16], reg_wdata[17], ...
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/shift/FF: -0.051076 ns (at least 0), rst_core_n to
           u_derotate.slope[4]$_DFFE_PP_/D; 263 of 13550 endpoints miss
   PASS  crossings    8 of 8 items passed
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.3: 46 of 'Min. corner-to-corner spacing between
           two V1 instances ... 30nm' ... stock blocks have none
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  exceptions   2 of 3 items passed
           fail reasons: 1 of 20 exceptions have no reason ...
           set_max_delay at flow/constraints/ulc_port.shift.sdc:113
   PASS  sdc          21 of 21 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.86143 % (at most 0.5), 6.03 mV
           fail drop/VSS: 1.2857 % (at most 0.5), 9 mV
   figures: synth_cells=40173 cell_area_um2=6321.6 power_mw=32.874
            setup_slack_ns=0.009182 hold_slack_ns=-0.051076

Causes and fixes. The 16 unread inputs are the upper half of the register
bus's write data, which no partition register uses; they are listed with
that reason. In shift mode ``rst_core_n`` bypasses the partition's reset
register and reaches every core flop; the tester holds it while it
shifts, so the shift constraints now bound it by a maximum delay and drop
its hold, as for ``rst_rx_n``. One crossing bound had its reason above the
loop that collects its flops rather than right above it; the loops now come
first. Both constraint fixes are in commit e6380dd.

Open. The V1 corner spacing markers come from the partition's own layout,
since stock blocks have none. The static drop of 0.86% on VDD and 1.29% on
VSS, with 32.9 mW in the partition, is over its 0.5% share; the grid has
M1 rails and M5 and M6 straps only.
