027 Functional ECO 1, release 1.2
=================================

ECO 1 changes the partition's flow control so that the estimate latency
holds under back-pressure, makes EST_LATENCY count the measured latency,
and counts the frames that start in the receive flush. Release 1.1's RTL
and scripts stay as they are. The RTL and bench changes are patches in
eco/, which make applies to a copy in build/eco1/src/, and the change
enters release 1.1's routed partition by a scripted ECO stage
(flow/eco1/). The top keeps its routed database and takes the ECO
partition's views and GDS.

The ECO levels were signed off by ``make signoff LAYOUT_THREADS=12
SIGNOFF_JOBS=12 ECO1_THREADS=10`` at commit 241726f, on a build folder
whose release 1.1 databases came from run 026 (398c550). Every release
stage's content stamp matched, so make rebuilt none of them, and the run
went on from the ECO's synthesis. A clean run from an empty build folder
was not made.

Estimate latency
----------------

At release 1.1 the estimator sits behind the derotator, and the
derotator stops its pipeline and the unpacker behind it while the aligner
refuses a write. In the testbench run ``recovery`` the held output filled
the aligner's window, and the symbol's last end marker reached the
estimator 41 cycles after the FIFO read instead of 17 to 19 (53 cycles in
all, runs/019).

Of the two directions, the FIFO read on a credit was taken. The estimator
updates the estimate from derotated pilots, so a tap ahead of the
derotator would need a second derotator, and the FIFO exists to absorb
stalls. Three forms of the credit were built:

==========================================  ==========================================  ============
Form                                        Result                                      Taken
==========================================  ==========================================  ============
every word waits until the whole message    design review V1: at the 416-position       no
lies inside the window                      skew limit with 8, 1, 1, 8-PRB messages
                                            the FIFO fills and frames are cut
                                            (``skew_limit`` fails at segment 0
                                            beat 444)
each body word waits until 4 samples a      passes every run, but its 13-bit sum of     no
word up to it lie inside the window, the    the splitter's word count left the routed
last word until the whole message does      ECO 384.6 ps short at SS
only the last word waits until the whole    passes every run, ECO setup +2.6 ps at SS   yes
message lies inside the window, and until   (flow extraction)
its message's first sample has left the
aligner's head
==========================================  ==========================================  ============

When the last word is read, every sample of its message lies inside the
window, so none waits there, and the FIFO reads the last word only after
its output register and the splitter are empty. The stalls and their
longest durations are in the interface specification (section Stalls
ahead of the aligner).

EST_LATENCY now restarts at the splitter's take of each frame's last body
word and is held from the symbol's last end marker to the load. With that
register change alone the bench reported 53 cycles and failed the ECO's
goal (``signoff run signoff/ulc_port_eco1.toml --only design,bench,goals``
on eco/rtl/01 with the bench patch):

.. code-block:: text

   fail bench_max_estimate_latency_cycles: 53 (at most 32)
   fail run/test=rx_flush: BENCH FAIL read of 1424 gave 00000000, expected 00000001

=================  ====================  =========================
Run                Release 1.1 (probes)  ECO 1 (register = probes)
=================  ====================  =========================
workload           31                    31
estimate           31                    31
skew               31                    31
slot273            29                    28
resets             31                    31
short_resets       31                    31
registers          31                    31
late_ru            31                    31
late_weights       29                    28
frame_length       31                    31
recovery           53                    28
skew_limit         31                    31
=================  ====================  =========================

With the register change alone, ``workload`` read 31 and ``recovery`` 53
(8 estimates at 29 and 8 at 53, each equal to the probes); the other runs
were not recorded at that stage.

``make bench-probes-eco1`` compares every estimate's design count with the
probes' and fails on a difference; every run above passed it on the taken
form (``PROBE PASS``). The ECO level's
sign-off holds the largest EST_LATENCY over every bench run
(``bench_max_estimate_latency_cycles``) to 32.

Receive flush
-------------

The flush after ``rst_rxN_n`` rises now ends 7 ``clk_rx`` cycles after
the rise. A frame whose first beat is taken at offset 0 is dropped with
the reset and not counted; offsets 1 to 6 are dropped whole and counted
under FRAMES_DROPPED; offsets 7 and later are received (interface
specification, section Receive flush). The new run ``rx_flush`` resets
every partition's receive side 11 times in mid-traffic with a frame at
each offset 0 to 10, checks every beat and FRAMES_DROPPED, and races
receive resets against core resets. It fails on release 1.1 and passes on
ECO 1.

Mutant 97 of run 006 (the core side leaves the flush a cycle early) cannot
show through receive resets alone, since the earlier fall never reaches a
different ``clk_rx`` edge. ``rx_flush`` catches it in its core reset race,
where the mutant leaves both sides waiting (``segment 4 beat 0 ... user
1``).

