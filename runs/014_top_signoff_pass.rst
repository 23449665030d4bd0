014 Top signed off
==================

One whole sign-off run of ``ulc_top`` at commit 5d193a4, on the layout that
``make route-top`` built at that commit, with ``--record``, in 50 minutes
on 14 cores (build/signoff/ulc_top). The partition's own whole run on the
same partition GDS (hash ``ef63d3ea``, the layout of run 012) gave SIGNOFF
PASS again on this machine the same night, which the check ``levels``
needs.

.. code-block:: text

   PASS  lock, size, structure, placement, grid, design, equiv, crossings,
         macros, rtl, parasitics, electrical, bench, slack, corners,
         coverage, gatesim, routing, clocks, constrained, exceptions,
         power, sdc, ir, lvs, mutants, drc, levels, goals
   PASS  drc          3 of 3 items passed, 2968 s
         note: the deck ran on 354 of the die's 1770 windows
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulc_top: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record

==============================  ===============================
Figure                          Value
==============================  ===============================
setup slack, func SS            +36.1 ps
hold slack, func and shift FF   +0.2 ps
hold slack, func SS             +44.2 ps
setup slack, shift SS           +2,483 ps
static IR drop                  1.99% (VSS, 13.9 mV at u_port0)
power                           306.8 mW (296.7 mW in macros)
cells, synthesis and placed     11,986 and 25,083
die                             586.44 x 292.68 um, 171,639 um2
DRC, router                     0 markers
mutants, coverage               90%; 99.2% lines, 98.4% branches
==============================  ===============================

The project's own checks on this layout and the two runs' parasitics:

==============================  ==============================================
Check                           Result
==============================  ==============================================
clock tree, top (WC)            clk_core flops and RAMs 273.4 to 338.1 ps,
                                skew 64.7 ps; RAM clocks 37.7 to 38.5 ps
                                ahead of the flops' mean; clk_cfg 483.8 to
                                490.6 ps, over the 420 ps cap
clock tree, across (WC / BC)    registers 299.9 to 388.8 ps, skew 89.0 ps;
                                BC 70.3 ps
flat timing (WC / BC)           clk_core setup +30.0 ps, hold +26.1 ps at WC;
                                every clock pair met at both corners
hold buffers                    7.96% of the top's cell area, 1.66% of the
                                partition's
SLVT share                      9.4% top, 7.5% partition
top channels                    11.90 um at most
scan paths (func exceptions)    37 ports, 58,115 SE pins, 0 faults
scan shift                      all 4 partition chains and all 37 top
                                chains shift on the routed netlists
==============================  ==============================================

The hold slack at FF is 0.2 ps, met but with no margin: the router's
repair on extracted routes aims at 15 ps by its own count, and sign-off's
extraction of the same routes reads less. The clock divider of ``clk_cfg``
is clocked at 178.7 ps on purpose and is left out of the clk_core skew;
with it the spread is 159.4 ps.
