016 Top clock tree within its cap, shorter bench
================================================

Run 015's layout passed sign-off but missed the project's cap on the top's
``clk_core`` registers (351.7 ps against 350 ps). The tree builder had
made nine levels for 4,135 registers over the whole die, and the latest
registers, the north channel's pipeline registers of partition 1, lay only
150 um from the clock pin but were reached through the middle of the die.

The top's tree now takes clusters of up to 64 registers at the leaves and
aims at 60 ps of slew there, in place of 32 registers and 50 ps. Three
settings were judged at the tree stage of the same placement (WC, the
flow's own figures, ps):

====================================  =============  =============  =========
Tree settings                         clk_core mean  clk_core max   clk_cfg
====================================  =============  =============  =========
32 registers, 50 ps (run 015)         341.7          363.9          480.7
64 registers, 50 ps                   339.2          350.7          460.3
64 registers, 60 ps (taken)           329.6          341.3          480.4
64 registers, 60 ps, gate copies      329.6          341.3          480.4
====================================  =============  =============  =========

Letting the tree builder copy clock gates changed nothing on this design.
The tree stage now reports 58.2 ps of slew at a register at WC, and
sign-off's clock check passed on the routed layout.

The testbench was changed at the same time (08a70d2): inputs are driven
and outputs sampled at the core clock's falling edge, each receive clock
edge is placed on the core falling edge of its cycle, and the 273-PRB run
sends its thinned symbols ahead of the read. Its ten runs took 29.3 s in
the top's sign-off run, against 61 s in run 015's, with the same cycle
counts to within 5 cycles a run, the same figures, the same coverage and the
same six surviving mutants.

Layout and sign-off at dd5abee
------------------------------

``make route-top`` redid the tree, global route and detailed route (about
5 minutes on 8 threads): no overflow, no router markers, setup +81.2 ps at
WC and hold +18.8 ps at BC by the flow's own count, 24,688 cells.

Both levels then ran their whole sign-off with ``--record``. The partition
ran again on its unchanged GDS because its bench changed.

======================  ====================  ====================
Figure                  ulc_port              ulc_top
======================  ====================  ====================
verdict                 SIGNOFF PASS          SIGNOFF PASS
setup, func SS          +9.0 ps               +88.7 ps
hold, func FF           +5.6 ps               +17.7 ps
setup, shift SS         +321.8 ps             +2,465 ps
static IR drop          within 0.5%           1.99% (VSS)
power (TT, workload)    33.0 mW               306.1 mW
cells, synthesis        40,173                12,019
DRC windows             36 of 156             354 of 1,770
mutants                 (top's bench)         90%, control 85%
coverage                (top's bench)         99.2% lines, 98.4% branches
======================  ====================  ====================

The project's checks on this layout and the two runs' parasitics:

==============================  ==============================================
Check                           Result
==============================  ==============================================
clock tree, top (WC)            clk_core 284.0 to 338.3 ps, skew 54.3 ps,
                                within 350; clk_cfg 476.6 to 496.9 ps, over
                                the 420 ps cap
clock tree, partition (WC)      clk_core 155.5 to 175.2 ps, clk_rx 95.0 to
                                103.8 ps
clock tree, across (WC / BC)    registers 306.9 to 389.5 ps, skew 82.6 ps;
                                BC 61.0 ps
hold buffers                    9.13% of the top's cell area (limit 10%),
                                1.66% of the partition's
SLVT share                      6.4% top, 7.5% partition
utilization, channels           53.29% partition; 11.90 um at most
flat timing (WC / BC)           clk_core setup +30.0 ps, hold +26.1 ps at WC;
                                hold +9.2 ps at BC; clk_core to clk_cfg hold
                                +32.6 ps at BC; every clock pair met
scan paths (func exceptions)    37 ports, 58,115 SE pins, 0 faults
scan shift                      all 4 partition chains and all 37 top chains
four-state run                  every control output 0 or 1 after reset
bump feed points                match the routed top's M9 straps
==============================  ==============================================

The hold buffers rose from 7.96% (run 014) to 9.13%, since the repaired
placement makes the short paths faster; the limit of 10% leaves little room.

``clk_cfg`` stays over its cap. Its registers sit beside the AXI4-Lite
pins at the west edge, about 450 um of clock path from the clock pin at the
north end of the top column. The spine reaches the pins of partitions 0
and 1, about 376 um of path, in about 210 ps, so at that speed the west
edge is reached at about 240 ps. The divider's clock to output, its
inverter and the mux add 134 ps (135 to 268 ps in run 015's extracted
clock path), so a register there could not be clocked before about 400 ps,
and about 430 ps behind one of the clock gates of ``clk_cfg``. The cap
cannot be met with this pin and register placement. runs/013 gives the
four structures that were tried.