The mutant check was first run on the ECO's top configuration with the
first form of the credit (``--only lock,design,bench,coverage,mutants``,
28 of 30 and 18 of 20 caught). Its survivors were 1 and 21 (caught by the
hierarchy probes, as at release 1.1), 91 (``rd_last`` stuck at 1 in the
unpacker's last-word flag) and 93 (the estimator's work gate enable stuck
at 1). Mutant 91 restarts the latency count at every body word; applied by
hand to the taken form, the probe cross-check of ``make
bench-probes-eco1`` catches it in ``recovery`` (``counted 27 cycles by the
design, 28 by the probes``), and the sign-off bench does not. The
sign-off runs below drew again from the taken form.

Design review
-------------

Rows V1 to V3 of the design review came from a reviewer who had no part in
the change. V1 was answered by the credit forms above and the directed run
``skew_limit`` (RUs 416 positions apart, 8, 1, 1, 8-PRB messages at line
rate plus 100 ppm, every beat and FRAMES_DROPPED 0 checked; a 600-position
lead must flag overflow with no wrong beat). V3 is answered in the
documents. For V2 the specification states what the RTL does when a core
reset holds the receive flush; the run ``combined_resets`` checks it and
fails on every RTL version: in one trial the flush ends about 3 ``clk_rx``
cycles after ``rst_core_n`` rises where the specification says 4 to 5,
and a message that arrives before the slot start is combined as zeros, as
release 1.1 does. It stays in as a listed miss (signoff/pending,
``make bench-combined-resets``).

ECO on the routed partition
---------------------------

flow/eco1/patch_cones.py compares the release and patched synthesis
netlists cone by cone: 228 endpoints change, and the other 4,215 are
proved equal. eco1.tcl removes the cells that the change leaves dead,
copies the changed cones with an ``eco1_`` prefix, joins the five new
flops to a clock leaf of their domain and to a scan chain beside a near
neighbour, places only the new and resized cells with every other cell
locked, repairs, reroutes the touched nets, refills and writes the
database, whose views are then written one corner a session.

==========================  ===================  ===================
Figure                      Release 1.1          ECO 1
==========================  ===================  ===================
cells added                                      250 (245 gates, 5 flops)
cells removed                                    202
cells resized                                    6
nets rerouted                                    648
standard-cell area          6,378.5 um2          6,385.2 um2
utilization                 53.90%               53.94% (limit 54.0%)
setup SS (flow)             +2.7 ps              +2.6 ps
hold SS / FF (flow)         +28.0 / +6.3 ps      +28.0 / +6.3 ps
clk_core flops, SS          158.4 to 178.2 ps    159.0 to 178.4 ps
clk_core skew, SS / FF      19.7 / 15.6 ps       19.4 / 15.6 ps
clk_rx flops, SS            82.9 to 88.2 ps      83.0 to 88.2 ps
clk_rx skew, SS / FF        5.2 / 3.9 ps         5.1 / 3.8 ps
router markers              0                    0
==========================  ===================  ===================

The repair added no cell. The frozen check's exceptions are the 202
removed cells and the 5 new clock sinks (signoff/ulc_port_eco1.except.toml,
written by the stage).

The top's routed database was copied unchanged, the ECO partition's GDS
merged in, and the top timed again with the ECO partition's views: its
routed figures came out identical to release 1.1's (setup SS +65.9 ps,
hold FF +17.6 ps, flow extraction).

Sign-off
--------

=============================  ==================================  ==================================
Figure                         ulc_port_eco1                       ulc_top_eco1
=============================  ==================================  ==================================
verdict                        SIGNOFF PASS, 29 checks passed      SIGNOFF PASS, 30 checks passed
setup SS / TT / FF (func)      +4.5 / +168.1 / +251.1 ps           +72.1 / +215.9 / +277.4 ps
hold SS / TT / FF (func)       +27.5 / +15.7 / +5.0 ps             +42.3 / +27.1 / +17.1 ps
setup SS / TT / FF (shift)     +293.5 / +494.7 / +603.6 ps         +2,457.1 / +2,663.8 / +2,773.1 ps
static IR drop                 0.29% (2.05 mV) of 0.5%             2.00% (14.0 mV) of 2.5%
power (TT, workload)           33.1 mW                             307.4 mW
DRC                            0 on 36 of 156 windows; 17,868      0 on 354 of 1,770 windows;
                               stock markers in 12 rules           286,670 stock markers in 14 rules
mutants caught, control        90%, 75%                            93.3%, 90%
lines, branches                99.6%, 99.2%                        99.2%, 98.5%
bench estimate latency         largest 31, smallest 28 over the    largest 31, smallest 28
                               12 runs (goal 32)
