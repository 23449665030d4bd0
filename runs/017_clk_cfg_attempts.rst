017 Configuration clock: three structures judged at the tree
============================================================

Run 016 signed off with the ``clk_cfg`` registers at 476.6 to 496.9 ps
against their 420 ps cap. Its tree stage shows where the time goes at WC:
the clock root reaches the divider flop at 128.7 ps through three
BUFx16f of its own branch, the divider's clock to output, its inverter and
the mux gate take 148 ps (the OA222 mux alone 66 ps, at 68 ps of slew), and
the tree from the mux to 274 registers spread from the west edge (191 of
them, the AXI4-Lite port registers) to the top column (80, the
configuration registers that the core reads) and the output (3) takes
another 215 to 245 ps.

Three structures were tried, each on a placement of its own, and judged at
the tree stage with the project's clock check (``scripts/check_clock_tree``
on ``4_cts.odb`` with parasitics estimated from placement, WC). At this
stage the check reads high: run 016's own tree stage reads 504.1 to
515.5 ps for ``clk_cfg`` and 308.7 to 370.6 ps for the top's ``clk_core``,
against 476.6 to 496.9 ps and 284.0 to 338.3 ps on its routed layout with
sign-off's parasitics. The hold-buffer share is the repair's ``hold``
buffers at the tree stage, against the top's standard-cell area.

===============================  ==============  =======  ==============  ===========
Structure                        clk_cfg (ps)    clk_cfg  top clk_core    hold
                                                 skew     (ps)            buffers
===============================  ==============  =======  ==============  ===========
run 016, divider in the column   504.1 - 515.5   11.4     308.7 - 370.6   3.65%
registers beside the divider     491.2 - 499.6   8.4      310.6 - 374.2   3.37%
divider at the west edge, M7     752.3 - 772.3   20.0     370.2 - 441.8   4.21%
branch
clock gate on alternate pulses   345.0 - 374.6   29.5     282.2 - 365.2   3.45%
(taken)
===============================  ==============  =======  ==============  ===========

Registers beside the divider. The AXI4-Lite pins were moved to the middle
of the west edge and their boundary registers were held by an inclusive
region in the top column at the middle channel, where the divider sits, so
that the port's nets run along the channel. The registers came within
8.4 ps of each other, but the divider and mux still cost 148 ps, and the
tree behind the mux still took four levels and an ICG of its own for the
gated address and data registers: 491.2 ps at the earliest.

Divider at the west edge. The divider, its inverter and the mux were moved
to the middle of the AXI4-Lite registers before the tree, and the branch
from the clock root was given M7 with double width and spacing. The branch
then runs about 440 um, and the 80 registers in the top column come back
east through the whole ``clk_cfg`` tree: 752.3 ps. The clock tree stage
estimates every clock net on one layer, so the M7 branch is not credited
here, but it cannot recover 330 ps. The divider flop, a ``clk_core``
sink, went to the west edge with them, and the whole top tree, balanced to
within 20 ps, came 60 ps later than in run 016, whose placement this
attempt otherwise shared.

Clock gate. ``clk_cfg`` is made by an ICG on ``clk_core`` whose enable
toggles every cycle (``top_clocks``), so the divider's clock to output,
inverter and mux give way to one gate of about 50 ps, and its test enable
on ``test_mode`` replaces the mux's test arm. The gate is fed from the
clock root by its own branch. Three steps were needed (the flow's own tree
stage figures, WC, ps):

==========================================  ===============  ===============
Gate step                                   clk_cfg          top clk_core
                                                             mean / latest
==========================================  ===============  ===============
gate on the ``clk_core`` tree, 20 ps skew   352.1 - 372.5    380.1 / 390.2
gate off the tree while it is built         340.6 - 349.9    371.2 / 390.8
30 ps skew, root delay up to 338 ps         323.7 - 345.8    310.3 / 337.8
==========================================  ===============  ===============

The tree builder balances every branch behind a gate against the rest of
its tree, and it pads every branch to the latest one when the skew limit
is tight: with 20 ps it kept 41 ps back for routing (CTS-0911) and built
the top's ``clk_core`` tree at 337 to 358 ps before any delay was added,
against 297 to 319 ps in run 016's placement. With 30 ps it built the same
placement's tree at 252 to 296 ps, and the root delay, which now stops
before the latest top register passes 338 ps, brought the mean to 310 ps.
Letting the builder copy clock gates changed nothing, as in run 016.

The gate changes the clocking plan, so the plan's clock section was
rewritten (Rigging-ULC plan, Clocks, resets and modes) and reviewed again
(Rigging-ULC design review). The gated edge reaches a simulator in the same
time step as ``clk_core``'s, which removes the one-cycle ``cfg_irq``
difference between simulation and silicon that the old divider had. The
testbench passed all ten runs on the gated clock before the layout was
tried.

On the routed layout
--------------------

The tree stage's estimate did not hold once the layouts were routed. The
top of the gated design was taken to GDS four times, the last three
from one placement, and the routed top was read with sign-off's extracted
parasitics (``signoff run --only slack`` for the SPEF, then the project's
clock check, WC):

=====================================  ===============  ========  ===============
Top tree settings                      top clk_core     skew      clk_cfg
=====================================  ===============  ========  ===============
30 ps skew, 60 ps slew                 208.2 - 333.4    125.2     291.2 - 353.4
20 ps skew, 60 ps slew                 319.5 - 378.4    58.9      349.7 - 366.1
20 ps skew, 80 ps slew (taken)         300.7 - 351.7    50.9      352.1 - 365.5
20 ps skew, 80 ps slew, SLVT gates     301.8 - 353.8    52.0      351.7 - 364.3
=====================================  ===============  ========  ===============

With 30 ps the builder's own estimate was 274 to 304 ps, but the routed
tree put the registers behind the weight FIFO's and the output buffer's
clock gates 80 to 100 ps after the rest, over the 80 ps skew limit and
183 ps across the levels. With 20 ps the tree is balanced on the routed
layout as at the tree stage, and it is as late as its latest branch, the
weight FIFO's gated registers. An 80 ps slew aim at the leaves brought that
branch 26 ps earlier. Two more tries did not help: holding the top's clock
and register-bus flops in the top column by a region overflowed global
routing on 181 edges, and taking the top's clock gates to SLVT moved only
three gates and left the latest register 2 ps later. The taken settings
leave the latest top register 1.7 ps over its 350 ps cap on this trial
layout, and ``clk_cfg`` 56 ps inside its own.

Not checked here: shift mode, where the gate is held open by
``test_mode`` and the flow's timer sees no edge through it. The sign-off
run of record gives it.
