015 Top placement meets timing
==============================

The placed top missed its placement-stage target of -47 ps (5% of the
period) by far. The placement of run 014 (5d193a4) reported -355.5 ps before any
timing repair, on adder-tree paths, and the tree stage's repair only then
brought those paths to slack. Two causes were found in the placed paths.

The adder tree's first stage added the south and north partition of one
column (partial sums 0 and 1, 2 and 3, and so on). Those pairs sit 280 um
apart, on both sides of the middle channel, so every partial sum crossed the
die's height in one cycle. ``top_sum`` now pairs the partitions of one row
({0, 2}, {4, 6}, {1, 3}, {5, 7}), its second stage adds a whole row, and only
the last stage crosses between the rows. The sums and the latency are the
same, and the bench passes with the same figures (read latency 18, estimate
latency 31, 4 cycles a subcarrier).

The placement stage buffered long nets for slew and length only, with
BUFx2 and BUFx3 cells, and the paths from the channels to the top column
carried 100 to 300 ps of weak buffering each:

.. code-block:: text

   u_sum.ps_im[12]  ->  u_sum.stage1_im[18]     -355.5 (slack)
     load_slew12115/Y (BUFx3_ASAP7_75t_R)   22.5 fF  121.1 slew   90.8
     load_slew12116/Y (BUFx2_ASAP7_75t_R)   22.3 fF  180.0 slew  123.9
   u_weights.fifo_rd_ptr[0] -> u_weights.ram_wdata[36]   -197.5
   reg_rdata_q[61] -> u_cfg.u_core.core_rdata[29]        -132.2

The placement hook of the top now runs setup repair on the placed design
with the placement's wire estimate and ideal clocks, and legalizes the new
and resized cells, ahead of its report. The partition meets the target
without it (-18.5 ps).

==========================================  ============  =========
Placed top, SS, ideal clocks                WNS ps        TNS ps
==========================================  ============  =========
5d193a4, column pairs, no repair            -355.5        -5,665.6
2408c98, row pairs, no repair               -416.3        -2,503.2
2f55f22, row pairs, repair in placement     0 (+87.2)     0
==========================================  ============  =========

With row pairs alone the worst path moved to the second stage, which the
placer had spread toward the output edge, but the total fell by more than
half. Repair in placement then cost no area (-0.1%).

Layout and sign-off at 2f55f22
------------------------------

``make route-top`` took 4 min 40 s on 8 threads. Global routing had no
overflow, and the router left no markers.

=====================  ==========  ==========  ==========
Stage (flow's own)     setup WC    hold BC     cells
=====================  ==========  ==========  ==========
clock tree             +40.9       +10.0       21,747
global route           +47.3       +11.5       23,746
routed                 +57.8       +18.7       24,997
=====================  ==========  ==========  ==========

The partition's whole sign-off ran again first on its unchanged GDS,
because its bench is the top's RTL, and gave SIGNOFF PASS (setup +9.0 ps,
hold +5.6 ps). The top's whole run, with ``--record``, gave SIGNOFF PASS in
63 minutes on 11 cores:

======================  =====================  =====================
Figure                  run 014                this run
======================  =====================  =====================
setup, func SS          +36.1 ps               +72.6 ps
hold, func FF           +0.2 ps                +18.3 ps
static IR drop          1.99%                  1.99%
power (TT, workload)    306.8 mW               306.4 mW
cell area               3,399.4 um2            3,342.4 um2
mutants, coverage       90%; 99.2%, 98.4%      90%; 99.2%, 98.4%
DRC                     0, 354 of 1,770        0, 354 of 1,770
                        windows                windows
======================  =====================  =====================

The project's checks then failed on the clock tree:

.. code-block:: text

   clk_cfg        274     483.5     488.1     498.2      14.7     420  FAIL
   clk_core      4135     289.4     335.5     351.7      62.3     350  FAIL
   PASS: hold buffers take 9.49% of the standard-cell area, within 10.0%

The latest top registers (the north channel's pipeline registers of
partition 1, 150 um from the clock pin) were nine buffer levels deep. The
hold buffers rose from 7.96% to 9.49% of the top's cell area, as the
repaired paths are faster. The four-state, flat timing and scan checks did
not run on this layout, since the target stops at the first failure.
Run 016 has the tree's fix.
