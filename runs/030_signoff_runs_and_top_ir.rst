030 Sign-off runs of the mended RTL and the top's IR drop
=========================================================

Two runs of ``make signoff LAYOUT_THREADS=8 SIGNOFF_JOBS=12`` were made from
fresh clones with empty build and home folders, each on the RTL of its
commit:

==========  =============================  ==============  =======================================
Commit      RTL                            ulc_port        ulc_top
==========  =============================  ==============  =======================================
21367b2     the four mends                 SIGNOFF PASS    SIGNOFF PASS, every project check passed
8f95762     also the second gap (row W1)   SIGNOFF PASS    SIGNOFF FAIL in ``ir``
==========  =============================  ==============  =======================================

The first run took 1 hour 16 minutes. Its layouts are those of run 029's
trial, with the top's static IR drop at 1.99%. The review that followed
found row W1, and the mend of it moved the top's placement.

IR drop at the top
------------------

The second run failed at the top with::

    FAIL  ir           0 of 2 items passed, 504 s
            fail drop/VDD: 2.823 % (at most 2.5), 19.8 mV at clkbuf_3_4__f_clk_core (444.312, 234.63)
            fail drop/VSS: 2.6293 % (at most 2.5), 18.4 mV at clkbuf_3_4__f_clk_core (444.312, 234.9)

Every other node of the top stayed under 1.8%. The cell is a BUFx24 of the
clock tree, placed on the first 2 um of a row in the channel between
``u_port5`` and ``u_port7`` (x from 442.82 to 454.70 um). The top's M5
straps run every 4.32 um, and the one at 442.99 um, at the channel's very
edge, has no via to the rails, because the rows start at 443.45 um. The
buffer's nearest rail via lay 3 um away, at 447.31 um, and the thin M1
rail in between dropped about 5.5 mV: the filler 1 um east of the buffer
read 14.3 mV.

==============================================  ============================================
Attempt                                         Result
==============================================  ============================================
M5 straps every 2.16 um                         global route overflowed by one track on one
                                                edge of the south channel (196.1, 10.3 um),
                                                since the rails' via stacks take horizontal
                                                tracks; the flow stops there, so it was
                                                reverted
tree buffers moved onto the nearest M5 strap    the failing buffer was left where it was,
                                                1.3 um from the edge strap that has no rail
                                                vias, and others moved up to 34 um: 2.76%
tree buffers moved next to their rail's         the BUFx24 moved 3.00 um to 447.31 um, and
nearest via, by 4 um at most                    three others by 1.6 to 2.0 um: 1.99%,
                                                setup +43.4 ps, hold +17.2 ps
==============================================  ============================================

The last attempt is kept (flow/cts/top_post_cts.tcl). Each BUFx16f and
BUFx24 of the tree that lies more than 1.5 um from a via of its rail is
moved next to it, if that takes no more than 4 um, before the repairs and
the legalization of the tree stage. Run 031 was made on that commit, and
the run of record is run 032.

Partition figures of the second run, at 8f95762: setup +4.4 ps at SS, hold
+6.3 ps at FF, mutants 90% and 80% in control logic. Those of the first, at
21367b2: setup +6.9 ps, hold +9.5 ps, mutants 86.7% and 80%. The first
run's top had setup +63.7 ps, hold +9.1 ps, IR drop 1.99%, and mutants 100%
and 90%.
