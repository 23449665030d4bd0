013 Top routed to GDS
=====================

The top was taken from the global route of run 007 to a routed, filled
layout and GDS, and judged by the sign-off command for the first time
(``--only`` runs without ``drc``, ``bench``, ``coverage`` and ``mutants``,
in build/signoff-work/top-1 to top-3). Each step below fixed what the one
before showed. The partition is the layout that passed run 012 (same GDS,
hash ``ef63d3ea``); a whole run of it gave SIGNOFF PASS again on this
machine.

Scan ports in func mode
-----------------------

Run 007 missed setup only on the partitions' scan ports in func mode
(-126 ps): 550 um from the west edge to the east partitions do not fit a
``clk_core`` cycle less the 300 ps budget. With ``scan_en`` held at 0 these
paths carry nothing, so func mode now drops their setup check and keeps
hold. ``make check-scan-paths`` proves the reason on both routed netlists:
every ``scan_in`` reaches only SI pins (37 ports, 377 buffers), every SE pin
follows ``scan_en`` (58,115 pins), the Liberty next state is the SE mux, and
every ``scan_out`` is driven by a chain's last flop. It failed on copies with
an SI moved to D, an SE tied or inverted, a ``scan_out`` from logic and an
unparsed line.

Congestion
----------

=================================================  ==============================  ========
Run                                                Overflow (where)                Setup ps
=================================================  ==============================  ========
run 007 floorplan, scan lanes on M6 and M7 freed   60 edges, middle channel west   +96.3
soft blockage in the middle channel west           13, south channel corner        +83.5
south pipeline registers off the fronthaul         13, same corner                 +58.9
channels 11.88 um (were 10.8)                      13, same corner                 +63.3
south pipeline registers in the inner half         1, north channel                +68.7
north row outputs beside, not over, its inputs     0                               +71.5
=================================================  ==============================  ========

The corner overflow came from the fronthaul of the inner column: its port
buffers had been pushed out of the south channel by the outer column's
pipeline registers, so 150 fronthaul nets ran along the channel twice. The
overflow figure used to count the markers of the first congestion report,
which was stale after the repairs' reroutes; it now counts edges over
capacity in the stage's last report.

Clock trees
-----------

The stock tree builder from the clock pin balances every top register to
the farthest leaf, up to 480 um from the pin. Three other structures were
tried, judged at global route (WC):

================================================  ==========  ==========  ==========  =====
Structure                                         top flops   clk_cfg     spine pins  setup
                                                  mean / max  max         ps          ps
================================================  ==========  ==========  ==========  =====
stock tree (this run's layout)                    357 / 409   548         201 to 212  +56
regional taps: a trunk per region, trees below    368 / 480   896         302         -170
the taps, gates copied per region
regional taps with hubs below the RAMs and the    341 / 428   738         256         -45
clk_cfg mux's test input on the root
regional taps, spine on its own root, gates fed   312 / 345   482         231 to 242  +48
ahead of the taps, divider path from the spine
clk_cfg registers fenced at the south end of      --          --          --          --
the top column (global route overflowed on 2,984
edges in the south channel: the AXI nets)
================================================  ==========  ==========  ==========  =====

The last regional variant met the top-flop cap at global route but left
the spine 30 to 40 ps above its 200 ps plan, which puts the partitions'
flops up to 96 ps after the top's, against the 100 ps limit across levels,
and 10 edges overflowing; it was not taken. ``clk_cfg`` misses its 420 ps
cap in every structure: its registers sit at the west edge beside the
AXI4-Lite pins, about 480 um of clock path from the clock pin, and the
divider adds its clock to output, an inverter and the mux gate (93 ps).

Shift mode
----------

The first sign-off (top-1) missed hold in shift alone on 74 of 10,496
endpoints, worst -271 ps from ``scan_in[36]`` into the first flop of a
``clk_cfg`` chain: in shift the ``clk_cfg`` flops are clocked through the
test arm of the clock mux, which hung on a leaf of the top tree, 280 ps after
the ``clk_core`` flops, and the configuration port was timed against
``clk_core``. The mux's test arm now takes the divider's clock through a
delay equal to the divider's clock to output and inverter (251.6 ps against
251.8 ps at the mux), and the shift constraints put a ``clk_cfg`` divided by
one on the mux's output. Top-2 then missed shift hold on one endpoint by
12 ps at SS (4 by 35 ps in all at FF), closed by keeping hold timed on the
scan ports in func.

IR drop
-------

Top-1 read 5.46% on VDD (38.2 mV) and 6.73% on VSS (47.1 mV) against 2.5%,
fed at the bumps. The worst pins lie in the top column around the weight
RAMs: cells in the 2.7 um gaps between the RAMs, whose rails join a core
M5 strap with no M6 above it over the RAM span, the RAMs' own nodes and
the cells just below them. A trial that gave the RAM grid its own M6 and M7
read 47.6% on VDD at a RAM node (top-2) and was reverted. The cause: a
macro grid with straps of its own on a layer cuts the core grid's straps on
that layer over the macro and its halo, so the RAM grid's M8 and M9 were
islands over each RAM that met the mesh only at the column's edges, and the
0.54 um halo kept the core's M5 off the VSS rail under RAM2. The RAM grid now
keeps M5 alone, joined to the core's M6, with a 0.27 um halo above and
below, and the core's M8 and M9 run at 10.8 um, 2.0 um wide: 1.69% on VDD
and 1.99% on VSS in sign-off (run 014 reads 1.99%).

Sign-off items
--------------

Top-1 and top-2 passed lock, size, placement, grid, design, equiv, rtl,
parasitics, corners, macros, routing, lvs, constrained, sdc, gatesim,
power and clocks once their placeholder rows were removed from
signoff/pending. Structure needed the unread configuration inputs listed
(full-word accesses only), and crossings entries for the scan inputs in
func and for the test-mode bypass of the partitions' core reset. Electrical
missed the 320 ps slew limit on 3, then 22 pins (up to 350 ps) after
detailed routing; a repair on the extracted routes now follows detailed
routing. Two 130 um fronthaul nets over the north row stayed at 340 ps
behind a BUFx2, which the router's own extraction saw as within the limit,
so every net over 80 um now gets at least a x4 driver before detailed
routing. The last shift-mode hold miss (1.8 ps at FF, a clk_core to clk_cfg
end) came from the clk_cfg mux's test arm, matched to the divider at SS
and 25 ps late at FF; it is now matched at FF.
