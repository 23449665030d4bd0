018 Routed ECO stage at both levels
===================================

The last repair of each routed database is now a stage of its own, the
routed ECO (``make eco-port``, ``make eco-top``), which ``make route-port``,
``make route-top`` and so ``make signoff`` run between detailed routing and
the final database. Until now the top repaired its routes inside the hook
after detailed routing, and the partition had no repair on extracted wires.

The stage (flow/eco/eco.tcl) reads ``5_2_route.odb``, extracts the routes
with the platform's RCX rules and reads them for both corners (WC and BC). It
then repairs slew and capacitance with margins of 20% and 10%, and setup and
hold where a corner is under its margin (0 ps for setup, 10 ps for hold in
the partition and 15 ps at the top, whose shift mode needs the larger
margin). Only new and resized cells are legalized, with the other cells
locked. The wires of every net whose pins changed or moved are removed, and
those nets are routed again by an incremental global route and a detailed
route. Then the rows are filled, the supplies connected and the routes
extracted again. The stage writes ``5_3_eco.odb``, which becomes the stock
flow's ``5_route.odb``, so the final DEF, GDS and netlist of each level are
made from it. Its change report is ``build/LEVEL/eco_report.txt``.

Where both corners meet the margins and no limit is broken, timing repair
is skipped, because the router's hold repair still pads endpoints that meet
hold narrowly. The stage then reports "Nothing to repair" and the routed
database passes through unchanged.

Results
-------

The partition was taken from run 016's routed database. The top was routed
again from run 016's global route without the old repair in the hook, so
the ECO at the top starts from an unrepaired route. Both ran with
``LAYOUT_THREADS=3``.

Changes made by the stage:

=================  ========  =======
Change             ulc_port  ulc_top
=================  ========  =======
cells added        769       893
cells resized      105       41
cells removed      0         0
nets rerouted      1,745     1,784
router markers     0         0
stage time         21 s      62 s
=================  ========  =======

Every added cell is a hold buffer. At the top, the slew repair resized 15
cells, which cleared the two slew misses that the flow's own extraction saw.

Slack before and after the stage, by the flow's own count on extracted
wires (ps):

============  ===================  ===================
Figure        ulc_port             ulc_top
============  ===================  ===================
setup WC      +8.6 to +7.2         +82.0 to +81.8
hold WC       +26.2 to +30.6       +30.7 to +46.4
setup BC      +250.0 to +241.2     +271.9 to +271.9
hold BC       +4.8 to +10.8        +5.8 to +18.9
slew misses   0 to 0               2 to 0
============  ===================  ===================

Sign-off was run as ``signoff run signoff/LEVEL.toml --only
slack,electrical,routing,antenna -j 3`` on the ECO's layouts. Run 016's
full sign-off is given for comparison. At the top that layout had the old
repair in the hook, so the comparison is between the two repairs, not
between a repaired and an unrepaired route.

===========================  =================  =================
Figure (func mode, ps)       ulc_port           ulc_top
===========================  =================  =================
groups run, after            3 passed, 1 N/A    3 passed, 1 N/A
setup SS                     +9.0 to +8.9       +88.7 to +92.1
setup TT                     +168.3 to +168.6   +211.3 to +211.8
setup FF                     +252.7 to +249.8   +268.6 to +270.5
hold SS                      +26.1 to +30.1     +43.8 to +43.8
hold TT                      +15.8 to +18.3     +28.7 to +28.7
hold FF                      +5.6 to +10.2      +17.7 to +17.7
worst slew SS (max 320)      243.8 to 242.9     303.8 to 284.0
router violations            0 to 0             0 to 0
===========================  =================  =================

Antenna was not applicable (the kit has no antenna rules).

The project's own checks (``make checks``, on sign-off's extracted
parasitics of these layouts) gave:

==========================  ================================================
Check                       Result
==========================  ================================================
hold buffers                2.36% of the partition's cell area (1.66%
                            before, limit 8%), 8.87% of the top's (9.13%
                            before, limit 10%)
utilization                 53.58% of the partition (53.29% before, limit
                            54%)
SLVT share                  7.3% and 6.5%
clock tree                  as in run 016, ``clk_cfg`` 475.1 to 486.2 ps at
                            WC, over its 420 ps cap, and every other clock
                            within its cap
scan shift                  all 4 partition chains and all 37 top chains
scan paths                  37 ports, 58,115 SE pins, 0 faults
==========================  ================================================

The partition's hold buffers take it to within 0.5 points of its
utilization limit, so a later run that needs more of them may break it.

Each final DEF, GDS and netlist was checked to hold the ECO's cells: the
added hold buffers named in the change reports (``hold5330`` in the
partition, ``hold19221`` at the top) appear in ``final.def``, ``final.v`` and
``final.gds`` of their level.

The pass-through was tested on the partition by running the stage again on
its own output. It found both corners within their margins, changed
nothing, and the DEF written from its output equals the DEF of its input.
The database file itself came out about 1 MB larger, a difference
that the DEF does not show. Run twice on the same input, the stage wrote byte-identical
databases at both levels, so the final stages did not run again, and a
third ``make route-port`` with nothing changed ran no stage at all.

Not checked
-----------

DRC, LVS, the equivalence check of the final netlists, the gate-level
simulation, power and IR drop, and the flat timing across both levels were
not run on these layouts. Sign-off ran only the four groups named above.
A detailed route that stops on a pin without access, which an ECO on ASAP7
can meet, did not occur here, and the stage has no way round it. The stage
reports its slack after repair but does not fail on it, which is left to
sign-off.