frozen                         6 of 6; 250 added, 202 removed,     4 of 4 (ports, netlist, clock
                               6 resized, 0 moved, 870 nets        tree, logic); 0 added, 0 removed
                               rerouted (sign-off's count)
=============================  ==================================  ==================================

Release 1.1's partition, run 026, read +4.3 / +168.4 / +251.2 ps of setup
and +27.5 / +15.7 / +5.0 ps of hold in func mode. The shift-mode setup at SS
fell from +328.0 to +293.5 ps, on the path from the FIFO's side band to
its read pointer (``u_fifo.rd_bin[6]``), whose read enable the patch
changed. Sign-off counts 870 rerouted nets where the stage counts 648, the nets it
destroyed and routed again; sign-off's count includes the nets whose wires
the router moved.

The partition's mutant check drew from the ECO's RTL: survivors 5, 22 and
24 of all modules and 96, 100, 104, 106 and 110 of the control logic
(110 holds EST_LATENCY's valid at 1), none of which was analysed. The
check passed its bars.

The top's timing, drop and power are release 1.1's, figure for figure
(run 026), since its database and the partition's interface are
unchanged; the DRC deck found 134 more stock markers with the ECO
partition's GDS merged in. The top's mutant check drew from the ECO's RTL
and left 1 and 21 of all modules and 91 and 93 of the control logic, the
same four as the first draw above.

The partition was signed off at 241726f (03:59 to 04:26). The first
sign-off of the top stopped its frozen check with ``frozen.start is the
final layout itself``, because the top's layout is unchanged; the top
was signed off again at 080bf7a with the release netlist as the frozen
start (04:31 to 05:20), and ``make eco1-top`` holds the DEF to release
1.1's byte for byte. Nothing that the partition's sign-off reads changed
between the two commits, so release 1.2 is 080bf7a.

``signoff run signoff/ulc_port_eco1.toml --release`` passed on the same
build (SIGNOFF PASS, 30 passed, the record matched, 05:18 to 05:54).
``signoff run signoff/ulc_top_eco1.toml --release`` passed as well
(SIGNOFF PASS, 31 passed, 05:54 to 07:00).

Project checks on the ECO build
-------------------------------

``make eco1-checks`` ran after the top's sign-off. SLVT (6.2%, 4.1%),
utilization (53.94%) and channels, hold buffers (2.27%, 5.70%), the clock
tree limits, scan shift through every chain (4 of the partition with the
two new ``clk_rx`` flops in chain 3, now 489 flops, and 37 of the top), the
scan path proof, the four-state reset run, ``bench-slot189`` and
``bench-probes-eco1`` passed. Flat timing met every clock pair at SS
(``clk_core`` setup +17.0 ps at ``u_port6/u_align.starts_in_flight[1]``,
+29.1 ps at release 1.1; hold +27.5 ps) and at FF (``clk_core`` hold
+7.2 ps at ``u_port5/u_fifo.u_regfile.u_macro/ren_in``, the FIFO's read
enable that the patch changed, +10.4 ps at release 1.1; ``clk_cfg`` and the
crossings +18.6 ps; ``clk_rx`` +14.1 ps). ``bench-combined-resets`` failed
as listed (``ulc_tb: test combined_resets failed with 8 errors``).

``make handoff`` wrote the 26 views from the ECO build, and each level's
resolved SDC read on its own and timed as the flow's constraints. ``make
tables`` then failed (``build/eco1/signoff/ulc_port/report.json is the
report of ulc_port_eco1, not ulc_port``), so ``make eco1-checks`` ended
with ``failed: handoff``. After the table generator learned the ECO
configurations' names and their start layouts (3c5b789 and e81b43a),
``make tables pictures`` passed on the same build, and the tables and
pictures in doc/ come from that run.

=================================  ========================  ========================
Clock (SS)                         Release 1.1 (run 026)     ECO 1 (run 027)
=================================  ========================  ========================
partition clk_core tree            158.9 to 179.0, 20.1      159.0 to 179.2, 20.1
partition clk_rx tree              82.9 to 93.2, 10.3        83.0 to 93.3, 10.3
partition flops from top pin       355.0 to 388.8            355.1 to 389.0
top clk_core                       273.0 to 343.6, 70.6      273.0 to 343.6, 70.6
top clk_cfg, lag after clk_core    334.8 to 361.1, 47.1      334.8 to 361.1, 47.1
skew across levels, SS / FF        90.0 / 63.4               90.1 / 63.5
=================================  ========================  ========================

Hand-off constraints
--------------------

The hand-off SDC views no longer source the sign-off command's helper.
``make handoff`` writes each level's and mode's SDC with every value
resolved, reads it in ``sta`` on the hand-off netlist, Liberty and SPEF,
and compares its constraints, constrained endpoints and slack with the
flow's constraints read the same way. On run 026's views all four files
matched (ulc_port func 13,743 setup and 13,716 hold endpoints, ulc_top
func 10,624 and 10,675); with one ``set_input_delay`` removed the check
failed (``FAIL: constraint lost: set_input_delay 450.000000 ...``).

Not checked
-----------

- No clean ``make signoff`` from an empty build folder was run at the
  release commit; the release 1.1 databases came from run 026.
- The FIFO fill at the skew limit rests on scratch instrumented runs (47
  words at most with the review revision; 42 and 44 with the taken form in
  two different stimuli; 31 at release 1.1); ``skew_limit`` checks that no
  frame is dropped, not the fill.
- Mutant 93 was not analysed, and the bench does not check EST_LATENCY
  against the specification's 28 to 31 cycles.
